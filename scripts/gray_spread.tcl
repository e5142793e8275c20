# ==============================================================================
# gray_spread.tcl : bit spread of every Gray bus at its synchroniser
# ==============================================================================

source [file join [file dirname [info script]] load_layout.tcl]

# Specification limit in ns
set spread_limit 1.0

# Item name and synchroniser of each Gray bus
set buses {
  op_fifo.wr    u_launch.u_op_fifo.u_wr_pointer_sync
  op_fifo.rd    u_launch.u_op_fifo.u_rd_pointer_sync
  lane0_fifo.wr u_rpath.g_lane[0].u_lane.u_capture_fifo.u_wr_pointer_sync
  lane0_fifo.rd u_rpath.g_lane[0].u_lane.u_capture_fifo.u_rd_pointer_sync
  lane1_fifo.wr u_rpath.g_lane[1].u_lane.u_capture_fifo.u_wr_pointer_sync
  lane1_fifo.rd u_rpath.g_lane[1].u_lane.u_capture_fifo.u_rd_pointer_sync
  lane2_fifo.wr u_rpath.g_lane[2].u_lane.u_capture_fifo.u_wr_pointer_sync
  lane2_fifo.rd u_rpath.g_lane[2].u_lane.u_capture_fifo.u_rd_pointer_sync
  wr_driven     u_sched.u_sync_driven
}

set edges [check_edge_times]

# First stages of all synchronisers, by instance
set stages {}
foreach cell [get_cells -quiet *sync*.sync_stage1*] {
  set name [get_full_name $cell]
  if { [regexp {^(.*)\.sync_stage1(\[\d+\])?([$]|$)} $name -> prefix] } {
    dict lappend stages $prefix $cell
  }
}

# ------------------------------------------------------------------------------
# Buses
# ------------------------------------------------------------------------------

foreach { item prefix } $buses {
  if { ![dict exists $stages $prefix] } {
    error "no first stage of $prefix"
  }
  set cells [dict get $stages $prefix]
  if { [llength $cells] < 2 } {
    error "$prefix has [llength $cells] first-stage flop, a bus needs two or more"
  }

  set arrivals {}
  set sources  {}
  foreach cell $cells {
    set data {}
    foreach pin [get_pins -of_objects $cell] {
      if { [get_property $pin lib_pin_name] eq "D" } {
        set data $pin
      }
    }
    if { $data eq "" } {
      error "[get_full_name $cell] has no data pin"
    }
    set found [check_arrivals $data $edges]
    if { [llength $found] == 0 } {
      error "[get_full_name $data] has no arrival"
    }
    lappend arrivals {*}$found
    lappend sources {*}[lmap entry $found { lindex $entry 0 }]
  }

  set spread [check_spread $arrivals]
  check_row $item "spread" $spread $spread_limit
  puts [format "Check: %-14s %d bits from %s, spread %.3f ns" \
          $item [llength $cells] [join [lsort -unique $sources] ", "] $spread]
}

check_write_table
