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
# Flops by netlist
# ------------------------------------------------------------------------------

# Flops that a clock port reaches through buffers, inverters and clock gates,
# and how many of them lie behind a gate. The timer's sinks must be exactly
# these, so that no gated register is left out of skew and insertion.
proc netlist_flops { port } {
  set block  [ord::get_db_block]
  set flops  {}
  set gated  0
  set queue  [list [list [[$block findBTerm $port] getNet] 0]]
  set seen   {}
  while { [llength $queue] } {
    set queue [lassign $queue item]
    lassign $item net behind_gate
    if { $net eq "NULL" || [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach pin [$net getITerms] {
      if { ![$pin isInputSignal] } {
        continue
      }
      set inst   [$pin getInst]
      set master [[$inst getMaster] getName]
      set name   [[$pin getMTerm] getName]
      set gate   [$inst findITerm GCLK]
      if { $gate ne "NULL" && $name eq "CLK" } {
        lappend queue [list [$gate getNet] 1]
      } elseif { [regexp {^sg13g2_(buf|inv|dlygate)} $master] } {
        foreach output {X Y} {
          set out [$inst findITerm $output]
          if { $out ne "NULL" } {
            lappend queue [list [$out getNet] $behind_gate]
          }
        }
      } elseif { $name eq "CLK" && [[$inst getMaster] getType] ne "BLOCK" } {
        lappend flops [$inst getName]
        incr gated $behind_gate
      }
    }
  }
  return [list [lsort -unique $flops] $gated]
}

# ------------------------------------------------------------------------------
# Sinks and their arrivals
# ------------------------------------------------------------------------------

# Sinks are the flops' clock pins. Macros are left out, as their clock pins
# carry a different clock-to-output budget.
foreach clock [dict keys $tree_limits] {
  set arrivals {}
  set macros   0
  set timed    {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if { [[$inst getMaster] isBlock] } {
      incr macros
      continue
    }
    lappend timed [$inst getName]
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

  # Flops that only one of the timer and the netlist walk finds
  lassign [netlist_flops $clock] walked gated
  set count {}
  foreach name [concat $walked [lsort -unique $timed]] {
    dict incr count $name
  }
  set unmatched [llength [dict keys [dict filter $count value 1]]]
  check_row $clock "unmatched" $unmatched 1
  check_row $clock "gated"     $gated  -

  # Earliest and latest sink, for the log
  set ordered [lsort -real -index 4 $arrivals]
  puts [format "Check: %-8s %5d flops (%d gated) %2d macros, late %.3f to %.3f ns (%s to %s)" \
          $clock [llength $arrivals] $gated $macros \
          [lindex $ordered 0 4] [lindex $ordered end 4] \
          [lindex $ordered 0 5] [lindex $ordered end 5]]
}

check_write_table
