# ==============================================================================
# token_delay_bad.tcl : bad layout with a lane segment's output moved away
# ==============================================================================

# The root mux of lane 0's rise segment, which drives the segment's output,
# moves 800 um north, so its inputs and its output run out there and back.
# The routing is removed, so the check estimates the wires from the
# placement.
foreach name { TOKEN_LEFS TOKEN_DEF_IN TOKEN_DEF_OUT } {
  if { ![info exists ::env($name)] } {
    error "setting $name is missing"
  }
}

foreach lef $::env(TOKEN_LEFS) {
  read_lef $lef
}
read_def $::env(TOKEN_DEF_IN)

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Fault
# ------------------------------------------------------------------------------

# The database keeps the escapes of the DEF names
set found {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if { $name eq {u_rpath.g_lane[0].u_lane.u_rise_delay.u_level[2].u_mux[0].u_cell} } {
    lappend found $inst
  }
}
if { [llength $found] != 1 } {
  error "lane 0's rise segment has [llength $found] root muxes"
}
set mux [lindex $found 0]
lassign [$mux getLocation] x y
$mux setPlacementStatus PLACED
$mux setLocation $x [expr { $y + 800 * $micron }]
puts "Token delay fault: [$mux getName] moved to [expr { $x / $micron }] [expr { $y / $micron + 800 }] um"

# ------------------------------------------------------------------------------
# Routing removed
# ------------------------------------------------------------------------------

foreach net [$block getNets] {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}

write_def $::env(TOKEN_DEF_OUT)
