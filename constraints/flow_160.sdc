# ==============================================================================
# flow_160.sdc : layout constraints of the 160 MHz grade
# ==============================================================================

# Release 1.x's flow.sdc, with clk_core at 6.25 ns and every crossing bounded
# at 6.25 ns, both modes at once as in release 1.x. clocks.tcl reads the
# grade.
namespace eval mctl {
  variable grade {clk_core 6.25 crossing_bound 6.25}
}

source [file join [file dirname [file normalize [info script]]] flow.sdc]
