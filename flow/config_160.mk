# ==============================================================================
# config_160.mk : layout flow settings of the 160 MHz grade
# ==============================================================================

# Release 1.x's settings, with the changes below
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# ------------------------------------------------------------------------------
# Grade
# ------------------------------------------------------------------------------

# The hooks that the grade adds read this
export MCTL_GRADE = 160

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# DOUT registers are held at their macro pins during global placement, and
# spare cells join once the chains are stitched and the cells placed
export PRE_GLOBAL_PLACE_TCL  = $(MCTL_FLOW)/global_place_160.tcl
export POST_GLOBAL_PLACE_TCL = $(MCTL_FLOW)/place_160.tcl

# The pins stay where release 1.1 has them, so the grade drops into its place
export PRE_IO_PLACEMENT_TCL = $(MCTL_FLOW)/pins_from.tcl

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Diodes for nets within 10% of the antenna limit, after global routing
export POST_GLOBAL_ROUTE_TCL = $(MCTL_FLOW)/antenna_margin.tcl
export ANTENNA_RATIO_MARGIN  = 10
