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

# ------------------------------------------------------------------------------
# Macro clocks against their read registers
# ------------------------------------------------------------------------------

# Release 2.0 holds each SRAM's clock pin no later than the clock of its DOUT
# registers, within the hold uncertainty. Earlier layouts were not built to
# this rule, so it passes or fails only with CHECK_MACRO_CLOCK=1 and is
# otherwise reported.
set macro_rule "-"
if { [info exists ::env(CHECK_MACRO_CLOCK)] } {
  switch -- [string trim $::env(CHECK_MACRO_CLOCK)] {
    ""      -
    0       { }
    1       { set macro_rule 0.05 }
    default { error "CHECK_MACRO_CLOCK must be 0 or 1, not $::env(CHECK_MACRO_CLOCK)" }
  }
}

# Clock pin of every flop, by cell name
set register_clocks {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if { ![[[sta::sta_to_db_inst $cell] getMaster] isBlock] } {
    dict lappend register_clocks [get_full_name $cell] $pin
  }
}

# Rising arrivals at a pin from one clock, as {early late}
proc macro_arrivals { pin clock edges } {
  set found {}
  foreach item [check_arrivals $pin $edges] {
    lassign $item source edge transition early late
    if { $source eq $clock && $transition eq "rise" } {
      lappend found [list $early $late]
    }
  }
  return $found
}

# Macro cells and their short names (the parent instance without u_)
set block  [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [string match RM_IHPSG13_* [[$inst getMaster] getName]] } {
    set name  [$inst getName]
    set label [string map {\\ ""} $name]
    regexp {([^.]+)\.[^.]+$} $label -> label
    regsub {^u_} $label "" label
    if { [dict exists $macros $label] } {
      error "macros [dict get $macros $label] and $name share the label $label"
    }
    dict set macros $label $name
  }
}
if { [dict size $macros] == 0 } {
  error "no SRAM macro in the layout"
}

set macro_lines {}
foreach label [lsort [dict keys $macros]] {
  set name [dict get $macros $label]
  set cell [sta::find_instance $name]
  if { $cell eq "NULL" || $cell eq "" } {
    error "macro $name is missing from the timing netlist"
  }

  # Clock and read data pins of each port
  set clock_pins {}
  set douts      {}
  foreach pin [get_pins -of_objects $cell] {
    set pin_name [get_property $pin lib_pin_name]
    if { [regexp {^([AB])_CLK$} $pin_name -> port] } {
      dict set clock_pins $port $pin
    } elseif { [regexp {^([AB])_DOUT} $pin_name -> port] } {
      set net [[sta::sta_to_db_pin $pin] getNet]
      if { $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
        dict lappend douts $port $pin
      }
    }
  }

  set clocked 0
  foreach port [lsort [dict keys $clock_pins]] {
    set clock_pin [dict get $clock_pins $port]
    set sources {}
    foreach item [check_arrivals $clock_pin $edges] {
      lassign $item source edge transition
      if { $transition eq "rise" } {
        dict set sources $source 1
      }
    }
    if { [dict size $sources] == 0 } {
      puts "Check: macro $label port $port has no clock"
      continue
    }
    if { [dict size $sources] > 1 } {
      error "clock pin [get_full_name $clock_pin] is reached by [join [dict keys $sources] {, }]"
    }
    set clock [lindex [dict keys $sources] 0]
    incr clocked
    if { ![dict exists $douts $port] } {
      puts "Check: macro $label port $port on $clock has no read data in use"
      continue
    }

    # Registers that the read data reaches through logic alone
    set registers {}
    foreach end [get_fanout -from [dict get $douts $port] -endpoints_only] {
      set owner [get_full_name [get_cells -of_objects $end]]
      if { [dict exists $register_clocks $owner] } {
        dict set registers $owner 1
      }
    }
    if { [dict size $registers] == 0 } {
      error "read data of $name port $port reaches no register"
    }

    set arrivals {}
    set other    0
    foreach owner [dict keys $registers] {
      set found {}
      foreach pin [dict get $register_clocks $owner] {
        lappend found {*}[macro_arrivals $pin $clock $edges]
      }
      if { [llength $found] } {
        lappend arrivals {*}$found
      } else {
        incr other
      }
    }
    set read_registers [expr { [dict size $registers] - $other }]
    if { $read_registers == 0 } {
      error "no read register of $name port $port is clocked by $clock"
    }

    set macro [macro_arrivals $clock_pin $clock $edges]
    if { [llength $macro] != 1 } {
      error "clock pin [get_full_name $clock_pin] has [llength $macro] rising arrivals from $clock"
    }
    lassign [lindex $macro 0] macro_early macro_late

    # Early against early and late against late, the larger difference
    set early     [lmap item $arrivals { lindex $item 0 }]
    set late      [lmap item $arrivals { lindex $item 1 }]
    set earliest  [tcl::mathfunc::min {*}$late]
    set mean      [expr { [tcl::mathop::+ {*}$late] / [llength $late] }]
    set latest    [tcl::mathfunc::max {*}$late]
    set lag       [expr { max($macro_late - $earliest, $macro_early - [tcl::mathfunc::min {*}$early]) }]

    check_row $label.$port "macro lag" $lag $macro_rule
    set verdict [lindex $check_rows end 5]
    lappend macro_lines [format "%-12s %-4s %-9s %9d %8.3f %8.3f %8.3f %8.3f %8.3f %6s  %s" \
                           $label $port $clock $read_registers $macro_late \
                           $earliest $mean $latest $lag $macro_rule $verdict]
    puts [format "Check: macro %-10s %s %-8s %3d registers (%d on other clocks), clock %.3f ns, DOUT %.3f to %.3f ns, lag %.3f ns" \
            $label $port $clock $read_registers $other $macro_late $earliest $latest $lag]
  }
  if { $clocked == 0 } {
    error "macro $name has no clocked port"
  }
}

# Report of the macro rows
set handle [open [check_setting CHECK_REPORT] w]
puts $handle "Macro clocks against their DOUT registers, $check_corner corner, late arrivals in ns"
puts $handle "Lag is the macro's arrival less the earliest register's, early against early or late against late, whichever is larger."
puts $handle ""
puts $handle [format "%-12s %-4s %-9s %9s %8s %8s %8s %8s %8s %6s  %s" \
                macro port clock registers macro earliest mean latest lag limit result]
foreach line $macro_lines {
  puts $handle $line
}
close $handle

# ------------------------------------------------------------------------------
# ECO flops on the trees
# ------------------------------------------------------------------------------

# With CHECK_ECO_MAP, each flop of the ECO map gets a row with its clock path
# from the root. A clock gate on the path stops the flop whenever the gate is
# closed, so it is a fault, and so is a root other than the flop's own clock:
# rckN for lane N's toggle flop, clk_core for the others. A spare flop whose
# clock is no longer tied but that the map does not list is a fault too.
proc clock_path { inst } {
  set cells {}
  set gates 0
  set net   [[$inst findITerm CLK] getNet]
  for { set hops 0 } { $hops < 64 } { incr hops } {
    if { $net eq "NULL" } {
      return [list "" $cells $gates]
    }
    set ports [$net getBTerms]
    if { [llength $ports] } {
      return [list [[lindex $ports 0] getName] $cells $gates]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "NULL" } {
      return [list "" $cells $gates]
    }
    set cell   [$driver getInst]
    set master [[$cell getMaster] getName]
    set cells  [linsert $cells 0 [string map {\\ ""} [$cell getName]]]
    if { [[$driver getMTerm] getName] eq "GCLK" } {
      incr gates [regexp {^sg13g2_s?lgcp} $master]
      set input CLK
    } elseif { [regexp {^sg13g2_(buf|inv|dlygate)} $master] } {
      set input A
    } else {
      return [list "" $cells $gates]
    }
    set net [[$cell findITerm $input] getNet]
  }
  error "clock path of [$inst getName] runs past 64 cells"
}

# Cells of the tree that a flop's clock net drives besides its sinks; a leaf
# net drives none
proc tree_loads { inst } {
  set count 0
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if { [$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv|dlygate|s?lgcp)} $master] } {
      incr count
    }
  }
  return $count
}

proc tied_clock { inst } {
  set net [[$inst findITerm CLK] getNet]
  if { $net eq "NULL" } {
    return 1
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [regexp {^sg13g2_tie} [[[$iterm getInst] getMaster] getName]] } {
      return 1
    }
  }
  return 0
}

if { [info exists ::env(CHECK_ECO_MAP)] && [string trim $::env(CHECK_ECO_MAP)] ne "" } {
  package require json
  set handle  [open [check_file $::env(CHECK_ECO_MAP)]]
  set eco_map [json::json2dict [read $handle]]
  close $handle
  set eco_flops {}
  foreach cell [dict get $eco_map cells] {
    if { [string match sg13g2_*df* [dict get $cell master]] } {
      dict set eco_flops [dict get $cell spare] [dict get $cell cell]
    }
  }
  if { [dict size $eco_flops] == 0 } {
    error "no flop in the ECO map $::env(CHECK_ECO_MAP)"
  }

  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if { [string match spare_* $name] && [string match sg13g2_*df* [[$inst getMaster] getName]]
         && ![dict exists $eco_flops $name] && ![tied_clock $inst] } {
      lappend check_rows [list $check_corner "eco $name" "path faults" 1.000 1 FAIL "clocked, not in the ECO map"]
    }
  }

  set good  0
  set trunk 0
  foreach spare [lsort -dictionary [dict keys $eco_flops]] {
    set cell [dict get $eco_flops $spare]
    regsub {\$_\w+$} $cell "" label
    set root clk_core
    if { [regexp {^rck_toggle\[(\d)\]} $cell -> lane] } {
      set root rck$lane
    }
    set inst [$block findInst $spare]
    if { $inst eq "NULL" } {
      lappend check_rows [list $check_corner "eco $label" "path faults" 1.000 1 FAIL "spare $spare missing"]
      continue
    }
    lassign [clock_path $inst] port cells gates
    set faults  [expr { $gates + ($port ne $root) }]
    set verdict [expr { $faults ? "FAIL" : "PASS" }]
    set from    [expr { $port eq "" ? "no clock port" : $port }]
    set leaf    [[$inst findITerm CLK] getNet]
    set net     [expr { $leaf eq "NULL" ? "none" : [$leaf getName] }]
    set loads   [expr { $port eq "" ? 0 : [tree_loads $inst] }]
    set kind    [expr { $loads ? "trunk net $net, driving $loads tree cells" : "leaf net $net" }]
    set note    "$spare, root $from (wants $root), [llength $cells] cells, $gates gates, $kind: [join [concat [list $from] $cells] { > }]"
    incr trunk  [expr { $loads > 0 }]
    lappend check_rows [list $check_corner "eco $label" "path faults" [format %.3f $faults] 1 $verdict $note]
    incr good [expr { !$faults }]
  }
  puts "Check: ECO flops [dict size $eco_flops], [expr { [dict size $eco_flops] - $good }] with a faulty clock path, $trunk on a trunk net"
}

# ------------------------------------------------------------------------------
# ECO registers of the RTL
# ------------------------------------------------------------------------------

# With CHECK_ECO_REGISTERS, the ECO's registers are flops of the RTL, found
# by the RTL names of the ECO's register table, and held to the same clock
# paths as the flops of the map: no clock gate on the way at any time, and
# the flop's own root. A register that the layout lacks is a fault.
if { [info exists ::env(CHECK_ECO_REGISTERS)] && [string trim $::env(CHECK_ECO_REGISTERS)] ne "" } {
  set table_path [check_file $::env(CHECK_ECO_REGISTERS)]
  set handle [open $table_path]
  set eco_registers {}
  foreach line [split [read $handle] "\n"] {
    set words [regexp -all -inline {\S+} [lindex [split $line "#"] 0]]
    if { [llength $words] == 0 } {
      continue
    }
    if { [llength $words] != 2 } {
      error "line of $table_path not understood: $line"
    }
    lappend eco_registers {*}$words
  }
  close $handle
  if { [llength $eco_registers] == 0 } {
    error "no register in $table_path"
  }

  # Flops by their RTL name, which is the instance name before the flop type
  set rtl_flops {}
  foreach inst [$block getInsts] {
    if { [string match sg13g2_*df* [[$inst getMaster] getName]] } {
      set name [string map {\\ ""} [$inst getName]]
      dict lappend rtl_flops [lindex [split $name "\$"] 0] $inst
    }
  }

  set count 0
  set good  0
  set trunk 0
  foreach { label register } $eco_registers {
    set root clk_core
    if { [regexp {(^|\.)rck_toggle\[(\d)\]$} $register -> _ lane] } {
      set root rck$lane
    }
    if { ![dict exists $rtl_flops $register] } {
      lappend check_rows [list $check_corner "eco $label" "path faults" 1.000 1 FAIL "$register not in the layout"]
      incr count
      continue
    }
    foreach inst [dict get $rtl_flops $register] {
      lassign [clock_path $inst] port cells gates
      set faults  [expr { $gates + ($port ne $root) }]
      set verdict [expr { $faults ? "FAIL" : "PASS" }]
      set from    [expr { $port eq "" ? "no clock port" : $port }]
      set leaf    [[$inst findITerm CLK] getNet]
      set net     [expr { $leaf eq "NULL" ? "none" : [$leaf getName] }]
      set loads   [expr { $port eq "" ? 0 : [tree_loads $inst] }]
      set kind    [expr { $loads ? "trunk net $net, driving $loads tree cells" : "leaf net $net" }]
      set note    "[string map {\\ ""} [$inst getName]], root $from (wants $root), [llength $cells] cells, $gates gates, $kind: [join [concat [list $from] $cells] { > }]"
      lappend check_rows [list $check_corner "eco $label" "path faults" [format %.3f $faults] 1 $verdict $note]
      incr count
      incr good  [expr { !$faults }]
      incr trunk [expr { $loads > 0 }]
    }
  }
  puts "Check: ECO registers [expr { [llength $eco_registers] / 2 }], flops $count, [expr { $count - $good }] with a faulty clock path, $trunk on a trunk net"
}

# ------------------------------------------------------------------------------
# Clock room at the spare clusters
# ------------------------------------------------------------------------------

# With CHECK_SPARE_ROOM, a distance in um, each spare cluster needs a free
# load within that distance on a clk_core leaf with no clock gate above it,
# so that a later metal-only change can clock the cluster's flop from a
# running leaf. A leaf is a net of the tree that drives flop clock pins, and
# its free loads are those below the kit's fan-out limit of 8, which
# sign-off holds on clock nets too. The distance is taken from the spare
# flop to the nearest sink of the leaf.
set spare_fanout_limit 8

if { [info exists ::env(CHECK_SPARE_ROOM)] && [string trim $::env(CHECK_SPARE_ROOM)] ne "" } {
  set reach [string trim $::env(CHECK_SPARE_ROOM)]
  if { ![string is double -strict $reach] || $reach <= 0 } {
    error "CHECK_SPARE_ROOM must be a distance in um, not $reach"
  }
  set micron [$block getDbUnitsPerMicron]

  # Ungated leaves of clk_core: free loads and sink places
  set leaves {}
  set queue  [list [[$block findBTerm clk_core] getNet]]
  set seen   {}
  while { [llength $queue] } {
    set queue [lassign $queue net]
    if { $net eq "NULL" || [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    set sinks {}
    set loads 0
    foreach pin [$net getITerms] {
      if { ![$pin isInputSignal] } {
        continue
      }
      incr loads
      set inst   [$pin getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {^sg13g2_(buf|inv|dlygate)} $master] } {
        foreach output {X Y} {
          set out [$inst findITerm $output]
          if { $out ne "NULL" } {
            lappend queue [$out getNet]
          }
        }
      } elseif { [[$pin getMTerm] getName] eq "CLK" && [$inst findITerm GCLK] eq "NULL"
                 && ![[$inst getMaster] isBlock] } {
        lappend sinks [$inst getLocation]
      }
    }
    if { [llength $sinks] && $loads < $spare_fanout_limit } {
      dict set leaves [$net getName] [list [expr { $spare_fanout_limit - $loads }] $sinks]
    }
  }

  # Clusters by name, each with its flop
  set clusters {}
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if { [regexp {^(spare_[a-z]+_\d+)_} $name -> cluster] } {
      if { ![dict exists $clusters $cluster] } {
        dict set clusters $cluster ""
      }
      if { [string match sg13g2_*df* [[$inst getMaster] getName]] } {
        dict set clusters $cluster $inst
      }
    }
  }
  if { [dict size $clusters] == 0 } {
    error "CHECK_SPARE_ROOM is set, but the layout has no spare cluster"
  }

  set short 0
  foreach cluster [lsort -dictionary [dict keys $clusters]] {
    set flop [dict get $clusters $cluster]
    if { $flop eq "" } {
      lappend check_rows [list $check_corner "spare $cluster" "room faults" 1.000 1 FAIL "no spare flop in the cluster"]
      incr short
      continue
    }
    lassign [$flop getLocation] x y
    set free    0
    set near    0
    set nearest -1
    set nearest_net ""
    foreach { net item } $leaves {
      lassign $item room sinks
      set gap -1
      foreach place $sinks {
        set distance [expr { (abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)) / double($micron) }]
        if { $gap < 0 || $distance < $gap } {
          set gap $distance
        }
      }
      if { $gap <= $reach } {
        incr free $room
        incr near
      }
      if { $nearest < 0 || $gap < $nearest } {
        set nearest $gap
        set nearest_net $net
      }
    }
    set fault   [expr { $free == 0 }]
    set verdict [expr { $fault ? "FAIL" : "PASS" }]
    set closest [expr { $nearest < 0 ? "no leaf with room" : [format "nearest leaf with room %.1f um (%s)" $nearest $nearest_net] }]
    lappend check_rows [list $check_corner "spare $cluster" "room faults" [format %.3f $fault] 1 $verdict \
                          "$free free loads on $near ungated clk_core leaves within $reach um, $closest"]
    incr short $fault
  }
  puts "Check: spare clusters [dict size $clusters], [expr { [dict size $clusters] - $short }] with clock room within $reach um, [dict size $leaves] ungated clk_core leaves with room"
}

check_write_table
