# ==============================================================================
# spares.tcl : spare cell clusters over the logic regions
# ==============================================================================

# Later changes of the grade can then be made in the metal layers alone. The
# clusters stand on an even grid over the rows that no macro, blockage or
# fence covers, after global placement and scan stitching, so that they are
# off the chains. Every input is tied low, the flop's clock and reset too,
# and every output is left open. Gates and ties are kept from optimisation;
# the flop is left free, because the tree builder stops on a flop that is
# kept.

if { ![info exists ::env(MCTL_GRADE)] } {
  return
}

# The stock flow sources its hooks inside a procedure
global core keep_out rows band_floor notch_x

set block  [ord::get_db_block]
set db     [ord::get_db]
set micron [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Cluster
# ------------------------------------------------------------------------------

# Kind, master, inputs; the flop is the last, three ties feed the inputs
set spare_kinds {
  inv   sg13g2_inv_1    {A}
  inv   sg13g2_inv_1    {A}
  nand2 sg13g2_nand2_1  {A B}
  nand2 sg13g2_nand2_1  {A B}
  nor2  sg13g2_nor2_1   {A B}
  nor2  sg13g2_nor2_1   {A B}
  aoi21 sg13g2_a21oi_1  {A1 A2 B1}
  mux2  sg13g2_mux2_1   {A0 A1 S}
  buf   sg13g2_buf_2    {A}
  flop  sg13g2_dfrbpq_1 {D CLK RESET_B}
}
set spare_tie      sg13g2_tielo
set spare_tie_pin  L_LO
set spare_tie_load 8
set spare_share    [expr { [info exists ::env(SPARE_AREA_SHARE)] ? $::env(SPARE_AREA_SHARE) : 0.015 }]

set cluster_area 0.0
set cluster_pins 0
foreach { kind master pins } $spare_kinds {
  set lib_master [$db findMaster $master]
  set cluster_area [expr { $cluster_area + [$lib_master getWidth] * [$lib_master getHeight] / double($micron * $micron) }]
  incr cluster_pins [llength $pins]
}
set ties_per_cluster [expr { ($cluster_pins + $spare_tie_load - 1) / $spare_tie_load }]
set tie_master [$db findMaster $spare_tie]
set cluster_area [expr { $cluster_area + $ties_per_cluster * [$tie_master getWidth] * [$tie_master getHeight] / double($micron * $micron) }]

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] eq "CORE" } {
    set cell_area [expr { $cell_area + [$master getWidth] * [$master getHeight] / double($micron * $micron) }]
  }
}
set cluster_count [expr { int(round($spare_share * $cell_area / $cluster_area)) }]

# ------------------------------------------------------------------------------
# Free rows
# ------------------------------------------------------------------------------

# Macros with their halo and channels, blockages and fences are kept clear
set keep_out {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    set halo [expr { 20 * $micron }]
    lappend keep_out [list [expr { [$box xMin] - $halo }] [expr { [$box yMin] - $halo }] \
                        [expr { [$box xMax] + $halo }] [expr { [$box yMax] + $halo }]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set margin [expr { 15 * $micron }]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [expr { [$box xMin] + $margin }] [$box yMin] [expr { [$box xMax] - $margin }] [$box yMax]]
}
set core [$block getCoreArea]

proc ::spare_site_free { x y } {
  foreach box $::keep_out {
    lassign $box x0 y0 x1 y1
    if { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 } {
      return 0
    }
  }
  foreach box $::rows {
    lassign $box x0 y0 x1 y1
    if { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y < $y1 } {
      return 1
    }
  }
  return 0
}

# The pitch is the largest that gives the wanted count
proc ::spare_grid { pitch } {
  set core $::core
  set points {}
  for { set y [expr { [$core yMin] + $pitch / 2 }] } { $y < [$core yMax] } { set y [expr { $y + $pitch }] } {
    for { set x [expr { [$core xMin] + $pitch / 2 }] } { $x < [$core xMax] } { set x [expr { $x + $pitch }] } {
      if { [::spare_site_free $x $y] } {
        lappend points [list [expr { int($x) }] [expr { int($y) }]]
      }
    }
  }
  return $points
}

set low  [expr { 10 * $micron }]
set high [expr { 1000 * $micron }]
while { $high - $low > $micron / 10 } {
  set pitch [expr { ($low + $high) / 2 }]
  if { [llength [::spare_grid $pitch]] >= $cluster_count } {
    set low $pitch
  } else {
    set high $pitch
  }
}
set points [::spare_grid $low]

# ------------------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------------------

# South arm below 0.4 H, narrow arm above the notch, corridor between the
# macro column and the narrow arm
set die        [$block getDieArea]
set band_floor [expr { [$die yMin] + 0.4 * ([$die yMax] - [$die yMin]) }]
set notch_x    [expr { [$die xMin] + 0.65 * ([$die xMax] - [$die xMin]) }]

proc ::spare_region { x y } {
  if { $y < $::band_floor } {
    return south
  }
  if { $x >= $::notch_x } {
    return arm
  }
  return corridor
}

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

set numbers [dict create]
set created 0
set area    0.0
foreach point $points {
  lassign $point x y
  set region [::spare_region $x $y]
  dict incr numbers $region
  set number [format %02d [dict get $numbers $region]]
  set prefix spare_${region}_${number}

  set ties {}
  for { set tie 0 } { $tie < $ties_per_cluster } { incr tie } {
    set inst [odb::dbInst_create $block $tie_master ${prefix}_tie$tie]
    set net  [odb::dbNet_create $block ${prefix}_lo$tie]
    [$inst findITerm $spare_tie_pin] connect $net
    lappend ties $inst $net
  }

  set column $x
  set load   0
  set count  [dict create]
  foreach { kind master pins } $spare_kinds {
    set lib_master [$db findMaster $master]
    set index [expr { [dict exists $count $kind] ? [dict get $count $kind] : 0 }]
    dict set count $kind [expr { $index + 1 }]
    set inst [odb::dbInst_create $block $lib_master ${prefix}_${kind}$index]
    foreach pin $pins {
      set net [lindex $ties [expr { 2 * ($load / $spare_tie_load) + 1 }]]
      [$inst findITerm $pin] connect $net
      incr load
    }
    $inst setLocation $column $y
    $inst setPlacementStatus PLACED
    set column [expr { $column + [$lib_master getWidth] }]
    set area [expr { $area + [$lib_master getWidth] * [$lib_master getHeight] / double($micron * $micron) }]
    incr created
  }
  foreach { inst net } $ties {
    $inst setLocation $column $y
    $inst setPlacementStatus PLACED
    set column [expr { $column + [$tie_master getWidth] }]
    set area [expr { $area + [$tie_master getWidth] * [$tie_master getHeight] / double($micron * $micron) }]
    incr created
  }
}
global_connect

# Gates, ties and tie nets are kept; the flops stay free for the tree builder
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] && [[$inst getMaster] getName] ne "sg13g2_dfrbpq_1" } {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if { [string match spare_* [$net getName]] } {
    $net setDoNotTouch 1
  }
}

puts [format "Spare cells: %d clusters, %d cells, %.0f um2 (%.2f%% of %.0f um2), pitch %.1f um, %s" \
        [llength $points] $created $area [expr { 100.0 * $area / $cell_area }] $cell_area \
        [expr { $low / double($micron) }] \
        [join [lmap { region number } $numbers { format "%s %d" $region $number }] {, }]]
