# ==============================================================================
# model_budgets_func.sdc : functional port budgets of mctl at its pins
# ==============================================================================

# ------------------------------------------------------------------------------
# Grade
# ------------------------------------------------------------------------------

# Release 1.x's clk_core period and reset bound. The budgets of the 160 MHz
# grade (model_budgets_func_160.sdc) name a grade before they read this file,
# in the form that the block's constraints take. The name is used up here, so
# that a file read later in the same session starts from release 1.x again.
set core_period 7.5
set reset_bound 7.5
if {[info exists ::mctl::grade]} {
  set core_period [dict get $::mctl::grade clk_core]
  set reset_bound [dict get $::mctl::grade crossing_bound]
  unset ::mctl::grade
}

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

foreach {clock period} [list clk_core $core_period clk_mem 10.0 rck0 10.0 rck1 10.0 rck2 10.0 hclk 20.0] {
  create_clock -name $clock -period $period [get_ports $clock]
}

# Each lane clock is clk_mem inverted on its way to its pin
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

# Delays are derated and timing checks are not, the same in the block and
# in a top that holds the model. The model's setup and hold arcs already
# carry the block's derate, and its delay arcs carry none.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ------------------------------------------------------------------------------
# Mode, drivers and loads
# ------------------------------------------------------------------------------

set_case_analysis 0 [get_ports {scan_en test_mode scan_in*}]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ------------------------------------------------------------------------------
# AXI and AHB
# ------------------------------------------------------------------------------

# Counted from the clock at the block's pin. The specification counts them
# from the mean arrival at the registers, which a model cannot give.
set inputs  [get_ports -filter "direction == input" axi_*]
set outputs [get_ports -filter "direction == output" axi_*]
set_input_delay  -clock clk_core -max 2.8 $inputs
set_input_delay  -clock clk_core -min 0.0 $inputs
set_output_delay -clock clk_core -max 2.8 $outputs
set_output_delay -clock clk_core -min 0.0 $outputs

set inputs  [get_ports -filter "direction == input" ahb_*]
set outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay  -clock hclk -max 9.0 $inputs
set_input_delay  -clock hclk -min 0.0 $inputs
set_output_delay -clock hclk -max 9.0 $outputs
set_output_delay -clock hclk -min 0.0 $outputs

# ------------------------------------------------------------------------------
# SDRAM lanes and command
# ------------------------------------------------------------------------------

foreach lane {0 1 2} {
  set inputs [get_ports lane${lane}_dq_i*]
  set_input_delay -clock rck$lane -max 4.5 $inputs
  set_input_delay -clock rck$lane -min 1.5 $inputs

  set outputs [get_ports "lane${lane}_dq_o* lane${lane}_dqm*"]
  set_output_delay -clock lane${lane}_ck -max  3.5 $outputs
  set_output_delay -clock lane${lane}_ck -min -1.5 $outputs
}

set outputs [get_ports sd_*]
foreach lane {0 1 2} {
  set_output_delay -clock lane${lane}_ck -max  3.5 -add_delay $outputs
  set_output_delay -clock lane${lane}_ck -min -1.5 -add_delay $outputs
}

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# The asynchronous bound of the specification, ending at the registers of
# every clock. Without -to, the timer would also end it at the test mode
# muxes that case analysis stops, which a model does not have. Unlike the
# block's own constraints it counts the capture clock's latency, because a
# model can only check against its clock pins.
set resets [get_ports {rst_core_n rst_mem_n hresetn}]
set_input_delay 0.0 -clock clk_core $resets
set_max_delay $reset_bound -from $resets -to [all_clocks]

# Release passes a reset synchroniser in every domain, so it has no hold
# check, as in the block's own constraints
set_false_path -hold -from $resets
