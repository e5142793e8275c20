# ==============================================================================
# post_cts.tcl : constraints read again behind the tree, then repair
# ==============================================================================

# Port delays count from the mean clock arrival at the registers, which the
# constraints can give only once the tree exists. The stock step has unset
# SDC_FILE by now, so the path comes under a name of the project's own.
set ::clock_tree_built 1
source $::env(MCTL_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
