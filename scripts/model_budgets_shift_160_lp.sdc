# ==============================================================================
# model_budgets_shift_160_lp.sdc : shift mode port budgets of release 2.2
# ==============================================================================

# Release 2.0's budgets: the power changes change no port
source [file join [file dirname [file normalize [info script]]] model_budgets_shift_160.sdc]
