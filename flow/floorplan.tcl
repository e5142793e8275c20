# ==============================================================================
# floorplan.tcl : notched outline sized from the synthesized area
# ==============================================================================

# The stock floorplan step builds the die and rows from DIE_AREA and CORE_AREA
# right after this hook, so the hook only works out the two polygons.

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set db     [ord::get_db]

# ------------------------------------------------------------------------------
# Cell and macro area
# ------------------------------------------------------------------------------

# Flops are counted at the size of their scan twin, which replaces them at
# the end of this step, so that utilization holds at the floorplan.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [regexp {^sg13g2_(dfrbpq?_[12])$} [$master getName] -> flop] } {
    set master [$db findMaster sg13g2_s$flop]
  }
  set area [expr { double([$master getWidth]) * [$master getHeight] / $micron / $micron }]
  if { [$master getType] eq "BLOCK" } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Die W x W/aspect, notched at the southeast corner by a share of each side.
# The core sits a margin inside every edge, notch walls included, so its area
# is (W - 2mx)(H - 2my) - notch_w * notch_h * W * H, which fixes W. The
# margins are the specification's 17.5 um rounded up to whole sites and rows,
# so that the rows fill the core exactly.
set site_width 0.48
set row_height 3.78
proc snap { value step } { return [expr { round($value / $step) * $step }] }

set utilization [expr { $::env(CORE_UTILIZATION_TARGET) / 100.0 }]
set aspect      $::env(CORE_ASPECT)
set notch_x     $::env(NOTCH_WIDTH_SHARE)
set notch_y     $::env(NOTCH_HEIGHT_SHARE)
set margin_x    [expr { ceil($::env(CORE_MARGIN) / $site_width) * $site_width }]
set margin_y    [expr { ceil($::env(CORE_MARGIN) / $row_height) * $row_height }]
set core_area   [expr { ($cell_area + $macro_area) / $utilization }]

set a [expr { (1.0 - $notch_x * $notch_y) / $aspect }]
set b [expr { -2.0 * ($margin_x / $aspect + $margin_y) }]
set c [expr { 4.0 * $margin_x * $margin_y - $core_area }]
set width [expr { (-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a) }]

# Once the outline is frozen, its width is given and the area no longer moves it
if { [info exists ::env(OUTLINE_WIDTH)] && $::env(OUTLINE_WIDTH) ne "" } {
  set width $::env(OUTLINE_WIDTH)
}
set height [expr { $width / $aspect }]

set core_width   [snap [expr { $width - 2 * $margin_x }] $site_width]
set core_height  [snap [expr { $height - 2 * $margin_y }] $row_height]
set arm_width    [snap [expr { (1.0 - $notch_x) * $width - 2 * $margin_x }] $site_width]
set notch_height [snap [expr { $notch_y * $height }] $row_height]

set die_width  [expr { $core_width + 2 * $margin_x }]
set die_height [expr { $core_height + 2 * $margin_y }]
set wall_x     [expr { $arm_width + 2 * $margin_x }]

set die_polygon [list \
  0           0 \
  $wall_x     0 \
  $wall_x     $notch_height \
  $die_width  $notch_height \
  $die_width  $die_height \
  0           $die_height]

set core_polygon [list \
  $margin_x                           $margin_y \
  [expr { $wall_x - $margin_x }]      $margin_y \
  [expr { $wall_x - $margin_x }]      [expr { $notch_height + $margin_y }] \
  [expr { $die_width - $margin_x }]   [expr { $notch_height + $margin_y }] \
  [expr { $die_width - $margin_x }]   [expr { $die_height - $margin_y }] \
  $margin_x                           [expr { $die_height - $margin_y }]]

set ::env(DIE_AREA)  [lmap value $die_polygon { format %.3f $value }]
set ::env(CORE_AREA) [lmap value $core_polygon { format %.3f $value }]

set notched_core [expr { $core_width * $core_height - ($die_width - $wall_x) * $notch_height }]
puts [format "Floorplan: cells %.0f um2, macros %.0f um2, die %.1f x %.1f um, notch %.1f x %.1f um" \
  $cell_area $macro_area $die_width $die_height [expr { $die_width - $wall_x }] $notch_height]
puts [format "Floorplan: notched core %.0f um2, utilization %.1f%%" \
  $notched_core [expr { 100.0 * ($cell_area + $macro_area) / $notched_core }]]
