# ==============================================================================
# handoff_timing.tcl : one mode's constraints or one corner's model
# ==============================================================================

# Exactly one corner's views are read. With several, every model would get
# the slow corner's clock-to-output times.
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)

# Port budgets count from the mean arrival of the built tree. A load that the
# constraints set after the parasitics is timed wrongly until these are read
# again.
set ::clock_tree_built 1
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------------------------
# Constraints as read
# ------------------------------------------------------------------------------

if { [info exists ::env(HANDOFF_SDC_OUT)] } {
  write_sdc -digits 4 $::env(HANDOFF_SDC_OUT)
}

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------

if { [info exists ::env(HANDOFF_LIBERTY)] } {
  write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name $::env(HANDOFF_TOP) \
    $::env(HANDOFF_LIBERTY)
}
