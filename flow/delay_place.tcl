# ==============================================================================
# delay_place.tcl : each delay segment fenced where it was first placed
# ==============================================================================

# A segment's stages are chained between a far source and its load, so the
# placer would string them along that wire. Each segment gets a small fence
# at the centre of its cells from the first global placement, clear of the
# other fences, the macros and the notch, which keeps its wires short and
# alike from placement to the end of the flow.
source [file join [file dirname [info script]] delay_segments.tcl]

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
proc um { dbu } { return [expr { $dbu / double([[ord::get_db_block] getDbUnitsPerMicron]) }] }

set site_width   0.48
set row_height   3.78
set fence_fill   0.5
set search_limit 200.0

# ------------------------------------------------------------------------------
# Room
# ------------------------------------------------------------------------------

# Fences, and macros with their halo, are kept clear, and rows lie under
# the whole of a fence.
set halo $::env(MACRO_HALO)
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set core_west  [tcl::mathfunc::min {*}[lmap row $rows { lindex $row 0 }]]
set core_south [tcl::mathfunc::min {*}[lmap row $rows { lindex $row 1 }]]

set ::delay_place_taken {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend ::delay_place_taken [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" } {
    set box [$inst getBBox]
    lappend ::delay_place_taken [list [expr { [um [$box xMin]] - $halo }] [expr { [um [$box yMin]] - $halo }] \
                                      [expr { [um [$box xMax]] + $halo }] [expr { [um [$box yMax]] + $halo }]]
  }
}

proc free { box rows } {
  lassign $box x0 y0 x1 y1
  set covered 0.0
  foreach row $rows {
    lassign $row a0 b0 a1 b1
    if { $b0 >= $y0 - 0.001 && $b1 <= $y1 + 0.001 && $a0 <= $x0 + 0.001 && $a1 >= $x1 - 0.001 } {
      set covered [expr { $covered + $b1 - $b0 }]
    }
  }
  if { $covered < $y1 - $y0 - 0.001 } {
    return 0
  }
  foreach other $::delay_place_taken {
    lassign $other a0 b0 a1 b1
    if { $x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1 } {
      return 0
    }
  }
  return 1
}

# ------------------------------------------------------------------------------
# Fences
# ------------------------------------------------------------------------------

# Candidates ring outward from the centre in whole sites and rows until one
# is free.
set count 0
dict for { segment insts } [::delay_segments] {
  set area 0.0
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr { $area + [um [$master getWidth]] * [um [$master getHeight]] }]
    lassign [$inst getLocation] inst_x inst_y
    set x [expr { $x + [um $inst_x] }]
    set y [expr { $y + [um $inst_y] }]
  }
  # Near square, two rows at least
  set rows_high [expr { max(2, round(sqrt($area / $fence_fill) / $row_height)) }]
  set height    [expr { $rows_high * $row_height }]
  set width     [expr { ceil($area / $fence_fill / $height / $site_width) * $site_width }]
  set centre_x [expr { $x / [llength $insts] }]
  set centre_y [expr { $y / [llength $insts] }]
  set west  [expr { $core_west + round(($centre_x - $width / 2 - $core_west) / $site_width) * $site_width }]
  set south [expr { $core_south + round(($centre_y - $height / 2 - $core_south) / $row_height) * $row_height }]

  set found {}
  for { set ring 0 } { $ring * $row_height <= $search_limit && $found eq "" } { incr ring } {
    set steps_x [expr { int(ceil($ring * $row_height / $site_width)) }]
    foreach {dx dy} [list 0 $ring 0 -$ring $steps_x 0 -$steps_x 0 $steps_x $ring -$steps_x $ring \
                          $steps_x -$ring -$steps_x -$ring] {
      set box [list [expr { $west + $dx * $site_width }] [expr { $south + $dy * $row_height }] \
                    [expr { $west + $dx * $site_width + $width }] [expr { $south + $dy * $row_height + $height }]]
      if { [free $box $rows] } {
        set found $box
        break
      }
    }
  }
  if { $found eq "" } {
    utl::error FLW 982 "No room for a fence of delay segment $segment within $search_limit um."
  }

  set name   delay_segment_$count
  set region [odb::dbRegion_create $block $name]
  lassign $found x0 y0 x1 y1
  odb::dbBox_create $region [expr { round($x0 * $micron) }] [expr { round($y0 * $micron) }] \
    [expr { round($x1 * $micron) }] [expr { round($y1 * $micron) }]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  lappend ::delay_place_taken $found
  puts [format "Delay fence: %s, %d cells in %.1f x %.1f um at (%.1f, %.1f), %.1f um from their centre" \
          $segment [llength $insts] $width $height $x0 $y0 \
          [expr { hypot(($x0 + $x1) / 2 - $centre_x, ($y0 + $y1) / 2 - $centre_y) }]]
  incr count
}
puts "Delay fence: $count segments fenced"
