# ==============================================================================
# synth.tcl : gate-level synthesis of mctl
# ==============================================================================

# Run as: gatesyn tools/synth.tcl, with the settings below in the environment.
proc setting { name } {
  if { ![info exists ::env($name)] || [string trim $::env($name)] eq "" } {
    error "synthesis setting $name is empty"
  }
  return [string trim $::env($name)]
}

set top         [setting SYNTH_TOP]
set netlist     [setting SYNTH_NETLIST]
set stages      [setting SYNTH_STAGES]
set report_dir  [setting SYNTH_REPORTS]
set_thread_count [setting SYNTH_THREADS]

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# The standard cells come first: the first library sets the units.
read_liberty -dont_use [setting SYNTH_DONT_USE] {*}[setting SYNTH_LIBS]
read_lef -tech [lindex [setting SYNTH_LEFS] 0]
read_lef {*}[lrange [setting SYNTH_LEFS] 1 end]

set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port
set_port_buffer sg13g2_buf_1

# ------------------------------------------------------------------------------
# Register policy
# ------------------------------------------------------------------------------

# Registers keep the names and polarity of the RTL, so that the sign-off
# register check and the equivalence checker can pair them one by one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_flatten_separator .

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# Optional: parameters of the top (QUEUE_DEPTH=8) and units kept apart, the
# latter only for counting cells by unit
set parameters {}
foreach assignment [expr { [info exists ::env(SYNTH_PARAMETERS)] ? $::env(SYNTH_PARAMETERS) : "" }] {
  lappend parameters -parameter $assignment
}
if { [info exists ::env(SYNTH_UNITS)] && [string trim $::env(SYNTH_UNITS)] ne "" } {
  set_keep_hierarchy -in_place {*}$::env(SYNTH_UNITS)
}

read_rtl -top $top -ignore_assertions {*}$parameters {*}[setting SYNTH_FILES]

# The constraints source the sign-off helper for port delays
read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

# ------------------------------------------------------------------------------
# Delay segments
# ------------------------------------------------------------------------------

# The read token's delay segments keep every cell and net as instantiated,
# with no buffer added, since their delay is their function.
foreach pattern { u_launch?u_delay.g_segment*.u_segment u_rpath?g_lane*.u_lane.u_*_delay } {
  set segments [get_cells -quiet $pattern]
  if { ![llength $segments] } {
    error "no delay segment matches $pattern"
  }
  set_dont_touch $segments
}

synthesize -stages $stages

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_netlist $netlist
write_register_record $report_dir/registers.tsv
report_results
report_cell_usage > $report_dir/cells.txt
report_cell_usage -flat > $report_dir/cells_flat.txt
