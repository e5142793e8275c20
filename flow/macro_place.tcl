# ==============================================================================
# macro_place.tcl : SRAM column, narrow arm and channel blockages
# ==============================================================================

set block   [ord::get_db_block]
set channel $::env(MACRO_CHANNEL)
set halo    $::env(MACRO_HALO)

proc um { dbu } { return [expr { $dbu / double([[ord::get_db_block] getDbUnitsPerMicron]) }] }
proc dbu { um } { return [expr { round($um * [[ord::get_db_block] getDbUnitsPerMicron]) }] }

# An SRAM by its master and its path in the RTL. Synthesis may join the
# levels with either separator, and a unit may hold the wrapper one level
# further down, so only the unit, the wrapper and the macro are matched.
proc find_sram { master path } {
  set levels  [split $path /]
  set pattern "^[lindex $levels 0]\[./\](.*\[./\])?[join [lrange $levels 1 end] {[./]}]\$"
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 911 "SRAM $path of $master matches [llength $found] instances."
  }
  return [lindex $found 0]
}

proc place_sram { inst x y orientation } {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

proc soft_blockage { x1 y1 x2 y2 } {
  set blockage [odb::dbBlockage_create [ord::get_db_block] [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
  $blockage setSoft
}

proc hard_blockage { x1 y1 x2 y2 } {
  odb::dbBlockage_create [ord::get_db_block] [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
}

# ------------------------------------------------------------------------------
# Core outline
# ------------------------------------------------------------------------------

# The database keeps the core as its bounding box, so the notch comes from
# the die polygon: its lowest point on the east edge is the top of the notch,
# and its second point on the south edge is the foot of the notch wall.
set core_box   [$block getCoreArea]
set die_box    [$block getDieArea]
set core_west  [um [$core_box xMin]]
set core_east  [um [$core_box xMax]]
set core_south [um [$core_box yMin]]
set core_north [um [$core_box yMax]]
set margin_x   [expr { $core_west - [um [$die_box xMin]] }]
set margin_y   [expr { $core_south - [um [$die_box yMin]] }]

set notch_top $core_north
set arm_west  $core_east
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  if { $x == [$die_box xMax] && [um $y] + $margin_y < $notch_top } {
    set notch_top [expr { [um $y] + $margin_y }]
  }
  if { $y == [$die_box yMin] && $x > [$die_box xMin] } {
    set arm_west [expr { [um $x] - $margin_x }]
  }
}

# ------------------------------------------------------------------------------
# Macro column
# ------------------------------------------------------------------------------

# Return buffer on top, write buffer below, all against the west edge and
# R0, so that the pins on each macro's bottom edge face the channel below it.
# Each channel opens east into the corridor; the lowest opens onto the south arm.
set column {
  RM_IHPSG13_2P_256x32_c2_bm_bist u_rpath/u_rbuf_hi/u_ram
  RM_IHPSG13_2P_256x32_c2_bm_bist u_rpath/u_rbuf_lo/u_ram
  RM_IHPSG13_2P_256x32_c2_bm_bist u_wpath/u_wbuf_hi/u_ram
  RM_IHPSG13_2P_256x32_c2_bm_bist u_wpath/u_wbuf_lo/u_ram
}

set top $core_north
foreach { master path } $column {
  set inst   [find_sram $master $path]
  set width  [um [[$inst getMaster] getWidth]]
  set height [um [[$inst getMaster] getHeight]]
  set y      [expr { $top - $height }]
  place_sram $inst $core_west $y R0
  soft_blockage $core_west [expr { $y - $channel }] [expr { $core_west + $width }] $y
  set top [expr { $y - $channel }]
}

if { $top < $core_south } {
  utl::error FLW 912 "The macro column does not fit the core height."
}

# ------------------------------------------------------------------------------
# Narrow arm
# ------------------------------------------------------------------------------

# Event log at the bottom against the notch edge, then the write-buffer tag
# and the CE table above it, all against the east edge. MX turns their pins
# up, to face a channel above each that opens west into the arm's corridor.
set arm {
  RM_IHPSG13_1P_256x48_c2_bm_bist u_scrub/u_event_log/u_ram
  RM_IHPSG13_2P_256x16_c2_bm_bist u_wpath/u_wbuf_tag/u_ram
  RM_IHPSG13_1P_256x16_c2_bm_bist u_scrub/u_ce_table/u_ram
}

set bottom $notch_top
foreach { master path } $arm {
  set inst   [find_sram $master $path]
  set width  [um [[$inst getMaster] getWidth]]
  set height [um [[$inst getMaster] getHeight]]
  set x      [expr { $core_east - $width }]
  if { $bottom > $notch_top && $x - $arm_west < $::env(ARM_CORRIDOR) } {
    utl::error FLW 914 "$path leaves less than $::env(ARM_CORRIDOR) um of the arm's corridor."
  }
  place_sram $inst $x $bottom MX
  soft_blockage $x [expr { $bottom + $height }] $core_east [expr { $bottom + $height + $channel }]
  set bottom [expr { $bottom + $height + $channel }]
}

if { $bottom > $core_north } {
  utl::error FLW 913 "The narrow arm's macros do not fit the core height."
}

# ------------------------------------------------------------------------------
# Keep-out
# ------------------------------------------------------------------------------

# A hard blockage around every SRAM keeps cells off its pins and edges.
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "BLOCK" } {
    continue
  }
  set box [$inst getBBox]
  hard_blockage \
    [expr { max($core_west,  [um [$box xMin]] - $halo) }] \
    [expr { max($core_south, [um [$box yMin]] - $halo) }] \
    [expr { min($core_east,  [um [$box xMax]] + $halo) }] \
    [expr { min($core_north, [um [$box yMax]] + $halo) }]
}
