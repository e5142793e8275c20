# ==============================================================================
# model_budgets_shift_160_eco2.sdc : shift mode port budgets of release 2.1
# ==============================================================================

# Release 2.0's budgets: ECO 2 changes no port
source [file join [file dirname [file normalize [info script]]] model_budgets_shift_160.sdc]
