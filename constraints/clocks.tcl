# ==============================================================================
# clocks.tcl : clocks, uncertainty and derates of mctl
# ==============================================================================

# ------------------------------------------------------------------------------
# Grade
# ------------------------------------------------------------------------------

# Release 1.x bounds every crossing at 7.5 ns, its clk_core period. The files
# of the 160 MHz grade (func_160.sdc, shift_160.sdc, flow_160.sdc) name a
# grade before they read release 1.x's: clk_core's period in the functional
# modes and the crossing bound. The name is used up here, so that a file read
# later in the same session starts from release 1.x again.
namespace eval mctl {
  variable crossing_bound 7.5
  if {[info exists grade]} {
    if {$mode ne "shift"} {
      dict set period clk_core [dict get $grade clk_core]
    }
    set crossing_bound [dict get $grade crossing_bound]
    unset grade
  }
}

# ------------------------------------------------------------------------------
# Board and chip clocks
# ------------------------------------------------------------------------------

foreach clock {clk_core clk_mem rck0 rck1 rck2 hclk} {
  create_clock -name $clock -period [dict get $::mctl::period $clock] [get_ports $clock]
}

# ------------------------------------------------------------------------------
# Forwarded lane clocks
# ------------------------------------------------------------------------------

# Each lane clock is clk_mem inverted on its way out, so the SDRAM samples on
# the falling clk_mem edge, in the middle of the data that the rising edge
# launched. The clock leaves through the delay-matched cells that drive the
# port, and is timed at the port itself. Once the tree is built, buffers and
# inverters stand between clk_mem and those cells. Tie cells on the mux's
# data arms start no path, so only ports and cells with inputs count here.
foreach lane {0 1 2} {
  set port   [get_ports lane${lane}_ck]
  set starts {}
  foreach pin [get_fanin -to $port -startpoints_only -flat] {
    if {![$pin is_top_level_port]} {
      set cell [get_cells -of_objects $pin]
      if {![llength [get_pins -quiet -of_objects $cell -filter "direction == input"]]} continue
    }
    lappend starts [get_full_name $pin]
  }
  if {$starts ne "clk_mem"} {
    error "lane${lane}_ck is not driven from clk_mem alone through combinational cells"
  }
  create_generated_clock -name lane${lane}_ck -source [get_ports clk_mem] \
    -master_clock clk_mem -divide_by 1 -invert $port
}

# ------------------------------------------------------------------------------
# Uncertainty
# ------------------------------------------------------------------------------

set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -setup 0.30 [get_clocks {clk_mem lane0_ck lane1_ck lane2_ck}]
set_clock_uncertainty -setup 0.30 [get_clocks {rck0 rck1 rck2}]
set_clock_uncertainty -setup 0.50 [get_clocks hclk]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------

# Every macro has slow, typical and fast views, so the cells' 5% covers them.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05
