# =============================================================================
# lp_miter.tcl : release 2.1 against release 2.2 miter of one module
# =============================================================================
#
# Run in Yosys as "tcl lp_miter.tcl TASK". Both copies are flattened, and
# every register that both copies hold becomes a compared output, so the
# state is compared as well as the ports. Clock gates keep the latch model
# of the kit cell, so a closed gate holds the registers behind it. SRAM
# macros are modelled at their read data, which changes only on a read and
# takes a free value that both copies share, and their writes and reads are
# compared as effects (see lp_macros.sv). A cut submodule is never
# elaborated: its inputs become compared outputs and its outputs become
# inputs that both copies share.

set task [lindex $argv 0]

# -----------------------------------------------------------------------------
# Tasks
# -----------------------------------------------------------------------------

# cut         modules left as black boxes, each proved by a task of its own
# parameters  parameter overrides of the top, both copies
# gate_free   input of the patched copy alone, left free
# gate_alias  input of the patched copy alone, driven by another input
# gold_alias  new input of a cut module, compared with a release 2.1 signal
# held        registers that the power patch holds where release 2.1 loads
#             every cycle. They are not compared, but their uses are,
#             through the qualified views of lp_views.sv
set top        ""
set cut        {}
set parameters {}
set gate_free  {}
set gate_alias {}
set gold_alias {}
set held       {}

switch $task {
  bqueue {
    set top mctl_axi_bqueue
  }
  launch {
    set top        mctl_launch
    set cut        {mctl_launch_exec mctl_launch_delay mctl_async_fifo mctl_clock_out mctl_sync}
    set gold_alias {u_exec.clock_gate_test clock_gate_test}
  }
  exec {
    set top mctl_launch_exec
  }
  regs {
    # Every register field is elaborated with its own mask
    set top mctl_regs
    set cut {mctl_regs_ahb mctl_sync}
  }
  codeword {
    # The stage clocks are gated in mctl_rpath and checked by the rpath task.
    # Here they run on the one clock of release 2.1.
    set top        mctl_rs_codeword
    set gate_alias {e1_clock clk_core e2_clock clk_core e3_clock clk_core}
  }
  rpath {
    set top        mctl_rpath
    set cut        {mctl_rpath_lane}
    set parameters {-G QUEUE_DEPTH=8}
    set held       {e0_word u_codeword_a.* u_codeword_b.* lres_entry lres_kind lres_class lres_region
                    lres_source lres_log_class lres_beat_mask lres_device lres_count dside_data
                    r_id r_data r_resp r_last u_return.read_stage1_last u_return.read_stage1_resp u_return.read_stage2_last
                    u_return.read_stage2_resp}
  }
  return {
    set top  mctl_rpath_return
    set held {read_stage1_last read_stage1_resp read_stage2_last read_stage2_resp}
  }
  sched_entry {
    # The patched copy's line report entry is a free input while lres_valid
    # is low (lres_entry_free.sed), so the task proves that the scheduler
    # never uses the entry without its valid. The write-buffer lines are
    # elaborated, because their cancel line is read only with its valid.
    set top        mctl_sched
    set cut        {mctl_sync}
    set parameters {-G QUEUE_DEPTH=8}
    set gate_free  {lres_entry_free}
  }
  sched {
    set top        mctl_sched
    set cut        {mctl_sched_wblines mctl_sync}
    set parameters {-G QUEUE_DEPTH=8}
    set gold_alias {u_wblines.clock_gate_test clock_gate_test}
  }
  wblines {
    set top mctl_sched_wblines
  }
  scrub {
    set top        mctl_scrub
    set cut        {mctl_scrub_walk mctl_scrub_log}
    set parameters {-G QUEUE_DEPTH=8}
    set gold_alias {u_log.clock_gate_test clock_gate_test}
  }
  log {
    set top mctl_scrub_log
  }
  walk {
    set top        mctl_scrub_walk
    set parameters {-G QUEUE_DEPTH=8}
  }
  wpath {
    set top  mctl_wpath
    set cut  {mctl_rs_encoder mctl_sync}
    set held {port_a_data_en dside_addr_delayed}
  }
  sram1p16 {
    set top mctl_sram_1p_256x16
  }
  sram1p48 {
    set top mctl_sram_1p_256x48
  }
  sram2p16 {
    set top mctl_sram_2p_256x16
  }
  sram2p32 {
    set top mctl_sram_2p_256x32
  }
  default {
    error "lp_miter.tcl: unknown task $task"
  }
}

# -----------------------------------------------------------------------------
# One copy
# -----------------------------------------------------------------------------

proc port_list {module} {
  yosys tee -q -o ports_$module.txt select -list $module/x:*
  set handle [open ports_$module.txt]
  set names {}
  foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line ne ""} {
      lappend names [string range $line [expr {[string length $module] + 1}] end]
    }
  }
  close $handle
  return [lsort $names]
}

proc build_copy {side} {
  global top cut parameters

  # The lane's checks use $stable, which the front end does not read, and
  # every RTL check is removed below anyway
  set sources [list $side/mctl_pkg.sv]
  foreach file [lsort [glob $side/mctl*.sv]] {
    if {$file eq "$side/mctl_rpath_lane.sv"} {
      set handle [open $file]
      set text [read $handle]
      close $handle
      set removed [regsub -all {assert property \(.*?\)\s*else \$error\([^;]*\);} $text {} text]
      if {$removed != 3} {
        error "lp_miter.tcl: $removed checks removed from $file, not 3"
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
  lappend sources sg13g2_slgcp_1.sv lp_macros.sv lp_views.sv
  if {$side eq "gate"} {
    lappend sources lp_gate_props.sv
  }
  set blackboxes {}
  foreach module $cut {
    lappend blackboxes --blackboxed-module $module
  }

  yosys read_slang {*}$parameters {*}$blackboxes --top $top {*}$sources
  yosys hierarchy -top $top

  # Only the invariants of lp_gate_props.sv stay
  yosys chformal -remove $top/* $top/a:src=lp_gate_props.sv* %d
  yosys proc
  yosys memory
  yosys flatten

  # Cut modules and the macros' read values become ports
  yosys expose -evert =A:blackbox %C $top/* %i

  set ports [port_list $top]

  # Registers and views are compared, and both copies start from zero
  yosys expose -dff $top
  yosys expose $top/w:*.view_*
  yosys setundef -zero -init $top

  yosys rename $top $side
  yosys design -stash $side
  return $ports
}

set gold_ports [build_copy gold]
set gate_ports [build_copy gate]

yosys design -copy-from gold -as gold gold
yosys design -copy-from gate -as gate gate

# -----------------------------------------------------------------------------
# Ports of one copy alone
# -----------------------------------------------------------------------------

# The test enable is scan_en, and scan shift is not compared: in shift the
# scan multiplexers of the netlist take every flop, and the RTL has none
foreach side {gold gate} {
  if {[lsearch -exact [set ${side}_ports] clock_gate_test] >= 0} {
    yosys cd $side
    yosys delete -port w:clock_gate_test
    yosys connect -nounset -set clock_gate_test 1'b0
    yosys cd ..
  }
}

# connect must not unset, or it cuts the net that the port drives
yosys cd gate
foreach name $gate_free {
  yosys delete -port "w:$name"
}
foreach {name source} $gate_alias {
  if {[lsearch -exact $gate_ports $source] < 0} {
    yosys add -input $source 1
    lappend gate_ports $source
  }
  yosys delete -port "w:$name"
  yosys connect -nounset -set $name $source
}
yosys setundef -undriven -anyseq
yosys cd ..

yosys cd gold
foreach {name source} $gold_alias {
  yosys add -output $name 1
  yosys connect -nounset -set $name $source
  lappend gold_ports $name
}
yosys cd ..

# Held registers and their raw outputs leave the comparison
foreach side {gold gate} {
  foreach pattern $held {
    yosys delete -port "$side/o:$pattern"
  }
}

# A register of one copy alone has nothing to match, nor has a macro read
# value that one copy never reads, which stays free
set gold_all [port_list gold]
set gate_all [port_list gate]
foreach {side own other ports} [list gold $gold_all $gate_all $gold_ports gate $gate_all $gold_all $gate_ports] {
  foreach name $own {
    if {[lsearch -exact $other $name] >= 0 || $name eq "clock_gate_test"} {
      continue
    }
    if {[string match *.u_read_value.value $name]} {
      yosys log "lp_miter.tcl: read value $name only in the $side copy, left free"
      yosys cd $side
      yosys delete -port "w:$name"
      yosys setundef -undriven -anyseq
      yosys cd ..
      continue
    }
    if {[lsearch -exact $ports $name] >= 0 && [lsearch -exact $gate_free $name] < 0
        && [lsearch -exact $gate_alias $name] < 0} {
      error "lp_miter.tcl: port $name of the $side copy has no match"
    }
    yosys log "lp_miter.tcl: register $name only in the $side copy, not compared"
    yosys delete -port "$side/w:$name"
  }
}

# -----------------------------------------------------------------------------
# Miter
# -----------------------------------------------------------------------------

# The cmp_ outputs name the mismatch in a counterexample
yosys miter -equiv -flatten -make_assert -make_outcmp -make_outputs gold gate miter
yosys hierarchy -top miter
