# ==============================================================================
# load_layout.tcl : one corner of a layout for timing checks
# ==============================================================================

# Every input comes from the environment, so that the corner runner can start
# one session for each corner.
proc check_setting { name } {
  if { ![info exists ::env($name)] || [string trim $::env($name)] eq "" } {
    error "setting $name is missing"
  }
  return $::env($name)
}

proc check_file { path } {
  if { ![file readable $path] } {
    error "file $path is missing"
  }
  return $path
}

set check_corner [check_setting CHECK_CORNER]
set check_table  [check_setting CHECK_TABLE]

# ------------------------------------------------------------------------------
# Views and layout
# ------------------------------------------------------------------------------

foreach lef [check_setting CHECK_LEFS] {
  read_lef [check_file $lef]
}
foreach lib [check_setting CHECK_LIBS] {
  read_liberty [check_file $lib]
}
read_def [check_file [check_setting CHECK_DEF]]

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

read_sdc [check_file [check_setting CHECK_SDC]]
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# A routed layout is extracted; a placed one gets estimates from its placement
set check_routed 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getWire] ne "NULL" } {
    set check_routed 1
    break
  }
}

# The extractor fills the database only, so the timer reads its SPEF back
source [check_file [check_setting CHECK_RC]]
if { $check_routed } {
  set spef [file rootname $check_table].spef
  define_process_corner -ext_model_index 0 $check_corner
  extract_parasitics -ext_model_file [check_file [check_setting CHECK_RCX]]
  write_spef $spef
  read_spef $spef
  set check_parasitics "extraction with nominal rules"
} else {
  estimate_parasitics -placement
  set check_parasitics "placement estimate"
}

# A few unannotated drivers are tolerated (macro outputs whose wires end on
# an obstruction), never a larger share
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
puts "Check: corner $check_corner, parasitics by $check_parasitics, $unannotated of $driven nets unannotated"

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

# Edge times of every clock, in ns, once the generated clocks are resolved
proc check_edge_times {} {
  sta::find_timing
  set edges {}
  foreach clock [all_clocks] {
    set waveform [$clock waveform]
    if { [llength $waveform] != 2 } {
      error "clock [get_name $clock] has no resolved waveform"
    }
    lassign $waveform rise fall
    dict set edges "[get_name $clock] ^" [expr { $rise * 1e9 }]
    dict set edges "[get_name $clock] v" [expr { $fall * 1e9 }]
  }
  return $edges
}

# Arrivals at a pin or port, each relative to the clock edge that launched it:
# a list of {clock edge transition early late}. Any line that does not parse
# stops the check.
proc check_arrivals { pin edges } {
  sta::redirect_string_begin
  report_arrival -digits 6 $pin
  set text [sta::redirect_string_end]

  set found {}
  foreach line [split [string trim $text] "\n"] {
    set pattern {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$}
    if { ![regexp $pattern [string trim $line] -> clock edge rise_early rise_late fall_early fall_late] } {
      error "arrival line not understood at [get_full_name $pin]: $line"
    }
    if { ![dict exists $edges "$clock $edge"] } {
      error "arrival at [get_full_name $pin] from unknown clock $clock"
    }
    set start [dict get $edges "$clock $edge"]
    foreach transition { rise fall } early [list $rise_early $fall_early] late [list $rise_late $fall_late] {
      if { $early eq "---" && $late eq "---" } {
        continue
      }
      if { ![string is double -strict $early] || ![string is double -strict $late] } {
        error "arrival at [get_full_name $pin] not a number: $line"
      }
      lappend found [list $clock $edge $transition [expr { $early - $start }] [expr { $late - $start }]]
    }
  }
  return $found
}

# Spread of a set of arrivals: early times against early ones and late
# against late, so that the derates are not counted twice
proc check_spread { arrivals } {
  set early [lmap item $arrivals { lindex $item 3 }]
  set late  [lmap item $arrivals { lindex $item 4 }]
  set early_range [expr { [tcl::mathfunc::max {*}$early] - [tcl::mathfunc::min {*}$early] }]
  set late_range  [expr { [tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late] }]
  return [expr { max($early_range, $late_range) }]
}

# ------------------------------------------------------------------------------
# Result table
# ------------------------------------------------------------------------------

# One line an item: corner, item, measure, value, limit, verdict. The last
# line marks a complete run.
set check_rows {}

proc check_row { item measure value limit } {
  global check_corner check_rows
  if { $limit eq "-" } {
    set verdict INFO
  } elseif { $value < $limit } {
    set verdict PASS
  } else {
    set verdict FAIL
  }
  lappend check_rows [list $check_corner $item $measure [format %.3f $value] $limit $verdict]
}

proc check_write_table {} {
  global check_table check_rows
  set handle [open $check_table w]
  foreach row $check_rows {
    puts $handle [join $row "\t"]
  }
  puts $handle "END"
  close $handle
}
