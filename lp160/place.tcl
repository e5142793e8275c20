# ==============================================================================
# place.tcl : spare clusters beside running clk_core registers
# ==============================================================================

# Release 2.0's placement additions: DOUT registers freed, spare clusters
source [file join [file dirname [file normalize [info script]]] .. flow place_160.tcl]

# The coarse gates leave whole areas of the block with no register on an
# ungated clk_core leaf, so a spare flop on release 2.0's grid can be far
# from any running clock. A cluster whose flop has no ungated clk_core
# register within SPARE_PLACE_REACH, or that lies too close to its region's
# edge, moves, whole and within its own region, to the nearest such register. The tree step then makes room on that
# register's leaf (post_cts.tcl).
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set reach  [expr { $::env(SPARE_PLACE_REACH) * $micron }]

# ------------------------------------------------------------------------------
# Registers on the ungated clock
# ------------------------------------------------------------------------------

# Before the tree, clk_core reaches them through port buffers at most
set running {}
set queue [list [[$block findBTerm clk_core] getNet]]
set seen  {}
while { [llength $queue] } {
  set queue [lassign $queue net]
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
    if { [regexp {^sg13g2_(buf|inv)_} $master] } {
      lappend queue [[$inst findITerm [expr { [string match *inv* $master] ? "Y" : "X" }]] getNet]
    } elseif { [[$pin getMTerm] getName] eq "CLK" && [$inst findITerm GCLK] eq "NULL"
               && ![[$inst getMaster] isBlock] && ![string match spare_* [$inst getName]] } {
      lappend running [$inst getLocation]
    }
  }
}
if { ![llength $running] } {
  utl::error FLW 981 "No register on an ungated clk_core net."
}

# ------------------------------------------------------------------------------
# Clusters
# ------------------------------------------------------------------------------

set clusters {}
foreach inst [$block getInsts] {
  if { [regexp {^(spare_[a-z]+_\d+)_} [$inst getName] -> cluster] } {
    dict lappend clusters $cluster $inst
  }
}

# A cluster stands well inside its region, since the detailed placer spreads
# its row by up to about 30 um and the floorplan check counts every cell
set margin [expr { 20 * $micron }]

proc ::spare_fits { region box fx fy margin } {
  lassign $box x0 y0 x1 y1
  foreach sx [list [expr { $fx + $x0 - $margin }] [expr { $fx + $x1 + $margin }]] {
    foreach sy [list [expr { $fy + $y0 - $margin }] [expr { $fy + $y1 + $margin }]] {
      if { [::spare_region $sx $sy] ne $region } {
        return 0
      }
    }
  }
  return 1
}

set moved 0
foreach cluster [lsort -dictionary [dict keys $clusters]] {
  set cells [dict get $clusters $cluster]
  set flop  [lsearch -inline -glob [lmap cell $cells { $cell getName }] *_flop0]
  lassign [[$block findInst $flop] getLocation] x y
  set region [lindex [split $cluster _] 1]

  # Cells' extent from the flop
  set x0 0
  set y0 0
  set x1 0
  set y1 0
  foreach cell $cells {
    lassign [$cell getLocation] cx cy
    set x0 [expr { min($x0, $cx - $x) }]
    set y0 [expr { min($y0, $cy - $y) }]
    set x1 [expr { max($x1, $cx - $x) }]
    set y1 [expr { max($y1, $cy - $y) }]
  }
  set box [list $x0 $y0 $x1 $y1]

  # Nearest register on the running clock in the cluster's region
  set best -1
  foreach place $running {
    lassign $place px py
    if { ![::spare_fits $region $box $px $py $margin] } {
      continue
    }
    set distance [expr { abs($px - $x) + abs($py - $y) }]
    if { $best < 0 || $distance < $best } {
      set best $distance
      set target $place
    }
  }
  if { $best < 0 || ($best <= $reach && [::spare_fits $region $box $x $y $margin]) } {
    continue
  }

  # The row of cells keeps its order and spacing, with its flop on the
  # register's row and column; the detailed placer makes the places legal.
  lassign $target tx ty
  set dx [expr { $tx - $x }]
  set dy [expr { $ty - $y }]
  foreach cell $cells {
    lassign [$cell getLocation] cx cy
    $cell setLocation [expr { $cx + $dx }] [expr { $cy + $dy }]
  }
  incr moved
  puts [format "Spare places: %s moved %.0f um to a running clk_core register" $cluster [expr { $best / double($micron) }]]
}
puts "Spare places: $moved of [dict size $clusters] clusters moved, [llength $running] registers on the ungated clk_core"

# ------------------------------------------------------------------------------
# Gates of the 0.5 ns clocks
# ------------------------------------------------------------------------------

# clk_mem and the rck clocks keep their skew within 0.5 ns. A gate that the
# placer pulls towards its enable logic, far from its bank, leaves a long
# subtree of its own that the tree cannot balance (the write buffers' port B
# read-data gates came 300 to 400 um from their registers, and clk_mem skew
# to 0.76 ns). Each such gate moves to the centre of its registers.
proc ::gate_root { inst } {
  for { set depth 0 } { $depth < 16 } { incr depth } {
    set pin  [expr { [$inst findITerm CLK] ne "NULL" ? [$inst findITerm CLK] : [$inst findITerm A] }]
    set net  [$pin getNet]
    if { [llength [$net getBTerms]] } {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] } {
        set driver [$other getInst]
      }
    }
    if { $driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]] } {
      return ""
    }
    set inst $driver
  }
  return ""
}

set gate_reach [expr { 50 * $micron }]
set gates_moved 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "sg13g2_slgcp_1" || [string match spare_* [$inst getName]] } {
    continue
  }
  if { [lsearch -exact {clk_mem rck0 rck1 rck2} [::gate_root $inst]] < 0 } {
    continue
  }
  set sx 0
  set sy 0
  set sinks 0
  foreach pin [[[$inst findITerm GCLK] getNet] getITerms] {
    if { [$pin isInputSignal] && ![[[$pin getInst] getMaster] isBlock] } {
      lassign [[$pin getInst] getLocation] px py
      set sx [expr { $sx + $px }]
      set sy [expr { $sy + $py }]
      incr sinks
    }
  }
  if { !$sinks } {
    continue
  }
  set cx [expr { $sx / $sinks }]
  set cy [expr { $sy / $sinks }]
  lassign [$inst getLocation] gx gy
  set distance [expr { abs($gx - $cx) + abs($gy - $cy) }]
  if { $distance > $gate_reach } {
    $inst setLocation $cx $cy
    incr gates_moved
    puts [format "Gate places: %s moved %.0f um to its %d registers" [$inst getName] \
            [expr { $distance / double($micron) }] $sinks]
  }
}
puts "Gate places: $gates_moved gates of clk_mem and the rck clocks moved to their registers"
