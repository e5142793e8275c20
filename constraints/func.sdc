# ==============================================================================
# func.sdc : functional mode constraints of mctl
# ==============================================================================

namespace eval mctl {
  variable mode   func
  variable folder [file dirname [file normalize [info script]]]
  variable period {
    clk_core  7.5
    clk_mem  10.0
    rck0     10.0
    rck1     10.0
    rck2     10.0
    hclk     20.0
  }
}

source $::mctl::folder/clocks.tcl

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Functional operation: scan never shifts and every reset synchroniser is used
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source $::mctl::folder/boundary.tcl
source /opt/signoff/sdc.tcl

source $::mctl::folder/ports.tcl

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# Scan flops ignore their scan input while scan_en is 0, which the timer does
# not see, so the chain inputs are held still here. shift.sdc times the chains.
set_case_analysis 0 [get_ports scan_in*]

source $::mctl::folder/crossings.tcl
