# ==============================================================================
# token_delay.tcl : read token delay lines and margin on the layout
# ==============================================================================

source [file join [file dirname [info script]] load_layout.tcl]

# rck period, the clocks' setup uncertainty taken as jitter, and the
# specification's least margin of the chosen token, in ns
set period       10.0
set jitter       0.3
set margin_limit 2.0

# Setup of the line sampler at a 0.1 ns slew, from the kit's Liberty
set sampler_setup [dict get {slow 0.10 fast 0.05} $check_corner]

set master_prefix u_launch.u_delay
set lane_prefix   u_rpath.g_lane\[%d\].u_lane
set master_segments [lmap index {0 1 2 3} { format "%s.g_segment\[%d\].u_segment" $master_prefix $index }]

# The sign-off constraints cut the lane segments' stage chains from the
# crossing bound. This check times the chains, so their first stages are
# enabled again.
set first_stages [get_cells -quiet {u_rpath.g_lane*.u_lane.u_*_delay.u_stage[1].u_cell}]
if { [llength $first_stages] != 6 } {
  error "[llength $first_stages] first stages of the lane delay segments, not 6"
}
unset_disable_timing -from A -to X $first_stages

set edges [check_edge_times]

# ------------------------------------------------------------------------------
# Pins of the lines
# ------------------------------------------------------------------------------

# Data and clock pins of a synchroniser's first stage
proc sampler_pins { prefix } {
  set cells [get_cells -quiet $prefix.sync_stage1*]
  if { [llength $cells] != 1 } {
    error "$prefix has [llength $cells] first stages"
  }
  set data  {}
  set clock {}
  foreach pin [get_pins -of_objects $cells] {
    switch -- [get_property $pin lib_pin_name] {
      D   { set data $pin }
      CLK { set clock $pin }
    }
  }
  if { $data eq "" || $clock eq "" } {
    error "[get_full_name $cells] has no D or CLK pin"
  }
  return [list $data $clock]
}

# Select pins of each tree level of a segment, 16, 4 and 1 cells
proc select_pins { segment } {
  set levels {}
  foreach level {0 1 2} count {16 4 1} {
    set cells [get_cells -quiet "$segment.u_level\[$level\].u_mux\[*\].u_cell"]
    if { [llength $cells] != $count } {
      error "$segment level $level has [llength $cells] muxes, not $count"
    }
    set low  [get_pins -of_objects $cells -filter "lib_pin_name == S0"]
    set high [get_pins -of_objects $cells -filter "lib_pin_name == S1"]
    lappend levels [list $low $high]
  }
  set stages [get_cells -quiet "$segment.u_stage\[*\].u_cell"]
  if { [llength $stages] != 63 } {
    error "$segment has [llength $stages] stages, not 63"
  }
  return $levels
}

# Input and output of a segment: the first stage's A pin and the root mux's X
proc segment_ends { segment } {
  set ends {}
  foreach name [list "$segment.u_stage\[1\].u_cell/A" "$segment.u_level\[2\].u_mux\[0\].u_cell/X"] {
    set found [get_pins -quiet $name]
    if { [llength $found] != 1 } {
      error "pin $name matches [llength $found] pins"
    }
    lappend ends $found
  }
  return $ends
}

proc set_select { levels select } {
  foreach level {0 1 2} pins $levels {
    lassign $pins low high
    set_case_analysis [expr { ($select >> (2 * $level)) & 1 }] $low
    set_case_analysis [expr { ($select >> (2 * $level + 1)) & 1 }] $high
  }
}

# Rising arrival at a pin, the mean of early and late, from the one edge of
# the given clock that launches it
proc rise_arrival { pin clock edges } {
  set found {}
  foreach item [check_arrivals $pin $edges] {
    lassign $item source edge transition early late
    if { $source eq $clock && $transition eq "rise" } {
      lappend found [expr { ($early + $late) / 2.0 }]
    }
  }
  if { [llength $found] != 1 } {
    error "[get_full_name $pin] has [llength $found] rising arrivals from $clock"
  }
  return [lindex $found 0]
}

set segments {}
foreach segment $master_segments {
  dict set segments $segment [select_pins $segment]
}
for { set lane 0 } { $lane < 3 } { incr lane } {
  set prefix [format $lane_prefix $lane]
  foreach copy { rise fall } {
    dict set segments $prefix.u_${copy}_delay [select_pins $prefix.u_${copy}_delay]
  }
}

lassign [sampler_pins $master_prefix.u_line_sync] line_data line_clock

# ------------------------------------------------------------------------------
# Delay code and lane select
# ------------------------------------------------------------------------------

# Line delay to the sampler at a code n = 4 s + k, whose first k segments take
# select s + 1 and the others s
proc line_arrival { code } {
  global segments master_segments line_data edges
  set select [expr { $code >> 2 }]
  foreach segment $master_segments index {0 1 2 3} {
    set_select [dict get $segments $segment] [expr { $select + ($index < ($code & 3) ? 1 : 0) }]
  }
  return [rise_arrival $line_data clk_mem $edges]
}

set line_clock_arrival [rise_arrival $line_clock clk_mem $edges]

proc line_long { code } {
  global sampler_setup period line_clock_arrival
  return [expr { [line_arrival $code] + $sampler_setup > $period + $line_clock_arrival }]
}

# The launcher's search: steps of 32 codes up to the first long code, with
# code 251 as the last, then a binary search
if { [line_long 0] } {
  error "the master line is long at code 0"
}
set short_code 0
set long_code  -1
set code       32
while { $long_code < 0 } {
  if { [line_long $code] } {
    set long_code $code
  } elseif { $code == 251 } {
    error "the master line is short at every code up to 251"
  } else {
    set short_code $code
    set code [expr { min($code + 32, 251) }]
  }
}
while { $long_code - $short_code > 1 } {
  set code [expr { $short_code + (($long_code - $short_code) >> 1) }]
  if { [line_long $code] } {
    set long_code $code
  } else {
    set short_code $code
  }
}
set code_found  $long_code
set lane_select [expr { min(($code_found + 6) >> 2, 63) }]

# Quarter of the line from the first segment's input to the sampler
set line_input [lindex [segment_ends [lindex $master_segments 0]] 0]
set quarter [expr { ([line_arrival $code_found] - [rise_arrival $line_input clk_mem $edges]) / 4.0 }]

check_row line "code"    $code_found  -
check_row line "select"  $lane_select -
check_row line "quarter" $quarter     -
puts [format "Check: delay code %d, lane select %d, line %.3f ns to the sampler, its clock %.3f ns" \
        $code_found $lane_select [line_arrival $code_found] $line_clock_arrival]

# ------------------------------------------------------------------------------
# Lanes
# ------------------------------------------------------------------------------

dict for { segment levels } $segments {
  if { [lsearch -exact $master_segments $segment] < 0 } {
    set_select $levels $lane_select
  }
}

set report {}
lappend report "Read token delay lines at the $check_corner corner"
lappend report ""
lappend report [format "Delay code %d, lane select %d" $code_found $lane_select]
lappend report ""
lappend report [format "  %-6s %8s %8s %8s %8s %8s %8s" lane D1 D2 tok_fall skew margin loss]

for { set lane 0 } { $lane < 3 } { incr lane } {
  set prefix [format $lane_prefix $lane]
  set rck rck$lane
  lassign [sampler_pins $prefix.u_rise_sync]         rise_data         rise_clock
  lassign [sampler_pins $prefix.u_fall_sync]         fall_data         fall_clock
  lassign [sampler_pins $prefix.u_rise_delayed_sync] rise_delayed_data rise_delayed_clock
  lassign [sampler_pins $prefix.u_fall_delayed_sync] fall_delayed_data fall_delayed_clock

  # Arrivals count from the launching edge, so tok_fall's half period drops out
  set rise         [rise_arrival $rise_data clk_mem $edges]
  set fall_offset  [expr { [rise_arrival $fall_data clk_mem $edges] - $rise }]
  set delay_rise   [expr { [rise_arrival $rise_delayed_data clk_mem $edges] - $rise }]
  set delay_fall   [expr { [rise_arrival $fall_delayed_data clk_mem $edges] - $rise }]

  set clocks [lmap pin [list $rise_clock $fall_clock $rise_delayed_clock $fall_delayed_clock] {
    rise_arrival $pin $rck $edges
  }]
  set skew [expr { [tcl::mathfunc::max {*}$clocks] - [tcl::mathfunc::min {*}$clocks] }]

  # Margins of both tokens at the two vote boundaries (specification 13.6)
  set half [expr { $period / 2.0 }]
  set margin [expr { min(min($delay_rise, $half - $delay_rise + $fall_offset),
                         min($half - $delay_fall, $delay_fall - $fall_offset)) - $skew }]
  set loss [expr { $period / 4.0 - ($margin - $jitter) }]

  foreach copy { rise fall } {
    lassign [segment_ends $prefix.u_${copy}_delay] in out
    check_row lane$lane "${copy}_segment" \
      [expr { [rise_arrival $out clk_mem $edges] - [rise_arrival $in clk_mem $edges] }] -
  }
  check_row lane$lane "D1"   $delay_rise -
  check_row lane$lane "D2"   $delay_fall -
  check_row lane$lane "skew" $skew       -
  check_row lane$lane "loss" $loss       [expr { $period / 4.0 - $margin_limit }]
  lappend report [format "  %-6s %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f" lane$lane $delay_rise $delay_fall \
                    $fall_offset $skew [expr { $margin - $jitter }] $loss]
  puts [format "Check: lane%d D1 %.3f D2 %.3f tok_fall %+.3f skew %.3f margin %.3f ns" \
          $lane $delay_rise $delay_fall $fall_offset $skew [expr { $margin - $jitter }]]
}

lappend report ""
lappend report "Margin is the chosen token's least distance to its rck edge less $jitter ns of jitter;"
lappend report "loss is the quarter period less that margin, at most [expr { $period / 4.0 - $margin_limit }] ns."
set handle [open [check_setting CHECK_REPORT] w]
puts $handle [join $report "\n"]
close $handle

check_write_table
