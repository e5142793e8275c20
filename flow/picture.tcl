# ==============================================================================
# picture.tcl : layout picture from a stage's DEF
# ==============================================================================

# The layout tool's own databases are not readable here, so the picture is
# drawn from the DEF with the LEF files that the DEF was written against.
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
