# ==============================================================================
# post_cts.tcl : repair after the tree of the level mctl_160_lp (releases 2.2 and 2.3)
# ==============================================================================

# ------------------------------------------------------------------------------
# Release 2.0's steps
# ------------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] .. flow post_cts.tcl]

# ------------------------------------------------------------------------------
# Macro clocks and spare room
# ------------------------------------------------------------------------------

# Both change a few clock pins, which are repaired again
source [file join [file dirname [file normalize [info script]]] macro_lead.tcl]
source [file join [file dirname [file normalize [info script]]] spare_room.tcl]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
