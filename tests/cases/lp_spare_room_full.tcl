# ==============================================================================
# lp_spare_room_full.tcl : one spare cluster with no clock room
# ==============================================================================

# Every ungated clk_core leaf with room near the first spare cluster is
# filled to the kit's fan-out limit of 8 with buffers whose outputs are
# open, as a tree built to the limit everywhere would leave it. Only the
# filled nets lose their routing.
foreach name { ROOM_LEFS ROOM_DEF_IN ROOM_DEF_OUT ROOM_DISTANCE } {
  if { ![info exists ::env($name)] } {
    error "setting $name is missing"
  }
}

foreach lef $::env(ROOM_LEFS) {
  read_lef $lef
}
read_def $::env(ROOM_DEF_IN)

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set limit  8
set reach  [expr { $::env(ROOM_DISTANCE) * $micron }]

# ------------------------------------------------------------------------------
# Cluster
# ------------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  if { [regexp {^spare_[a-z]+_\d+_flop} [$inst getName]] } {
    lappend flops [$inst getName]
  }
}
if { [llength $flops] == 0 } {
  error "no spare flop in $::env(ROOM_DEF_IN)"
}
set flop [$block findInst [lindex [lsort -dictionary $flops] 0]]
regexp {^(spare_[a-z]+_\d+)_} [$flop getName] -> cluster
lassign [$flop getLocation] x y

# ------------------------------------------------------------------------------
# Ungated leaves near it
# ------------------------------------------------------------------------------

set near  {}
set queue [list [[$block findBTerm clk_core] getNet]]
set seen  {}
while { [llength $queue] } {
  set queue [lassign $queue net]
  if { $net eq "NULL" || [dict exists $seen [$net getName]] } {
    continue
  }
  dict set seen [$net getName] 1
  set loads 0
  set close 0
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
      lassign [$inst getLocation] sink_x sink_y
      if { abs($sink_x - $x) + abs($sink_y - $y) <= $reach } {
        set close 1
      }
    }
  }
  if { $close && $loads < $limit } {
    lappend near $net $loads
  }
}
if { [llength $near] == 0 } {
  error "$cluster has no clock room to take away"
}

# ------------------------------------------------------------------------------
# Leaves filled
# ------------------------------------------------------------------------------

set master [[ord::get_db] findMaster sg13g2_buf_1]
set added  0
foreach { net loads } $near {
  foreach pin [$net getITerms] {
    if { [$pin isOutputSignal] } {
      lassign [[$pin getInst] getLocation] driver_x driver_y
    }
  }
  for { set load $loads } { $load < $limit } { incr load } {
    set inst [odb::dbInst_create $block $master room_fill_$added]
    [$inst findITerm A] connect $net
    $inst setLocation $driver_x $driver_y
    $inst setPlacementStatus PLACED
    incr added
  }
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "Filled: $cluster, [expr { [llength $near] / 2 }] leaves within $::env(ROOM_DISTANCE) um, $added buffers"

write_def $::env(ROOM_DEF_OUT)
