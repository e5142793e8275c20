# ==============================================================================
# lane_spread.tcl : per-lane pin spread against clk_mem
# ==============================================================================

source [file join [file dirname [info script]] load_layout.tcl]

# Specification limit in ns, forwarded clock included
set spread_limit 0.8

set edges [check_edge_times]

# Arrivals at each port of a group, from clk_mem or the lane clocks that it
# forwards. Any other source would make the pin asynchronous to the lane.
proc port_arrivals { ports edges } {
  set found {}
  foreach port [lsort -dictionary [lmap port $ports { get_full_name $port }]] {
    set arrivals [check_arrivals [get_ports $port] $edges]
    if { [llength $arrivals] == 0 } {
      error "port $port has no arrival"
    }
    foreach item $arrivals {
      if { ![regexp {^(clk_mem|lane[0-2]_ck)$} [lindex $item 0]] } {
        error "port $port has an arrival from [lindex $item 0]"
      }
    }
    dict set found $port $arrivals
  }
  return $found
}

proc all_items { arrivals } {
  return [concat {*}[dict values $arrivals]]
}

# Report lines of one port: early and late arrival of each transition
proc port_lines { arrivals } {
  set lines {}
  dict for { port items } $arrivals {
    set times [dict create rise_early - rise_late - fall_early - fall_late -]
    foreach item $items {
      lassign $item clock edge transition early late
      dict set times ${transition}_early [format %.3f $early]
      dict set times ${transition}_late  [format %.3f $late]
    }
    lappend lines [format "  %-16s %11s %11s %11s %11s" $port \
                     [dict get $times rise_early] [dict get $times rise_late] \
                     [dict get $times fall_early] [dict get $times fall_late]]
  }
  return $lines
}

set header [format "  %-16s %11s %11s %11s %11s" port "rise early" "rise late" "fall early" "fall late"]

# ------------------------------------------------------------------------------
# Lanes
# ------------------------------------------------------------------------------

set report {}
lappend report "Per-lane pin timing at the $check_corner corner"
lappend report ""
lappend report "Layout $::env(CHECK_DEF), parasitics by $check_parasitics, loads and"
lappend report "drivers from $::env(CHECK_SDC). Times are in ns after the clk_mem edge that"
lappend report "launches each pin; the forwarded clock counts from the clk_mem edge that it"
lappend report "inverts. The spread compares early times with early ones and late with late."
lappend report ""

set command [port_arrivals [get_ports sd_*] $edges]

foreach lane { 0 1 2 } {
  set ports [get_ports "lane${lane}_dq_o* lane${lane}_dqm* lane${lane}_dq_oe* lane${lane}_ck"]
  set arrivals [port_arrivals $ports $edges]
  set spread [check_spread [all_items $arrivals]]
  check_row "lane$lane" "spread" $spread $spread_limit

  lappend report "Lane $lane, [dict size $arrivals] pins"
  lappend report $header
  lappend report {*}[port_lines $arrivals]
  lappend report [format "  spread %.3f ns, limit %.1f ns: %s" $spread $spread_limit \
                    [expr { $spread < $spread_limit ? "PASS" : "FAIL" }]]
  lappend report ""

  # Command pins against this lane's forwarded clock, reported only
  set clock_pin [dict create lane${lane}_ck [dict get $arrivals lane${lane}_ck]]
  set joint [check_spread [concat [all_items $command] [all_items $clock_pin]]]
  check_row "sd_*+lane${lane}_ck" "spread" $joint -
}

lappend report "Command pins, [dict size $command] pins"
lappend report $header
lappend report {*}[port_lines $command]
foreach row $check_rows {
  lassign $row corner item measure value limit verdict
  if { [string match sd_* $item] } {
    lappend report [format "  spread with %s: %s ns (reported, no limit)" [string range $item 5 end] $value]
  }
}

set handle [open [check_setting CHECK_REPORT] w]
puts $handle [join $report "\n"]
close $handle

check_write_table
