# ==============================================================================
# scan_ports.tcl : scan port budgets by chain clock
# ==============================================================================

# Each chain stays inside one clock, found from the register that its input
# feeds or its output comes from. Ports of chains not stitched yet drive or
# take nothing and get no budget. The budget is a share of that clock's
# period, counted from its mean arrival at the registers.
proc ::mctl::scan_budgets {share} {
  foreach port [get_ports {scan_in* scan_out*}] {
    set direction [get_property $port direction]
    if {$direction eq "input"} {
      set pins [get_fanout -from $port -endpoints_only -flat]
    } else {
      set pins [get_fanin -to $port -startpoints_only -flat]
    }

    set clocks {}
    foreach pin $pins {
      if {[$pin is_top_level_port]} continue
      set cell [get_cells -of_objects $pin]
      foreach clock_pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
        lappend clocks {*}[lmap clock [get_property $clock_pin clocks] { get_name $clock }]
      }
    }
    set clocks [lsort -unique $clocks]
    if {[llength $clocks] > 1} {
      error "[get_full_name $port] meets registers of [join $clocks {, }]"
    }
    if {![llength $clocks]} continue

    set clock   [lindex $clocks 0]
    set outside [at_mean_arrival $clock]
    set budget  [expr {$share * [dict get $::mctl::period $clock]}]
    if {$direction eq "input"} {
      set_input_delay  {*}$outside -max $budget $port
      set_input_delay  {*}$outside -min 0.0 $port
    } else {
      set_output_delay {*}$outside -max $budget $port
      set_output_delay {*}$outside -min 0.0 $port
    }
  }
}
