# ==============================================================================
# global_place_160.tcl : global placement set-up of the 160 MHz grade
# ==============================================================================

source [file join [file dirname [info script]] delay_place.tcl]
source [file join [file dirname [info script]] macro_registers.tcl]
