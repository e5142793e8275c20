# ==============================================================================
# config.mk : layout flow settings of the low-power 160 MHz layout
# ==============================================================================

LP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# Release 2.0's settings, with the changes below
include $(LP_FLOW_DIR)/../flow/config_160.mk

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Spare clusters with no register on the ungated clk_core within this
# distance of their flop move to one (um)
export POST_GLOBAL_PLACE_TCL = $(LP_FLOW_DIR)/place.tcl
export SPARE_PLACE_REACH     = 100

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The slew aim at the slow corner is 0.19 ns, against release 2.0's 0.12 ns,
# so that the leaves drive from smaller cells over fewer levels. Release 2.1
# read 81 ps at the typical corner for 120 ps here, so 0.19 ns stays under
# sign-off's 150 ps there. The kit's flops draw the same clock pin energy at
# any edge up to about 0.3 ns.
export CTS_TREE_ARGS = -sink_clustering_size 8 -max_skew 0.3 -max_slew 0.19

export PRE_CTS_TCL  = $(LP_FLOW_DIR)/clock_tree.tcl
export POST_CTS_TCL = $(LP_FLOW_DIR)/post_cts.tcl

# The coarse gates put most DOUT registers behind a gate and a few more
# levels, whose routed clock came 0.2 ns earlier than the placement estimate,
# so the macro clocks lead them by 0.4 ns at placement, not 0.2 ns. The
# macros' inputs start from registers with over 0.8 ns to spare.
export MACRO_CLOCK_LEAD = 0.4

# Free loads on an ungated clk_core leaf within this distance of each spare
# flop (um); the project's clock tree check asks 120 um of the final layout
export SPARE_ROOM_REACH = 100
