# ==============================================================================
# timing_classes.tcl : worst slack by path class, one mode at one corner
# ==============================================================================

# Every endpoint's worst setup and hold path is put in one class, and the
# report gives each class's worst slack, its count of failing endpoints and
# its worst path. Inputs come from the environment:
#   CLASS_LIBS   Liberty files of the corner
#   CLASS_DB     database, or CLASS_LEFS and CLASS_DEF, or CLASS_NETLIST
#                and CLASS_TOP
#   CLASS_SDC    constraints of the mode
#   CLASS_SPEF   parasitics; without it, placement estimates (a netlist
#                without placement is timed with no wire)
#   CLASS_TREE   1 where the clock tree is built
#   CLASS_REPORT report file

proc class_setting { name } {
  if { ![info exists ::env($name)] || [string trim $::env($name)] eq "" } {
    error "setting $name is missing"
  }
  return $::env($name)
}

foreach lib [class_setting CLASS_LIBS] {
  read_liberty $lib
}
if { [info exists ::env(CLASS_NETLIST)] } {
  read_verilog [class_setting CLASS_NETLIST]
  link_design [class_setting CLASS_TOP]
} elseif { [info exists ::env(CLASS_DB)] } {
  read_db [class_setting CLASS_DB]
} else {
  foreach lef [class_setting CLASS_LEFS] {
    read_lef $lef
  }
  read_def [class_setting CLASS_DEF]
}
read_sdc [class_setting CLASS_SDC]
if { [class_setting CLASS_TREE] } {
  set_propagated_clock [all_clocks]
  set ::clock_tree_built 1
  read_sdc [class_setting CLASS_SDC]
  set_propagated_clock [all_clocks]
}
if { [info exists ::env(CLASS_SPEF)] } {
  read_spef [class_setting CLASS_SPEF]
} elseif { ![info exists ::env(CLASS_NETLIST)] } {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------------------

set macro_cells [get_cells -quiet -filter "is_memory == 1" *]
if { ![llength $macro_cells] } {
  set macro_cells [get_cells -quiet {u_*.u_*ram* u_*.*sram*}]
}
set macro_names [lmap cell $macro_cells { get_full_name $cell }]

proc pin_owner { pin } {
  if { [$pin is_top_level_port] } {
    return ""
  }
  return [get_full_name [get_cells -of_objects $pin]]
}

proc path_class { path } {
  set start      [get_property $path startpoint]
  set end        [get_property $path endpoint]
  set start_name [get_full_name $start]
  set end_name   [get_full_name $end]
  set end_pin    [lindex [split $end_name /] end]
  set start_clock [get_property $path startpoint_clock]
  set end_clock   [get_property $path endpoint_clock]
  set start_clock [expr { $start_clock eq "" ? "" : [get_name $start_clock] }]
  set end_clock   [expr { $end_clock eq "" ? "" : [get_name $end_clock] }]

  if { $end_pin in {RESET_B SET_B} } {
    return recovery_removal
  }
  if { ![$end is_top_level_port] } {
    set end_cell [get_cells -of_objects $end]
    if { [string match *lgcp* [get_property [get_lib_cells -of_objects $end_cell] name]] } {
      return clock_gates
    }
  }
  if { [pin_owner $start] in $::macro_names } {
    return sram_read
  }
  if { [pin_owner $end] in $::macro_names } {
    return sram_input
  }
  if { [string match u_regs.ack_rdata* $end_name] } {
    return ack_rdata
  }
  if { ![$end is_top_level_port]
       && ($start_clock ne $end_clock || [$start is_top_level_port] && [string match {rst_*} $start_name]) } {
    return crossings
  }
  if { [string match axi_* $start_name] || [string match axi_* $end_name] } {
    return axi_ports
  }
  if { $end_clock eq "clk_core" } {
    return clk_core_other
  }
  if { [$start is_top_level_port] || [$end is_top_level_port] } {
    return "[expr { $start_clock ne $end_clock ? $start_clock : $end_clock }]_ports"
  }
  return "${end_clock}_other"
}

set out [open [class_setting CLASS_REPORT] w]
puts $out [format "%-6s %-18s %10s %8s %8s  %s" check class worst failing paths worst_path]
foreach delay { max min } {
  set check [expr { $delay eq "max" ? "setup" : "hold" }]
  set paths [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
               -sort_by_slack]
  set worst  [dict create]
  set count  [dict create]
  set fails  [dict create]
  set which  [dict create]
  set ends   [dict create]
  foreach path $paths {
    set class [path_class $path]
    set slack [get_property $path slack]
    dict incr count $class
    if { $slack < 0 } {
      dict incr fails $class
    }
    if { ![dict exists $worst $class] || $slack < [dict get $worst $class] } {
      dict set worst $class $slack
      dict set which $class "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
      dict set ends $class [list [get_property $path startpoint] [get_property $path endpoint]]
    }
  }
  foreach class [lsort [dict keys $worst]] {
    set failing [expr { [dict exists $fails $class] ? [dict get $fails $class] : 0 }]
    puts $out [format "%-6s %-18s %10.3f %8d %8d  %s" $check $class [dict get $worst $class] \
                 $failing [dict get $count $class] [dict get $which $class]]
  }
  dict set worst_paths $delay $ends
}
close $out

# Each class's worst path in full
foreach delay { max min } {
  dict for { class objects } [dict get $worst_paths $delay] {
    lassign $objects from to
    set handle [open [class_setting CLASS_REPORT] a]
    puts $handle "\n# $class ([expr { $delay eq "max" ? "setup" : "hold" }])"
    close $handle
    sta::redirect_file_append_begin [class_setting CLASS_REPORT]
    report_checks -path_delay $delay -from $from -to $to -format full_clock_expanded \
      -fields {fanout cap slew} -digits 3
    sta::redirect_file_end
  }
}

# ------------------------------------------------------------------------------
# Synchronisers into clk_core
# ------------------------------------------------------------------------------

# The setup slack from a synchroniser's first stage to its second is the
# time that a metastable first stage has to settle
set settling [dict create]
foreach cell [get_cells -quiet -hierarchical *sync_stage1*] {
  set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
  if { ![llength $clock_pin] || "clk_core" ni [lmap clock [get_property $clock_pin clocks] { get_name $clock }] } {
    continue
  }
  set name [get_full_name $cell]
  regsub {\.sync_stage1.*$} $name {} synchroniser
  set second [get_cells -quiet [string map {sync_stage1 sync_stage2} $name]]
  if { ![llength $second] } {
    continue
  }
  set paths [find_timing_paths -path_delay max -from $cell -to $second]
  if { ![llength $paths] } {
    continue
  }
  set slack [get_property [lindex $paths 0] slack]
  if { ![dict exists $settling $synchroniser] || $slack < [dict get $settling $synchroniser] } {
    dict set settling $synchroniser $slack
  }
}
set handle [open [class_setting CLASS_REPORT] a]
puts $handle "\n# Synchronisers into clk_core, setup slack from the first stage to the second"
dict for { synchroniser slack } $settling {
  puts $handle [format "settle %-60s %8.3f" $synchroniser $slack]
}
close $handle
