# ==============================================================================
# shift_160_lp.sdc : scan shift constraints of release 2.2
# ==============================================================================

# The 160 MHz grade's constraints, with the crossings of the rck activity
# monitors, which are RTL registers in this release
source [file join [file dirname [file normalize [info script]]] shift_160.sdc]
source [file join [file dirname [file normalize [info script]]] crossings_160_lp.tcl]
