# ==============================================================================
# clock_trees.tcl : insertion delay and skew of every clock tree
# ==============================================================================

source [file join [file dirname [info script]] load_layout.tcl]

# Specification limits in ns: skew, insertion. hclk has none and is reported.
set tree_limits {
  clk_core { 0.7 2.7 }
  clk_mem  { 0.5 3.5 }
  rck0     { 0.5 3.5 }
  rck1     { 0.5 3.5 }
  rck2     { 0.5 3.5 }
  hclk     { -   -   }
}

set edges [check_edge_times]

# ------------------------------------------------------------------------------
# Sinks and their arrivals
# ------------------------------------------------------------------------------

# Sinks are the flops' clock pins. Macros are left out, as their clock pins
# carry a different clock-to-output budget.
foreach clock [dict keys $tree_limits] {
  set arrivals {}
  set macros   0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if { [[$inst getMaster] isBlock] } {
      incr macros
      continue
    }
    set found 0
    foreach item [check_arrivals $pin $edges] {
      lassign $item source edge transition early late
      if { $source eq $clock && $transition eq "rise" } {
        lappend arrivals [list $source $edge $transition $early $late [get_full_name $pin]]
        set found 1
      }
    }
    if { !$found } {
      error "clock pin [get_full_name $pin] has no arrival from $clock"
    }
  }
  if { [llength $arrivals] == 0 } {
    error "clock $clock reaches no flop"
  }

  # Insertion is the mean late arrival; skew compares like with like
  set late      [lmap item $arrivals { lindex $item 4 }]
  set insertion [expr { [tcl::mathop::+ {*}$late] / [llength $late] }]
  set skew      [check_spread $arrivals]
  lassign [dict get $tree_limits $clock] skew_limit insertion_limit

  check_row $clock "skew"      $skew      $skew_limit
  check_row $clock "insertion" $insertion $insertion_limit

  # Earliest and latest sink, for the log
  set ordered [lsort -real -index 4 $arrivals]
  puts [format "Check: %-8s %5d flops %2d macros, late %.3f to %.3f ns (%s to %s)" \
          $clock [llength $arrivals] $macros \
          [lindex $ordered 0 4] [lindex $ordered end 4] \
          [lindex $ordered 0 5] [lindex $ordered end 5]]
}

check_write_table
