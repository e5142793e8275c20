# ==============================================================================
# shift.sdc : scan shift constraints of mctl
# ==============================================================================

namespace eval mctl {
  variable mode   shift
  variable folder [file dirname [file normalize [info script]]]
  variable period {
    clk_core 40.0
    clk_mem  40.0
    rck0     40.0
    rck1     40.0
    rck2     40.0
    hclk     40.0
  }
}

source $::mctl::folder/clocks.tcl

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Scan shift: the chains shift and the reset ports reach the registers directly
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source $::mctl::folder/boundary.tcl
source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Tester budgets
# ------------------------------------------------------------------------------

# The tester drives and strobes every port a quarter period (10 ns) away from
# the mean arrival of the clock that the port meets inside.
proc ::mctl::tester_budget {clock ports} {
  set outside [at_mean_arrival $clock]
  set inputs  [get_ports -quiet -filter "direction == input" $ports]
  set outputs [get_ports -quiet -filter "direction == output" $ports]
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max 10.0 $inputs
    set_input_delay {*}$outside -min  0.0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max 10.0 $outputs
    set_output_delay {*}$outside -min  0.0 $outputs
  }
}

::mctl::tester_budget clk_core axi_*
::mctl::tester_budget hclk     ahb_*
::mctl::tester_budget clk_mem  {lane*_dq_o* lane*_dqm* sd_*}
foreach lane {0 1 2} {
  ::mctl::tester_budget rck$lane lane${lane}_dq_i*
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# The tester's quarter period, as for the other ports
source $::mctl::folder/scan_ports.tcl
::mctl::scan_budgets 0.25

source $::mctl::folder/crossings.tcl
