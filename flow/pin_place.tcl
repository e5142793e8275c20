# ==============================================================================
# pin_place.tcl : ports by interface and edge
# ==============================================================================

set block [ord::get_db_block]
proc um { dbu } { return [expr { $dbu / double([[ord::get_db_block] getDbUnitsPerMicron]) }] }

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# The notch wall is the die polygon's edge that rises from the south edge;
# the notch top is the lowest point of the east edge.
set die_box    [$block getDieArea]
set die_width  [um [$die_box xMax]]
set die_height [um [$die_box yMax]]
set wall_x     $die_width
set notch_top  $die_height
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  if { $y == 0 && $x > 0 } {
    set wall_x [um $x]
  }
  if { $x == [$die_box xMax] && [um $y] < $notch_top } {
    set notch_top [um $y]
  }
}

# East edge of the macro column: the widest SRAM against the west core edge
set core_west   [um [[$block getCoreArea] xMin]]
set column_east $core_west
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" && [um [[$inst getBBox] xMin]] == $core_west } {
    set column_east [expr { max($column_east, [um [[$inst getBBox] xMax]]) }]
  }
}

set corner 20.0

# ------------------------------------------------------------------------------
# North edge
# ------------------------------------------------------------------------------

# R channel and the core clock over the corridor, the other AXI channels
# over the narrow arm, where their slices are placed.
set corridor_middle [expr { ($column_east + $wall_x) / 2 }]

set_io_pin_constraint -pin_names [get_ports {axi_r* rst_core_n}] \
  -region top:[expr { $column_east + 10 }]-[expr { $wall_x - 10 }]
set_io_pin_constraint -pin_names [get_ports clk_core] \
  -region top:[expr { $corridor_middle - 10 }]-[expr { $corridor_middle + 10 }]
set_io_pin_constraint -pin_names [get_ports {axi_aw* axi_w* axi_ar* axi_b*}] \
  -region top:[expr { $wall_x + 10 }]-[expr { $die_width - $corner }]

# ------------------------------------------------------------------------------
# South edge
# ------------------------------------------------------------------------------

set south_middle [expr { $wall_x / 2 }]

set_io_pin_constraint -pin_names [get_ports {lane0_* rck0}] \
  -region bottom:$corner-[expr { $south_middle - 5 }]
set_io_pin_constraint -pin_names [get_ports {lane1_* rck1}] \
  -region bottom:[expr { $south_middle + 5 }]-[expr { $wall_x - $corner }]

# ------------------------------------------------------------------------------
# West edge
# ------------------------------------------------------------------------------

# AHB, its clock and reset, and the scan ports, beside the south arm
set_io_pin_constraint -pin_names [get_ports {ahb_* hclk hresetn scan_* test_mode}] \
  -region left:$corner-[expr { $notch_top - $corner }]

# ------------------------------------------------------------------------------
# Notch wall
# ------------------------------------------------------------------------------

# The pin placer counts the notch as an obstruction that touches any pin on
# its wall, which the router then reports as a short. These pins are placed
# by hand, one Metal3 spacing inside the wall, from south to north: lane 2
# byte by byte with its clocks in the middle, then clk_mem, its reset and the
# command pins, nearest to the launcher at the east end of the south arm.
proc lane_byte { lane byte } {
  set low  [expr { 8 * $byte }]
  set high [expr { 8 * $byte + 7 }]
  set ports {}
  for { set bit $low } { $bit <= $high } { incr bit } {
    lappend ports lane${lane}_dq_i\[$bit\] lane${lane}_dq_o\[$bit\]
  }
  lappend ports lane${lane}_dq_oe\[$byte\] lane${lane}_dqm\[$byte\]
  return $ports
}

proc bus_bits { name } {
  set ports {}
  for { set bit 0 } { [[ord::get_db_block] findBTerm $name\[$bit\]] ne "NULL" } { incr bit } {
    lappend ports $name\[$bit\]
  }
  return $ports
}

set wall_ports [concat \
  [lane_byte 2 0] [lane_byte 2 1] rck2 lane2_ck [lane_byte 2 2] [lane_byte 2 3] \
  clk_mem rst_mem_n sd_cke sd_cs_n sd_ras_n sd_cas_n sd_we_n [bus_bits sd_ba] [bus_bits sd_a]]

set pin_length 0.72
set pin_width  0.20
set spacing    0.21
set pin_x      [expr { $wall_x - $spacing - $pin_length / 2 }]
set track      0.42
set pitch      [expr { ($notch_top - 2 * $corner) / ([llength $wall_ports] - 1) }]
set pitch      [expr { floor($pitch / $track) * $track }]

set y [expr { ceil($corner / $track) * $track }]
foreach port $wall_ports {
  if { [$block findBTerm $port] eq "NULL" } {
    utl::error FLW 921 "Port $port is missing."
  }
  place_pin -pin_name $port -layer Metal3 -location [list $pin_x $y] -pin_size [list $pin_length $pin_width]
  set y [expr { $y + $pitch }]
}
