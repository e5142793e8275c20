# ==============================================================================
# clock_tree.tcl : clock tree set-up of the level mctl_160_lp (releases 2.2 and 2.3)
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] .. flow clock_trunks.tcl]
