# ==============================================================================
# timing_report.tcl : slack by clock of one stage, one mode, one corner
# ==============================================================================

foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(REPORT_DB)
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Behind a tree the clocks are propagated and the constraints read again, so
# that port budgets follow the mean arrival at the registers
if { $::env(REPORT_TREE) } {
  set_propagated_clock [all_clocks]
  set ::clock_tree_built 1
  read_sdc $::env(REPORT_SDC)
  set_propagated_clock [all_clocks]
}

# Placed stages are estimated, routed ones extracted with the kit's rules
if { $::env(REPORT_PARASITICS) eq "placement" } {
  estimate_parasitics -placement
} else {
  set spef [file rootname $::env(REPORT_FILE)].spef
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

# ------------------------------------------------------------------------------
# Slack by clock
# ------------------------------------------------------------------------------

set out [open $::env(REPORT_FILE) w]
puts $out [format "%-10s %10s %10s %8s %10s %8s" clock setup_wns setup_tns failing hold_wns failing]
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  set figures {}
  foreach delay { max min } {
    set worst  ""
    set total  0.0
    set count  0
    if { [catch { find_timing_paths -path_group $clock -path_delay $delay -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max 0.0 } failing] } { set failing {} }
    foreach path $failing {
      set slack [get_property $path slack]
      set total [expr { $total + $slack }]
      incr count
    }
    if { [catch { find_timing_paths -path_group $clock -path_delay $delay -group_path_count 1 } paths] } { set paths {} }
    if { [llength $paths] } {
      set worst [format %.3f [get_property [lindex $paths 0] slack]]
    }
    lappend figures $worst $total $count
  }
  lassign $figures setup_wns setup_tns setup_count hold_wns hold_tns hold_count
  puts $out [format "%-10s %10s %10.2f %8d %10s %8d" $clock $setup_wns $setup_tns $setup_count $hold_wns $hold_count]
}
puts $out ""

# ------------------------------------------------------------------------------
# Worst paths
# ------------------------------------------------------------------------------

close $out
report_checks -path_delay max -group_path_count 20 -format end >> $::env(REPORT_FILE)
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3 >> $::env(REPORT_FILE)
