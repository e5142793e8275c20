# ==============================================================================
# place_checks.tcl : stop the flow on unconstrained ends, macros, supplies
# ==============================================================================

set block  [ord::get_db_block]
set faults 0

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The chains are stitched by now, and the constraints find the scan ports
# only when they are read again. While they are read, every query that
# matches nothing is noted; those with -quiet are tested by the constraints
# themselves.
set ::place_check_unmatched {}
set queries {get_ports get_cells get_pins get_nets get_clocks}
foreach query $queries {
  rename ::$query ::place_check_$query
  proc ::$query { args } [string map [list QUERY $query] {
    set found [uplevel 1 [list ::place_check_QUERY {*}$args]]
    if { ![llength $found] && "-quiet" ni $args } {
      lappend ::place_check_unmatched "QUERY $args"
    }
    return $found
  }]
}
set read_fault [catch { source $::env(MCTL_SDC) } message]
foreach query $queries {
  rename ::$query {}
  rename ::place_check_$query ::$query
}
if { $read_fault } {
  puts "Place check: the constraints stop: $message"
  incr faults
}
foreach query $::place_check_unmatched {
  puts "Place check: the constraints' query matches nothing: $query"
  incr faults
}

# A generated clock's own port is where the clock leaves, not an endpoint
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}

set report $::env(REPORTS_DIR)/3_unconstrained.rpt
check_setup -verbose -unconstrained_endpoints > $report
set stream [open $report]
set open_ends {}
foreach line [split [read $stream] "\n"] {
  if { [regexp {^\s+(\S+)$} $line -> name] && $name ni $clock_sources } {
    lappend open_ends $name
  }
}
close $stream
if { [llength $open_ends] > 0 } {
  puts "Place check: [llength $open_ends] unconstrained endpoints, listed in $report"
  incr faults
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Fixed, on the manufacturing grid, inside the die, and never turned
set grid [expr { round(0.005 * [$block getDbUnitsPerMicron]) }]
set die  [$block getDieArea]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "BLOCK" } {
    continue
  }
  lassign [$inst getLocation] x y
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni { FIRM LOCKED COVER } \
       || $x % $grid || $y % $grid \
       || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] \
       || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax] \
       || [$inst getOrient] ni { R0 MX } } {
    puts "Place check: macro [$inst getName] at $x $y [$inst getOrient] [$inst getPlacementStatus] is illegal"
    incr faults
  }
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

global_connect
set open_supplies 0
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    if { [$pin getSigType] in { POWER GROUND } && [$pin getNet] eq "NULL" } {
      incr open_supplies
    }
  }
}
if { $open_supplies > 0 } {
  puts "Place check: $open_supplies supply pins on no net"
  incr faults
}

foreach net { VDD VSS } {
  if { [catch { check_power_grid -net $net } message] } {
    puts "Place check: supply $net is not connected: $message"
    incr faults
  }
}

if { $faults > 0 } {
  utl::error FLW 941 "$faults placement checks failed."
}
puts "Place check: constraints, macros and supplies pass"
