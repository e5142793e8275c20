# ==============================================================================
# config.mk : layout flow settings for mctl
# ==============================================================================

MCTL_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

export DESIGN_NAME     = mctl
export DESIGN_NICKNAME = mctl
export PLATFORM        = ihp-sg13g2

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

SRAM_DIR    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_2P_256x32_c2_bm_bist \
              RM_IHPSG13_2P_256x16_c2_bm_bist \
              RM_IHPSG13_1P_256x16_c2_bm_bist \
              RM_IHPSG13_1P_256x48_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS  = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)

# Pads must never stand in for buffers.
export DONT_USE_CELLS = sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# The netlist comes from the team's synthesis step (flow.mk), not from Yosys.
export SYNTH_NETLIST_FILES = $(MCTL_NETLIST)
export SDC_FILE            = $(MCTL_SDC)

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Outline frozen at the die that 52% utilization gave the RTL of run r07,
# so a change of the netlist moves the utilization and never the die. The
# core lies 37 sites and 5 rows inside every edge, notch walls included (um).
export DIE_AREA  = 0 0 1341.12 0 1341.12 551.88 2063.52 551.88 2063.52 1375.92 0 1375.92
export CORE_AREA = 17.76 18.9 1323.36 18.9 1323.36 570.78 2045.76 570.78 2045.76 1357.02 17.76 1357.02

export MACRO_CHANNEL = 61
export MACRO_HALO    = 10
export ARM_CORRIDOR  = 100

export PRE_FLOORPLAN_TCL   = $(MCTL_FLOW)/floorplan.tcl
export MAKE_TRACKS         = $(MCTL_FLOW)/tracks.tcl
export FASTROUTE_TCL       = $(MCTL_FLOW)/fastroute.tcl
export POST_FLOORPLAN_TCL  = $(MCTL_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(MCTL_FLOW)/macro_place.tcl
export PDN_TCL             = $(MCTL_FLOW)/pdn.tcl

# The stock macro placer only adds halo blockages around the fixed SRAMs
export MACRO_PLACE_HALO = $(MACRO_HALO) $(MACRO_HALO)

# Synthesis buffers are rebuilt by placement and repair
export REMOVE_ABC_BUFFERS = 1

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PRE_GLOBAL_PLACE_SKIP_IO_TCL  = $(MCTL_FLOW)/lane_regions.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(MCTL_FLOW)/scan_stitch.tcl
export PRE_GLOBAL_PLACE_TCL          = $(MCTL_FLOW)/delay_place.tcl
export PRE_IO_PLACEMENT_TCL          = $(MCTL_FLOW)/pin_place.tcl
export POST_DETAIL_PLACE_TCL         = $(MCTL_FLOW)/place_checks.tcl

# Lane and command registers are fenced under their pins at this density,
# with a channel between lane 1's band and lane 2's strip (um)
export LANE_REGION_DENSITY = 0.60
export LANE_REGION_CHANNEL = 20

export IO_PLACER_H            = Metal3
export IO_PLACER_V            = Metal2
export PLACE_DENSITY          = 0.60
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN      = 1

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# clk_mem gets its branch point and leaf groups by hand, and the tree is
# built below them (CTS_ARGS is set there from these). Liberty's fanout limit
# of 8 binds the leaves too, and the skew bound keeps the trees balanced
# rather than skewed for timing. At the libraries' own slew aim (84 ps) the
# leaves drove four or five registers each; 120 ps at the slow corner fills
# them to seven or eight and stays under sign-off's 150 ps at typical.
export PRE_CTS_TCL       = $(MCTL_FLOW)/clock_trunks.tcl
export CTS_TREE_ARGS     = -sink_clustering_size 8 -max_skew 0.3 -max_slew 0.12
export HOLD_SLACK_MARGIN = 0.1

# Port budgets follow the tree: the constraints are read again once it is
# built, and timing is repaired after that in POST_CTS_TCL.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(MCTL_FLOW)/post_cts.tcl

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Decap cells break rule M1.b next to some cells, so fill is plain fill.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

export SKIP_REPORT_METRICS = 1
