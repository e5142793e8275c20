# ==============================================================================
# flow.sdc : layout constraints of mctl, both modes at once
# ==============================================================================

namespace eval mctl {
  variable mode   flow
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

# scan_en and test_mode are left free, so that synthesis, placement and
# repair see the functional paths and the shift paths together and repair
# hold on both. Sign-off times each mode on its own with func.sdc and
# shift.sdc, which hold them by case analysis. Both change only while the
# tester holds the clocks, so they are bounded like the reset ports, which
# keeps their buffer trees short, and have no hold check. The bound needs
# a start, which the core clock gives.
set test_controls [get_ports {scan_en test_mode}]
set_input_delay 0.0 -clock clk_core $test_controls
set_max_delay $::mctl::crossing_bound -ignore_clock_latency -from $test_controls
set_false_path -hold -from $test_controls

source $::mctl::folder/boundary.tcl
source /opt/signoff/sdc.tcl

source $::mctl::folder/ports.tcl

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# A quarter of the functional period, found again each time the file is read
# once the chains are stitched
source $::mctl::folder/scan_ports.tcl
::mctl::scan_budgets 0.25

source $::mctl::folder/crossings.tcl
