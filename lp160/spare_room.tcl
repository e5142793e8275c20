# ==============================================================================
# spare_room.tcl : free loads on running clk_core leaves at the spares
# ==============================================================================

# The tree builder fills the ungated clk_core leaves to the fan-out limit,
# so a later metal-only change finds no free load on them. Each spare
# cluster needs one within SPARE_ROOM_REACH of its flop on a leaf with no
# gate above it. Where no leaf near a cluster has room, the nearest full
# leaf is split: a copy of its buffer, on the same input net, takes the
# half of its registers on the far side, so both leaves keep their level
# and delay. Where that input net is full too, two of the leaf's registers
# move under a buffer of their own below the leaf.
set block      [ord::get_db_block]
set micron     [$block getDbUnitsPerMicron]
set reach      [expr { $::env(SPARE_ROOM_REACH) * $micron }]
set max_fanout 8

proc ::room_loads { net } {
  set loads {}
  foreach pin [$net getITerms] {
    if { [$pin isInputSignal] } {
      lappend loads $pin
    }
  }
  return $loads
}

proc ::room_driver { net } {
  foreach pin [$net getITerms] {
    if { [$pin isOutputSignal] } {
      return [$pin getInst]
    }
  }
  return NULL
}

# ------------------------------------------------------------------------------
# Ungated clk_core leaves
# ------------------------------------------------------------------------------

# A leaf is a net of the tree with register clock pins among its loads
proc ::room_leaves {} {
  set block  [ord::get_db_block]
  set leaves {}
  set queue  [list [[$block findBTerm clk_core] getNet]]
  set seen   {}
  while { [llength $queue] } {
    set queue [lassign $queue net]
    if { $net eq "NULL" || [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    set registers {}
    foreach pin [::room_loads $net] {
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
        lappend registers $pin
      }
    }
    if { [llength $registers] } {
      dict set leaves [$net getName] $registers
    }
  }
  return $leaves
}

proc ::room_gap { pins x y } {
  set gap -1
  foreach pin $pins {
    lassign [[$pin getInst] getLocation] px py
    set distance [expr { abs($px - $x) + abs($py - $y) }]
    if { $gap < 0 || $distance < $gap } {
      set gap $distance
    }
  }
  return $gap
}

# Regions as the spare grid has them: the south arm below 0.4 of the
# height, the narrow arm east of 0.65 of the width, the corridor between
proc ::room_region { x y } {
  set die [[ord::get_db_block] getDieArea]
  if { $y < [$die yMin] + 0.4 * ([$die yMax] - [$die yMin]) } {
    return south
  }
  if { $x >= [$die xMin] + 0.65 * ([$die xMax] - [$die xMin]) } {
    return arm
  }
  return corridor
}

proc ::room_pin_name { pin } {
  return "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
}

# ------------------------------------------------------------------------------
# Clusters
# ------------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  if { [regexp {^spare_[a-z]+_\d+_flop0$} [$inst getName]] } {
    lappend flops $inst
  }
}

set copies 0
set below  0
foreach flop [lsort -dictionary $flops] {
  lassign [$flop getLocation] x y
  set leaves [::room_leaves]

  # Room already, or the nearest full leaf
  set near ""
  set near_gap -1
  set done 0
  dict for { name registers } $leaves {
    set gap [::room_gap $registers $x $y]
    if { $gap > $reach } {
      continue
    }
    set net [$block findNet $name]
    if { [llength [::room_loads $net]] < $max_fanout } {
      set done 1
      break
    }
    if { $near_gap < 0 || $gap < $near_gap } {
      set near_gap $gap
      set near $net
    }
  }
  if { $done } {
    continue
  }
  if { $near eq "" } {

    # The register that placement found near the cluster has moved away or
    # behind a gate since: the cluster moves beside the nearest register on
    # an ungated leaf in its region, and that leaf is split
    set region [::room_region $x $y]
    set near_gap -1
    dict for { name registers } $leaves {
      foreach pin $registers {
        lassign [[$pin getInst] getLocation] px py
        set gap [expr { abs($px - $x) + abs($py - $y) }]
        if { [::room_region $px $py] eq $region && ($near_gap < 0 || $gap < $near_gap) } {
          set near_gap $gap
          set near [$block findNet $name]
          set target [list $px $py]
        }
      }
    }
    if { $near eq "" } {
      utl::error FLW 982 "No ungated clk_core leaf in the region of [$flop getName]."
    }
    regexp {^(spare_[a-z]+_\d+)_} [$flop getName] -> cluster
    lassign $target tx ty
    foreach inst [$block getInsts] {
      if { [string match ${cluster}_* [$inst getName]] } {
        lassign [$inst getLocation] cx cy
        $inst setLocation [expr { $cx + $tx - $x }] [expr { $cy + $ty - $y }]
      }
    }
    set x $tx
    set y $ty
    puts [format "Spare room: %s moved %.0f um beside a register of %s" $cluster \
            [expr { $near_gap / double($micron) }] [$near getName]]
    if { [llength [::room_loads $near]] < $max_fanout } {
      continue
    }
  }

  set leaf   [::room_driver $near]
  set input  [[$leaf findITerm A] getNet]
  set loads  [::room_loads $near]
  if { [llength [::room_loads $input]] < $max_fanout } {

    # Copy of the leaf buffer, with the registers farthest from the cluster
    set order {}
    foreach pin $loads {
      lassign [[$pin getInst] getLocation] px py
      lappend order [list [expr { abs($px - $x) + abs($py - $y) }] $pin]
    }
    set far [lmap item [lrange [lsort -real -decreasing -index 0 $order] 0 [expr { [llength $loads] / 2 - 1 }]] { lindex $item 1 }]
    set cx 0.0
    set cy 0.0
    foreach pin $far {
      lassign [[$pin getInst] getLocation] px py
      set cx [expr { $cx + $px / double([llength $far]) }]
      set cy [expr { $cy + $py / double([llength $far]) }]
    }
    set name  [$leaf getName]_room
    set copy  [odb::dbInst_create $block [$leaf getMaster] $name]
    set net   [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$copy findITerm A] connect $input
    [$copy findITerm [expr { [$copy findITerm X] ne "NULL" ? "X" : "Y" }]] connect $net
    foreach pin $far {
      $pin disconnect
      $pin connect $net
    }
    $copy setLocation [expr { round($cx) }] [expr { round($cy) }]
    $copy setPlacementStatus PLACED
    incr copies
    puts "Spare room: [$flop getName] leaf [$near getName] split, [llength $far] registers to $name"
  } else {

    # Two registers under a buffer of their own below the leaf
    set pair [lrange $loads end-1 end]
    lassign [[[lindex $pair 0] getInst] getLocation] px py
    insert_buffer -net [$near getName] -buffer_cell sg13g2_buf_4 \
      -buffer_name [$leaf getName]_room -net_name [$leaf getName]_room_net \
      -location [list [expr { $px / double($micron) }] [expr { $py / double($micron) }]] \
      -load_pins [lmap pin $pair { get_pins [::room_pin_name $pin] }]
    incr below
    puts "Spare room: [$flop getName] leaf [$near getName] full above, two registers below it"
  }
}
puts "Spare room: $copies leaf buffers copied, $below buffers below full leaves"

# The new nets are clock nets
foreach net [$block getNets] {
  if { [string match *_room_net [$net getName]] } {
    $net setSigType CLOCK
  }
}
