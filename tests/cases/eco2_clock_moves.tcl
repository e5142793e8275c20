# ==============================================================================
# eco2_clock_moves.tcl : ECO flops moved onto wrong clock leaves
# ==============================================================================

# Two ECO flops take another leaf net, the nearest one of its kind: lane 0's
# dead flag a clk_core leaf behind a clock gate, and lane 1's rck toggle flop
# an ungated leaf of rck0. The routing is removed, so the checks estimate the
# wires from the placement.
foreach name { MOVES_LEFS MOVES_DEF_IN MOVES_DEF_OUT MOVES_MAP } {
  if { ![info exists ::env($name)] } {
    error "setting $name is missing"
  }
}

foreach lef $::env(MOVES_LEFS) {
  read_lef $lef
}
read_def $::env(MOVES_DEF_IN)

package require json
set handle [open $::env(MOVES_MAP)]
set map    [json::json2dict [read $handle]]
close $handle

set block [ord::get_db_block]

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

# Spare that holds an ECO flop, by the register name before the flop type
proc spare_of { map name } {
  foreach cell [dict get $map cells] {
    if { [string first "$name\$" [dict get $cell cell]] == 0 } {
      return [dict get $cell spare]
    }
  }
  error "no ECO flop $name in the map"
}

# Clock leaf of the functional flop nearest to the ECO flop, by root and gating
proc move_clock { label spare root gated } {
  global block
  set flop [$block findInst $spare]
  if { $flop eq "NULL" } {
    error "$label: no spare $spare"
  }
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
  puts [format "Moved: %s (%s) from %s to %s, %.1f um away" $label $spare $was [$best getName] \
          [expr { $best_distance / double([$block getDbUnitsPerMicron]) }]]
}

# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------

move_clock {lane_dead[0]} [spare_of $map {lane_dead[0]}] clk_core 1
move_clock {rck_toggle[1]} [spare_of $map {rck_toggle[1]}] rck0 0

# ------------------------------------------------------------------------------
# Routing removed
# ------------------------------------------------------------------------------

foreach net [$block getNets] {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}

write_def $::env(MOVES_DEF_OUT)
