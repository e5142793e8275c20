# =============================================================================
# eco2_miter.tcl : release 2.0 against ECO 2 miter of one module
# =============================================================================
#
# Run in Yosys as "tcl eco2_miter.tcl TASK". Both copies of the module are
# flattened and every register and clock-gate latch becomes an output, so that
# "miter -equiv" compares the state as well as the ports. A cut submodule is
# never elaborated: its inputs become compared outputs and its outputs become
# inputs that both copies share. Every cut module is either left unchanged by
# the patch, which the make rule checks, or proved by a task of its own under
# the ties that its parent task checks.

set task [lindex $argv 0]

# -----------------------------------------------------------------------------
# Tasks
# -----------------------------------------------------------------------------

# gate_tie    patched-only input, or output of a cut module, held at the value
#             that another task proves for it
# gate_free   patched-only input, or output of a cut module, left free
# gold_const  patched-only output, or input of a cut module, compared with the
#             value that release 2.0 implies
# gold_alias  patched-only output compared with a release 2.0 signal
# gate_skip   ECO 2 registers, and outputs that are read only while a flag is
#             set, not compared
set top        ""
set cut        {}
set gate_tie   {}
set gate_free  {}
set gold_const {}
set gold_alias {}
set gate_skip  {}
set gold_parameters {}
set gate_parameters {}

switch $task {
  codeword {
    # force_de is lane_dead_any, which the rpath task holds at 0
    set top      mctl_rs_codeword
    set gate_tie {force_de 1'b0}
  }
  fifo {
    # The capture FIFO without its read guard: every pop comes with a beat
    # in every lane while no flag is set, which the rpath task asserts and
    # eco2_gate_props.sv assumes here
    set top             mctl_async_fifo
    set gold_parameters {-G WIDTH=32 -G DEPTH_LOG2=3}
    set gate_parameters {-G WIDTH=32 -G DEPTH_LOG2=3 -G READ_GUARD=0}
  }
  lane {
    # lane_dead serves the lane's own checks alone, which the miter removes;
    # the rpath task holds it at 0
    set top      mctl_rpath_lane
    set cut      {mctl_async_fifo mctl_delay_segment mctl_sync}
    set gate_tie {lane_dead 1'b0}
  }
  return {
    # bypass_cut is lane_dead_any, which the rpath task holds at 0
    set top       mctl_rpath_return
    set gate_tie  {bypass_cut 1'b0}
    set gate_skip {line_stopped_next}
  }
  rpath {
    set top        mctl_rpath
    set cut        {mctl_rpath_lane mctl_rs_codeword mctl_rpath_return}
    set gate_free  {lane_watch_armed u_return.line_stopped u_return.line_stopped_next}
    set gold_const {lane_dead 3 0 lane_dead_any 1 0 lane_dead_set 1 0
                    u_codeword_a.force_de 1 0 u_codeword_b.force_de 1 0
                    u_return.bypass_cut 1 0 g_lane[0].u_lane.lane_dead 1 0
                    g_lane[1].u_lane.lane_dead 1 0 g_lane[2].u_lane.lane_dead 1 0}
    set gold_alias {lres_scrub_valid lres_valid}
    set gate_skip  {u_watch.* lres_lost lost_logged lane_dead_decoder lane_dead_return lane_dead_line}
  }
  regs {
    # The flags come from u_rpath, whose outputs the top task ties
    set top        mctl_regs
    set cut        {mctl_regs_ahb}
    set gate_tie   {lane_dead 3'b000 lane_dead_set 1'b0}
    set gold_alias {lane_watch_armed cal_done}
  }
  walk {
    set top       mctl_scrub_walk
    set gate_tie  {lane_dead_any 1'b0}
    set gate_skip {lane_dead_seen}
  }
  scrub {
    set top        mctl_scrub
    set cut        {mctl_scrub_walk mctl_scrub_log}
    set gate_tie   {lane_dead_any 1'b0}
    set gold_const {u_walk.lane_dead_any 1 0}
  }
  top {
    # The ties are what the rpath task proves of u_rpath's new outputs
    set top        mctl
    set cut        {mctl_reset_sync mctl_axi mctl_sched mctl_wpath mctl_launch
                    mctl_rpath mctl_scrub mctl_regs}
    set gate_tie   {u_rpath.lane_dead 3'b000 u_rpath.lane_dead_any 1'b0
                    u_rpath.lane_dead_set 1'b0 u_rpath.lres_scrub_valid u_rpath.lres_valid}
    set gate_free  {u_regs.lane_watch_armed u_rpath.lane_watch_armed}
    set gold_const {u_regs.lane_dead 3 0 u_regs.lane_dead_set 1 0 u_scrub.lane_dead_any 1 0}
  }
  default {
    error "eco2_miter.tcl: unknown task $task"
  }
}

# -----------------------------------------------------------------------------
# One copy
# -----------------------------------------------------------------------------

proc build_copy {side} {
  global top cut gold_parameters gate_parameters

  # The lane's checks use $stable, which the front end does not read; the
  # miter removes the RTL's checks anyway, so they are left out of its text
  set sources [list $side/mctl_pkg.sv]
  foreach file [lsort [glob $side/mctl*.sv]] {
    if {$file eq "$side/mctl_rpath_lane.sv"} {
      set handle [open $file]
      set text [read $handle]
      close $handle
      set removed [regsub -all {assert property \(.*?\)\s*else \$error\([^;]*\);} $text {} text]
      if {$removed != 3} {
        error "eco2_miter.tcl: $removed checks removed from $file, not 3"
      }
      set file $side/lane_without_checks.sv
      set handle [open $file w]
      puts $handle $text
      close $handle
      lappend sources $file
    } elseif {$file ne "$side/mctl_pkg.sv" && $file ne "$side/lane_without_checks.sv"} {
      lappend sources $file
    }
  }
  lappend sources sg13g2_slgcp_1.sv eco2_macros.sv
  if {$side eq "gate"} {
    lappend sources eco2_gate_props.sv
  }
  set blackboxes {}
  foreach module $cut {
    lappend blackboxes --blackboxed-module $module
  }

  set parameters [expr {$side eq "gate" ? $gate_parameters : $gold_parameters}]
  if {![llength $parameters]} {
    set parameters {-G QUEUE_DEPTH=8}
  }
  yosys read_slang {*}$parameters {*}$blackboxes --top $top {*}$sources
  yosys hierarchy -top $top

  # The RTL's own checks presume the rest of the block, so only the
  # assumptions of eco2_gate_props.sv stay
  yosys chformal -remove $top/* $top/a:src=eco2_gate_props.sv* %d
  yosys proc
  yosys memory
  yosys flatten

  # Cut modules and SRAM macros
  yosys expose -evert =A:blackbox %C $top/* %i

  # Registers start at zero in both copies; the induction step starts from
  # any pair of equal states
  yosys expose -dff $top
  yosys setundef -zero -init $top

  yosys rename $top $side
  yosys design -stash $side
}

build_copy gold
build_copy gate

yosys design -copy-from gold -as gold gold
yosys design -copy-from gate -as gate gate

# -----------------------------------------------------------------------------
# Ports of the patched copy alone
# -----------------------------------------------------------------------------

# connect must not unset, or it cuts the net that the port drives
yosys cd gate
foreach {name value} $gate_tie {
  yosys delete -port "w:$name"
  yosys connect -nounset -set $name $value
}
foreach name [concat $gate_free $gate_skip] {
  yosys delete -port "w:$name"
}
yosys setundef -undriven -anyseq
yosys cd ..

yosys cd gold
foreach {name width value} $gold_const {
  yosys add -output $name $width
  yosys connect -nounset -set $name "$width'd$value"
}
foreach {name source} $gold_alias {
  yosys add -output $name 1
  yosys connect -nounset -set $name $source
}
yosys cd ..

# -----------------------------------------------------------------------------
# Miter
# -----------------------------------------------------------------------------

# The cmp_ outputs name the mismatch in a counterexample (eco2_trace_diff.py)
yosys miter -equiv -flatten -make_assert -make_outcmp -make_outputs gold gate miter
yosys hierarchy -top miter
