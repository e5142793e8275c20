# ==============================================================================
# model_budgets_shift_160.sdc : scan shift port budgets of the 160 MHz grade
# ==============================================================================

# Release 1.x's shift budgets, whose clocks stay at 40 ns, with the reset
# bound at 6.25 ns, the grade's crossing bound
namespace eval mctl {
  variable grade {clk_core 6.25 crossing_bound 6.25}
}

source [file join [file dirname [file normalize [info script]]] model_budgets_shift.sdc]
