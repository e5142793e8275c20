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

# ------------------------------------------------------------------------------
# Read side
# ------------------------------------------------------------------------------

# Each DQ input reaches exactly one capture register on its lane's return
# clock, whose rck insertion the report sets against the DQ path to its D pin.
# Antenna diodes on the way count as endpoints too, and are passed over.
proc capture_pins { port clock } {
  set ends {}
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    if { ![$pin is_top_level_port] } {
      set cell [get_cells -of_objects $pin]
      if { ![llength [get_pins -quiet -of_objects $cell -filter "direction == output"]] } {
        continue
      }
    }
    lappend ends $pin
  }
  if { [llength $ends] != 1 || [$ends is_top_level_port] } {
    error "port [get_full_name $port] reaches [llength $ends] endpoints, not one capture register"
  }
  set cell      [get_cells -of_objects $ends]
  set clock_pin [get_pins -of_objects $cell -filter "is_register_clock == 1"]
  if { [llength $clock_pin] != 1 || $clock ni [lmap item [get_property $clock_pin clocks] { get_name $item }] } {
    error "port [get_full_name $port] is captured by [get_full_name $cell], which $clock does not clock"
  }
  return [list $ends $clock_pin]
}

proc rising_arrivals { pin clock edges transitions } {
  set found {}
  foreach item [check_arrivals $pin $edges] {
    lassign $item source edge transition early late
    if { $source eq $clock && $edge eq "^" && $transition in $transitions } {
      dict set found $transition [list $early $late]
    }
  }
  if { [dict size $found] != [llength $transitions] } {
    error "[get_full_name $pin] has no arrival of each [join $transitions /] after the rising $clock edge"
  }
  return $found
}

proc path_slack { port delay } {
  set ends [find_timing_paths -from $port -path_delay $delay]
  if { [llength $ends] == 0 } {
    error "port [get_full_name $port] has no $delay path"
  }
  return [get_property [lindex $ends 0] slack]
}

proc span { values } {
  return [format "%.3f to %.3f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

lappend report "Read side at the $check_corner corner"
lappend report ""
lappend report "Times are in ns after the rising return clock edge at its pin. The insertion"
lappend report "is the clock arrival at the capture register, and the path runs from the DQ"
lappend report "pin to that register's D pin, rise and fall taken together. The margin x is"
lappend report "the insertion less the path: setup takes the early insertion less the late"
lappend report "path, hold the late insertion less the early path, and hold needs x under"
lappend report "about 1.3 ns. The slacks are those of the read window, valid from 4.5 ns"
lappend report "after an edge to 1.5 ns after the next, which the sign-off judges."
lappend report ""

set read_header [list [format "  %-16s %19s %19s %19s" "" "insertion" "path" "slack"] \
                      [format "  %-16s %9s %9s %9s %9s %9s %9s" port early late early late setup hold]]
foreach lane { 0 1 2 } {
  set clock rck$lane
  set lines {}
  set measures [dict create]
  foreach port [lsort -dictionary [lmap port [get_ports lane${lane}_dq_i*] { get_full_name $port }]] {
    lassign [capture_pins [get_ports $port] $clock] data_pin clock_pin
    lassign [dict get [rising_arrivals $clock_pin $clock $edges rise] rise] insertion_early insertion_late
    set pin_arrivals  [rising_arrivals [get_ports $port] $clock $edges {rise fall}]
    set data_arrivals [rising_arrivals $data_pin $clock $edges {rise fall}]
    set path_early {}
    set path_late  {}
    foreach transition { rise fall } {
      lassign [dict get $pin_arrivals $transition] pin_early pin_late
      lassign [dict get $data_arrivals $transition] data_early data_late
      lappend path_early [expr { $data_early - $pin_early }]
      lappend path_late  [expr { $data_late - $pin_late }]
    }
    set path_early [tcl::mathfunc::min {*}$path_early]
    set path_late  [tcl::mathfunc::max {*}$path_late]
    set setup [path_slack [get_ports $port] max]
    set hold  [path_slack [get_ports $port] min]

    foreach name { insertion_early insertion_late path_early path_late setup hold } {
      dict lappend measures $name [set $name]
    }
    dict lappend measures setup_x [expr { $insertion_early - $path_late }]
    dict lappend measures hold_x  [expr { $insertion_late - $path_early }]
    lappend lines [format "  %-16s %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f" $port $insertion_early $insertion_late \
                     $path_early $path_late $setup $hold]
  }

  set setup  [tcl::mathfunc::min {*}[dict get $measures setup]]
  set hold   [tcl::mathfunc::min {*}[dict get $measures hold]]
  set hold_x [tcl::mathfunc::max {*}[dict get $measures hold_x]]
  check_row "lane$lane" "read setup" $setup -
  check_row "lane$lane" "read hold" $hold -
  check_row "lane$lane" "read x" $hold_x -

  lappend report "Lane $lane, [llength $lines] DQ inputs on $clock"
  lappend report {*}$read_header
  lappend report {*}$lines
  lappend report "  insertion early [span [dict get $measures insertion_early]],\
late [span [dict get $measures insertion_late]]"
  lappend report "  path early [span [dict get $measures path_early]],\
late [span [dict get $measures path_late]]"
  lappend report [format "  x for setup at least %.3f ns, for hold at most %.3f ns" \
                    [tcl::mathfunc::min {*}[dict get $measures setup_x]] $hold_x]
  lappend report [format "  worst setup slack %.3f ns, worst hold slack %.3f ns" $setup $hold]
  lappend report ""
}

set handle [open [check_setting CHECK_REPORT] w]
puts $handle [join $report "\n"]
close $handle

check_write_table
