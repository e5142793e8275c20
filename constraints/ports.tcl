# ==============================================================================
# ports.tcl : functional port budgets of mctl
# ==============================================================================

# ------------------------------------------------------------------------------
# AXI slave, clk_core
# ------------------------------------------------------------------------------

set outside [at_mean_arrival clk_core]
set inputs  [get_ports -filter "direction == input" axi_*]
set outputs [get_ports -filter "direction == output" axi_*]

set_input_delay  {*}$outside -max 2.8 $inputs
set_input_delay  {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 2.8 $outputs
set_output_delay {*}$outside -min 0.0 $outputs

# ------------------------------------------------------------------------------
# AHB-Lite slave, hclk
# ------------------------------------------------------------------------------

set outside [at_mean_arrival hclk]
set inputs  [get_ports -filter "direction == input" ahb_*]
set outputs [get_ports -filter "direction == output" ahb_*]

set_input_delay  {*}$outside -max 9.0 $inputs
set_input_delay  {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 9.0 $outputs
set_output_delay {*}$outside -min 0.0 $outputs

# ------------------------------------------------------------------------------
# SDRAM read data, rck0 to rck2
# ------------------------------------------------------------------------------

# Timed at the pins: a beat is valid from 4.5 ns after the rck edge that sends
# it until 1.5 ns after the next edge, which captures it.
foreach lane {0 1 2} {
  set inputs [get_ports lane${lane}_dq_i*]
  set_input_delay -clock rck$lane -max 4.5 $inputs
  set_input_delay -clock rck$lane -min 1.5 $inputs
}

# ------------------------------------------------------------------------------
# SDRAM write data and command, lane0_ck to lane2_ck
# ------------------------------------------------------------------------------

# Timed at the pins against the rising edge of the forwarded clock, which
# comes half a clk_mem period after the launching edge: valid from 3.5 ns
# before that edge until 1.5 ns after it.
foreach lane {0 1 2} {
  set outputs [get_ports "lane${lane}_dq_o* lane${lane}_dqm*"]
  set_output_delay -clock lane${lane}_ck -max  3.5 $outputs
  set_output_delay -clock lane${lane}_ck -min -1.5 $outputs
}

# Every device samples the command, so it meets each lane clock
set outputs [get_ports sd_*]
foreach lane {0 1 2} {
  set_output_delay -clock lane${lane}_ck -max  3.5 -add_delay $outputs
  set_output_delay -clock lane${lane}_ck -min -1.5 -add_delay $outputs
}
