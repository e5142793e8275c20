# ==============================================================================
# clock_tree.tcl : clock tree set-up of release 2.2
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] .. flow clock_trunks.tcl]
