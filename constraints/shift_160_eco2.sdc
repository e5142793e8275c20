# ==============================================================================
# shift_160_eco2.sdc : shift mode constraints of release 2.1
# ==============================================================================

# The 160 MHz grade's constraints, with the crossings of the rck activity
# monitors that ECO 2 adds
source [file join [file dirname [file normalize [info script]]] shift_160.sdc]
source [file join [file dirname [file normalize [info script]]] crossings_eco2.tcl]
