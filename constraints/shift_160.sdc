# ==============================================================================
# shift_160.sdc : scan shift constraints of the 160 MHz grade
# ==============================================================================

# Release 1.x's shift.sdc, whose clocks stay at 25 MHz, with every crossing
# bounded at 6.25 ns as in the functional mode. clocks.tcl reads the grade.
namespace eval mctl {
  variable grade {clk_core 6.25 crossing_bound 6.25}
}

source [file join [file dirname [file normalize [info script]]] shift.sdc]
