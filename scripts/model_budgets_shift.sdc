# ==============================================================================
# model_budgets_shift.sdc : scan shift port budgets of mctl at its pins
# ==============================================================================

# ------------------------------------------------------------------------------
# Grade
# ------------------------------------------------------------------------------

# Release 1.x's reset bound. The shift budgets of the 160 MHz grade
# (model_budgets_shift_160.sdc) name a grade before they read this file, and
# the clocks stay at 40 ns in every grade. The name is used up here, as in
# the functional budgets.
set reset_bound 7.5
if {[info exists ::mctl::grade]} {
  set reset_bound [dict get $::mctl::grade crossing_bound]
  unset ::mctl::grade
}

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

foreach clock {clk_core clk_mem rck0 rck1 rck2 hclk} {
  create_clock -name $clock -period 40.0 [get_ports $clock]
}

# The forwarded clocks exist in shift too, and no port is timed against them
foreach lane {0 1 2} {
  create_generated_clock -name lane${lane}_ck -source [get_ports clk_mem] \
    -master_clock clk_mem -divide_by 1 -invert [get_ports lane${lane}_ck]
}

set_propagated_clock [all_clocks]

set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -setup 0.30 [get_clocks {clk_mem lane0_ck lane1_ck lane2_ck rck0 rck1 rck2}]
set_clock_uncertainty -setup 0.50 [get_clocks hclk]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------

# As in the functional budgets: the model's setup and hold arcs carry the
# block's derate and its delay arcs carry none
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ------------------------------------------------------------------------------
# Mode, drivers and loads
# ------------------------------------------------------------------------------

set_case_analysis 1 [get_ports {scan_en test_mode}]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ------------------------------------------------------------------------------
# Tester budgets
# ------------------------------------------------------------------------------

# A quarter of the 40 ns period, counted from the clock at the block's pin.
# The specification counts it from the mean arrival at the registers, which
# a model cannot give.
proc tester_budget {clock ports} {
  set inputs  [get_ports -quiet -filter "direction == input" $ports]
  set outputs [get_ports -quiet -filter "direction == output" $ports]
  if {[llength $inputs]} {
    set_input_delay  -clock $clock -max 10.0 $inputs
    set_input_delay  -clock $clock -min  0.0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay -clock $clock -max 10.0 $outputs
    set_output_delay -clock $clock -min  0.0 $outputs
  }
}

tester_budget clk_core axi_*
tester_budget hclk     ahb_*
tester_budget clk_mem  {lane*_dq_o* lane*_dqm* sd_*}
foreach lane {0 1 2} {
  tester_budget rck$lane lane${lane}_dq_i*
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Chains 0 to 2 shift on clk_core, 3 on clk_mem, 4 to 6 on rck0 to rck2 and
# 7 on hclk
foreach {chain clock} {0 clk_core 1 clk_core 2 clk_core 3 clk_mem 4 rck0 5 rck1 6 rck2 7 hclk} {
  tester_budget $clock "scan_in\[$chain\] scan_out\[$chain\]"
}

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# Test mode bypasses the reset synchronisers, so the ports reach the
# registers of every clock directly. The block bounds them by its crossing
# bound in every mode, and here the bound ends at the clocks and counts the
# capture clock's latency, as in the functional budgets.
set resets [get_ports {rst_core_n rst_mem_n hresetn}]
set_input_delay 0.0 -clock clk_core $resets
set_max_delay $reset_bound -from $resets -to [all_clocks]

# The tester holds the resets still while the chains shift, so they have no
# hold check, as in the block's own constraints
set_false_path -hold -from $resets
