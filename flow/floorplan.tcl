# ==============================================================================
# floorplan.tcl : utilization at the frozen outline, delay lines held
# ==============================================================================

# The stock floorplan step builds the die and rows from DIE_AREA and CORE_AREA
# right after this hook, which reports the utilization that they give.

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set db     [ord::get_db]

# ------------------------------------------------------------------------------
# Cell and macro area
# ------------------------------------------------------------------------------

# Flops are counted at the size of their scan twin, which replaces them at
# the end of this step, so that the figure holds at the floorplan.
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

proc polygon_area { points } {
  set twice 0.0
  foreach {x0 y0} $points {x1 y1} [concat [lrange $points 2 end] [lrange $points 0 1]] {
    set twice [expr { $twice + $x0 * $y1 - $x1 * $y0 }]
  }
  return [expr { abs($twice) / 2.0 }]
}

set die   $::env(DIE_AREA)
set core  [polygon_area $::env(CORE_AREA)]
set xs    [lmap {x y} $die { set x }]
set ys    [lmap {x y} $die { set y }]
set box_x [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
set box_y [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]

puts [format "Floorplan: cells %.0f um2, macros %.0f um2, die %.1f x %.1f um (%.0f um2 bounding box)" \
  $cell_area $macro_area $box_x $box_y [expr { $box_x * $box_y }]]
puts [format "Floorplan: notched core %.0f um2, utilization %.1f%%" \
  $core [expr { 100.0 * ($cell_area + $macro_area) / $core }]]

# ------------------------------------------------------------------------------
# Delay lines
# ------------------------------------------------------------------------------

# The stock step strips every buffer right after this hook, a delay line's
# stages included, and repair later resizes what it may. Each segment's cells
# and the nets between them are held from here to the end of the flow.
source [file join [file dirname [info script]] delay_segments.tcl]

set held_cells 0
set held_nets  0
dict for { segment insts } [::delay_segments] {
  set_dont_touch [get_cells [lmap inst $insts { $inst getName }]]
  set nets [::delay_segment_nets $insts]
  if { [llength $nets] } {
    set_dont_touch [get_nets [lmap net $nets { $net getName }]]
  }
  incr held_cells [llength $insts]
  incr held_nets [llength $nets]
}
puts "Floorplan: [dict size [::delay_segments]] delay segments, $held_cells cells and $held_nets nets held"
