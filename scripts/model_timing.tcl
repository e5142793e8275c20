# ==============================================================================
# model_timing.tcl : port slack of mctl or its model
# ==============================================================================

proc model_setting { name } {
  if { ![info exists ::env($name)] || [string trim $::env($name)] eq "" } {
    error "setting $name is missing"
  }
  return $::env($name)
}

proc model_file { path } {
  if { ![file readable $path] } {
    error "file $path is missing"
  }
  return $path
}

set side [model_setting MODEL_SIDE]

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

foreach lef [model_setting MODEL_LEFS] {
  read_lef [model_file $lef]
}
foreach lib [model_setting MODEL_LIBS] {
  read_liberty [model_file $lib]
}

if { $side eq "model" } {
  read_liberty [model_file [model_setting MODEL_LIBERTY]]
  read_verilog [model_file [model_setting MODEL_NETLIST]]
  link_design [model_setting MODEL_TOP]
} elseif { $side eq "block" } {
  read_def [model_file [model_setting MODEL_DEF]]
  read_spef [model_file [model_setting MODEL_SPEF]]
} else {
  error "side $side is neither model nor block"
}

read_sdc [model_file [model_setting MODEL_BUDGETS]]

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# As in the layout checks, a few unannotated drivers are tolerated (SRAM
# outputs), never a larger share
if { $side eq "block" } {
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  if { ![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] } {
    error "parasitic annotation report not understood"
  }
  set driven [llength [get_nets *]]

  # Outputs left open, such as those of spare cells, drive no wire
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pin [$inst getITerms] {
      if { [$pin isOutputSignal] && [$pin getNet] eq "NULL" } {
        incr open
      }
    }
  }
  set unannotated [expr { $unannotated - $open }]
  if { $unannotated > 0.01 * $driven } {
    error "$unannotated of $driven nets have no parasitics"
  }
  puts "Model check: $unannotated of $driven nets unannotated"
}

# ------------------------------------------------------------------------------
# Port slack
# ------------------------------------------------------------------------------

# Worst slack of the paths that start or end at a port, or - where none does
proc port_slack { port check } {
  if { [get_property $port direction] eq "input" } {
    set paths [find_timing_paths -from $port -path_delay $check -group_path_count 1 -endpoint_path_count 1]
  } else {
    set paths [find_timing_paths -to $port -path_delay $check -group_path_count 1 -endpoint_path_count 1]
  }
  set worst -
  foreach path $paths {
    set slack [get_property $path slack]
    if { $worst eq "-" || $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

set ports {}
foreach port [get_ports *] {
  dict set ports [get_full_name $port] $port
}
set names [lsort -dictionary [dict keys $ports]]

# A model cannot know the clock path that its output arcs share with the
# forwarded clocks, so common path pessimism is kept on both sides.
sta::set_crpr_enabled 0
set slack {}
foreach name $names {
  foreach check { max min } {
    dict set slack $name $check [port_slack [dict get $ports $name] $check]
  }
}

# What the block gains on its outputs once the common path is removed
sta::set_crpr_enabled 1
foreach name $names {
  set port [dict get $ports $name]
  foreach check { max min } {
    set credit -
    if { $side eq "block" && [get_property $port direction] eq "output" } {
      set credit [port_slack $port $check]
    }
    dict set slack $name crpr_$check $credit
  }
}

# One line a port: port, direction, setup, hold, and the same with the common
# path removed. The last line marks a complete run.
set table [open [model_setting MODEL_TABLE] w]
foreach name $names {
  set values [lmap key { max min crpr_max crpr_min } { dict get $slack $name $key }]
  puts $table [join [list $name [get_property [dict get $ports $name] direction] {*}$values] "\t"]
}
puts $table "END"
close $table

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

sta::set_crpr_enabled 0
sta::redirect_file_begin [model_setting MODEL_REPORT]
foreach check { max min } {
  report_checks -from [all_inputs] -path_delay $check -group_path_count 1 -format full_clock_expanded -digits 3
  report_checks -to [all_outputs] -path_delay $check -group_path_count 1 -format full_clock_expanded -digits 3
}
sta::redirect_file_end
