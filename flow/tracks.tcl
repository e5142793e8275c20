# ==============================================================================
# tracks.tcl : routing tracks on the standard-cell grid
# ==============================================================================

# The kit's own track pitches miss the cells' pin grid. Metal1 to Metal5 get
# vertical tracks every site (0.48 um) and horizontal tracks every ninth of a
# row (0.42 um), both counted from the origin of the rows.
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set origin [[lindex [$block getRows] 0] getOrigin]

set x_offset [expr { fmod([lindex $origin 0] / double($micron), 0.48) }]
set y_offset [expr { fmod([lindex $origin 1] / double($micron), 0.42) }]

foreach layer { Metal1 Metal2 Metal3 Metal4 Metal5 } {
  make_tracks $layer -x_offset $x_offset -x_pitch 0.48 -y_offset $y_offset -y_pitch 0.42
}

make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0
