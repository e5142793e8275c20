# ==============================================================================
# lp_clock_moves.tcl : ECO 2 registers of the RTL on wrong clock leaves
# ==============================================================================

# Two of ECO 2's registers, now flops of the RTL found by the names of the
# ECO's register table, take another leaf net, the nearest one of its kind:
# the first synchroniser stage of lane 0's monitor a clk_core leaf behind a
# clock gate, and lane 1's rck toggle flop an ungated leaf of rck0. The
# routing is removed, so the checks estimate the wires from the placement.
foreach name { MOVES_LEFS MOVES_DEF_IN MOVES_DEF_OUT MOVES_REGISTERS } {
  if { ![info exists ::env($name)] } {
    error "setting $name is missing"
  }
}

foreach lef $::env(MOVES_LEFS) {
  read_lef $lef
}
read_def $::env(MOVES_DEF_IN)

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Registers by their RTL name
# ------------------------------------------------------------------------------

set handle [open $::env(MOVES_REGISTERS)]
set registers {}
foreach line [split [read $handle] "\n"] {
  set words [regexp -all -inline {\S+} [lindex [split $line "#"] 0]]
  if { [llength $words] == 2 } {
    dict set registers {*}$words
  }
}
close $handle

# The one flop that holds a register of the table, by its short name
proc flop_of { label } {
  global block registers
  if { ![dict exists $registers $label] } {
    error "no register $label in $::env(MOVES_REGISTERS)"
  }
  set register [dict get $registers $label]
  set found {}
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if { [lindex [split $name "\$"] 0] eq $register && [string match sg13g2_*df* [[$inst getMaster] getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    error "$label: [llength $found] flops hold $register"
  }
  return [lindex $found 0]
}

# ------------------------------------------------------------------------------
# Clock roots
# ------------------------------------------------------------------------------

# Port at the root of a clock pin's net and the number of clock gates on the way
proc clock_root { net } {
  set gates 0
  for { set hops 0 } { $hops < 64 && $net ne "NULL" } { incr hops } {
    if { [llength [$net getBTerms]] } {
      return [list [[lindex [$net getBTerms] 0] getName] $gates]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "NULL" } {
      break
    }
    set cell [$driver getInst]
    if { [[$driver getMTerm] getName] eq "GCLK" } {
      incr gates
      set net [[$cell findITerm CLK] getNet]
    } elseif { [regexp {^sg13g2_(buf|inv|dlygate)} [[$cell getMaster] getName]] } {
      set net [[$cell findITerm A] getNet]
    } else {
      break
    }
  }
  return [list "" $gates]
}

# Clock leaf of the functional flop nearest to the register, by root and gating
proc move_clock { label root gated } {
  global block
  set flop [flop_of $label]
  lassign [$flop getLocation] x y
  set best ""
  set best_distance -1
  foreach inst [$block getInsts] {
    set pin [$inst findITerm CLK]
    if { $pin eq "NULL" || [string match spare_* [$inst getName]] || [$inst findITerm GCLK] ne "NULL" } {
      continue
    }
    set net [$pin getNet]
    if { $net eq "NULL" || $net eq [[$flop findITerm CLK] getNet] } {
      continue
    }
    lassign [clock_root $net] port gates
    if { $port ne $root || ($gates > 0) != $gated } {
      continue
    }
    lassign [$inst getLocation] other_x other_y
    set distance [expr { abs($other_x - $x) + abs($other_y - $y) }]
    if { $best_distance < 0 || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  if { $best eq "" } {
    error "$label: no leaf of $root with gated $gated"
  }
  set clock [$flop findITerm CLK]
  set was [[$clock getNet] getName]
  $clock disconnect
  $clock connect $best
  puts [format "Moved: %s (%s) from %s to %s, %.1f um away" $label [string map {\\ ""} [$flop getName]] \
          $was [$best getName] [expr { $best_distance / double([$block getDbUnitsPerMicron]) }]]
}

# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------

move_clock {toggle_stage1[0]} clk_core 1
move_clock {rck_toggle[1]} rck0 0

# ------------------------------------------------------------------------------
# Routing removed
# ------------------------------------------------------------------------------

foreach net [$block getNets] {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}

write_def $::env(MOVES_DEF_OUT)
