# ==============================================================================
# func_160.sdc : functional mode constraints of the 160 MHz grade
# ==============================================================================

# Release 1.x's func.sdc, with clk_core at 6.25 ns and every crossing bounded
# at 6.25 ns, the period of the fastest clock. clocks.tcl reads the grade.
namespace eval mctl {
  variable grade {clk_core 6.25 crossing_bound 6.25}
}

source [file join [file dirname [file normalize [info script]]] func.sdc]
