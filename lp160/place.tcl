# ==============================================================================
# place.tcl : spare clusters beside running clk_core registers
# ==============================================================================

# Release 2.0's placement additions: DOUT registers freed, spare clusters
source [file join [file dirname [file normalize [info script]]] .. flow place_160.tcl]

# The coarse gates leave whole areas of the block with no register on an
# ungated clk_core leaf, so a spare flop on release 2.0's grid can be far
# from any running clock. A cluster whose flop has no ungated clk_core
# register within SPARE_PLACE_REACH moves, whole and within its own region,
# to the nearest such register. The tree step then makes room on that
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

set moved 0
foreach cluster [lsort -dictionary [dict keys $clusters]] {
  set cells [dict get $clusters $cluster]
  set flop  [lsearch -inline -glob [lmap cell $cells { $cell getName }] *_flop0]
  lassign [[$block findInst $flop] getLocation] x y
  set region [::spare_region $x $y]

  # Nearest register on the running clock in the cluster's region
  set best -1
  foreach place $running {
    lassign $place px py
    if { [::spare_region $px $py] ne $region } {
      continue
    }
    set distance [expr { abs($px - $x) + abs($py - $y) }]
    if { $best < 0 || $distance < $best } {
      set best $distance
      set target $place
    }
  }
  if { $best < 0 || $best <= $reach } {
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
