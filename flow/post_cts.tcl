# ==============================================================================
# post_cts.tcl : clk_mem groups balanced, constraints read again, repair
# ==============================================================================

# Port delays count from the mean clock arrival at the registers, which the
# constraints can give only once the tree exists. The stock step has unset
# SDC_FILE by now, so the path comes under a name of the project's own.
set ::clock_tree_built 1
source $::env(MCTL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# clk_mem leaf groups
# ------------------------------------------------------------------------------

# The tree is built below each group's own net, so the groups differ by the
# depth of their subtrees. The earlier groups get buffers right behind their
# trunk buffer until every group's mean arrival is within half a buffer's
# delay of the latest group's as built.
proc ::clock_group_arrivals {} {
  set groups {command lane0 lane1 lane2}
  set pins [all_registers -clock [get_clocks clk_mem] -clock_pins]
  foreach lane {0 1 2} {
    lappend pins {*}[get_pins u_launch.u_lane${lane}_clock_out.u_clock_mux/S]
  }
  set sums {}
  foreach pin $pins {
    set owner [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getGroup]
    set group launcher
    if { $owner ne "NULL" && [$owner getName] in $groups } {
      set group [$owner getName]
    }
    dict lappend sums $group [get_property $pin arrival_max_rise]
  }
  set means {}
  dict for { group values } $sums {
    dict set means $group [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
  }
  return $means
}

set means  [::clock_group_arrivals]
set target [tcl::mathfunc::max {*}[dict values $means]]
set micron [[ord::get_db_block] getDbUnitsPerMicron]
set rounds 0
while { 1 } {
  puts "Clock groups: [join [lmap { group mean } $means { format {%s %.3f} $group $mean }] {, }] ns"
  set early {}
  dict for { group mean } $means {
    if { $target - $mean > 0.05 } {
      lappend early $group
    }
  }
  if { [llength $early] == 0 } {
    break
  }
  if { [incr rounds] > 24 } {
    utl::error FLW 971 "clk_mem groups are still apart after 24 rounds: $early."
  }
  foreach group $early {
    lassign [[[ord::get_db_block] findInst clkbuf_mem_$group] getLocation] x y
    insert_buffer -net clk_mem_$group -buffer_cell sg13g2_buf_2 \
      -buffer_name clkbuf_mem_${group}_delay -net_name clk_mem_${group}_delay \
      -location [list [expr { $x / double($micron) }] [expr { $y / double($micron) }]]
  }
  estimate_parasitics -placement
  set means [::clock_group_arrivals]
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

repair_timing_helper
detailed_placement
check_placement -verbose
