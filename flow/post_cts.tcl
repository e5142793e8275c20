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

# The gated trees, held while the stock step built the trees above them,
# are free again for repair
if { [llength $::gated_clock_nets] } {
  lassign [::gated_tree_parts $::gated_clock_nets] nets cells
  unset_dont_touch [get_nets $nets]
  unset_dont_touch [get_cells $cells]
}

# ------------------------------------------------------------------------------
# Clock fanout
# ------------------------------------------------------------------------------

# To reach the clock gates early enough, the tree builder hangs them on a
# clock's root net beside its first buffers, up to 11 loads where the kit
# allows 8. The excess moves under buffers of its own, clock gates first,
# which delays them by one buffer.
set micron     [[ord::get_db_block] getDbUnitsPerMicron]
set max_fanout 8
set nets {}
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] eq "CLOCK" } {
    lappend nets $net
  }
}
foreach clock {clk_core clk_mem rck0 rck1 rck2 hclk} {
  lappend nets [[[ord::get_db_block] findBTerm $clock] getNet]
}
set split 0
foreach net [lsort -unique $nets] {
  while { 1 } {
    set gates  {}
    set others {}
    foreach pin [$net getITerms] {
      if { ![$pin isInputSignal] } {
        continue
      }
      if { [[$pin getInst] findITerm GCLK] ne "NULL" } {
        lappend gates $pin
      } else {
        lappend others $pin
      }
    }
    set loads [concat $gates $others]
    if { [llength $loads] <= $max_fanout } {
      break
    }
    set moved [lrange $loads 0 [expr { min($max_fanout, [llength $loads] - $max_fanout + 1) - 1 }]]
    set x 0.0
    set y 0.0
    foreach pin $moved {
      lassign [[$pin getInst] getLocation] pin_x pin_y
      set x [expr { $x + $pin_x / double($micron) / [llength $moved] }]
      set y [expr { $y + $pin_y / double($micron) / [llength $moved] }]
    }
    insert_buffer -buffer_cell sg13g2_buf_4 -location [list $x $y] \
      -buffer_name clkbuf_fanout -net_name clknet_fanout \
      -load_pins [lmap pin $moved { get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName] }]
    incr split
  }
}
puts "Clock fanout: $split buffers added for loads over $max_fanout"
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
# Macro clocks
# ------------------------------------------------------------------------------

# The 160 MHz grade clocks each macro ahead of its DOUT registers and
# buffers the register read mux's long wires
if { [info exists ::env(MCTL_GRADE)] } {
  source [file join [file dirname [info script]] macro_clocks.tcl]
  source [file join [file dirname [info script]] read_mux.tcl]
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

repair_timing_helper
detailed_placement
check_placement -verbose
