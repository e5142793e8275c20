# ==============================================================================
# eco2_paths.tcl : the paths that ECO 2 made or changed, one corner
# ==============================================================================

# Worst setup and hold slack of E0's pop (through the released AND gate that
# the ECO's ready and enable now drive), of the monitors' crossings (each
# lane's rck toggle into its synchroniser's first stage, under the crossing
# bound), of the synchronisers' settling (first stage to second), and of
# every path into and out of the ECO's spare flops. Inputs come from the
# environment:
#   ECO_PATH_LIBS    Liberty files of the corner
#   ECO_PATH_DB      database of the ECO layout
#   ECO_PATH_SDC     constraints of the mode
#   ECO_PATH_SPEF    parasitics of the corner
#   ECO_PATH_SPARES  the ECO's registers and their spares
#   ECO_PATH_REPORT  report file

proc path_setting { name } {
  if { ![info exists ::env($name)] || [string trim $::env($name)] eq "" } {
    error "setting $name is missing"
  }
  return $::env($name)
}

foreach lib [path_setting ECO_PATH_LIBS] {
  read_liberty $lib
}
read_db [path_setting ECO_PATH_DB]
read_sdc [path_setting ECO_PATH_SDC]
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc [path_setting ECO_PATH_SDC]
set_propagated_clock [all_clocks]
read_spef [path_setting ECO_PATH_SPEF]

# Spares by the logic's register name, one "register spare" a line, from the
# ECO stage's map
set handle [open [path_setting ECO_PATH_SPARES]]
set spare_of [dict create]
foreach line [split [read $handle] "\n"] {
  if { [llength $line] == 2 } {
    dict set spare_of [lindex $line 0] [lindex $line 1]
  }
}
close $handle
if { [dict size $spare_of] == 0 } {
  error "no ECO register in [path_setting ECO_PATH_SPARES]"
}
proc spares { pattern } {
  set cells {}
  dict for { register spare } $::spare_of {
    if { [string match $pattern $register] } {
      lappend cells [get_cells $spare]
    }
  }
  if { ![llength $cells] } {
    error "no ECO register matches $pattern"
  }
  return $cells
}

set out [open [path_setting ECO_PATH_REPORT] w]
puts $out [format "%-6s %-34s %10s  %s" check group worst worst_path]

proc report_group { check group args } {
  # One path per path group (clock); the worst of them stands for the group
  set paths [find_timing_paths -path_delay $check -sort_by_slack -group_path_count 1 {*}$args]
  if { ![llength $paths] } {
    error "no $check path for $group"
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  foreach other $paths {
    if { [get_property $other slack] < $slack } {
      set path $other
      set slack [get_property $other slack]
    }
  }
  puts $::out [format "%-6s %-34s %10.3f  %s -> %s" [expr { $check eq "max" ? "setup" : "hold" }] $group $slack \
                 [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set pop [get_pins _25315_/X]
set flops [get_cells [dict values $spare_of]]
foreach check { max min } {
  report_group $check e0_pop -through $pop
  if { $check eq "max" } {
    foreach lane { 0 1 2 } {
      report_group $check "monitor_crossing_rck$lane" -from [spares "rck_toggle\\\[$lane\\\]"] \
        -to [get_pins -of_objects [spares "toggle_stage1\\\[$lane\\\]"] -filter "direction == input"]
      report_group $check "monitor_settling_$lane" -from [spares "toggle_stage1\\\[$lane\\\]"] \
        -to [get_pins -of_objects [spares "toggle_core\\\[$lane\\\]"] -filter "direction == input"]
    }
  }
  report_group $check eco_flops_in -to [get_pins -of_objects $flops -filter "direction == input"]
  report_group $check eco_flops_out -from $flops
}
close $out
