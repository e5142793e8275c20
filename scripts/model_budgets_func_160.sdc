# ==============================================================================
# model_budgets_func_160.sdc : functional port budgets of the 160 MHz grade
# ==============================================================================

# Release 1.x's functional budgets with clk_core at 6.25 ns and the reset
# bound at 6.25 ns, the grade's crossing bound
namespace eval mctl {
  variable grade {clk_core 6.25 crossing_bound 6.25}
}

source [file join [file dirname [file normalize [info script]]] model_budgets_func.sdc]
