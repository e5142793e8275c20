# ==============================================================================
# delay_segments.tcl : delay-line segments found by instance name
# ==============================================================================

# A segment is an instance of the delay segment wrapper, whose cells lie in
# its generate blocks u_stage (buffer chain) and u_level (tap select), under
# an instance named u_*delay*. A segment holds only the kit's buffers and
# select muxes; anything else there stops the flow, since it would be held
# untouchable too.
set ::delay_segment_cells {sg13g2_buf_1 sg13g2_mux2_1 sg13g2_mux4_1}

proc ::delay_segments {} {
  set segments {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![regexp {^(.*(?:^|\.)u_\w*delay\w*(?:\..*)?)\.u_(?:stage|level)\\?\[} [$inst getName] -> segment] } {
      continue
    }
    set master [[$inst getMaster] getName]
    if { $master ni $::delay_segment_cells } {
      utl::error FLW 981 "Delay segment $segment holds [$inst getName], a $master."
    }
    dict lappend segments $segment $inst
  }
  return $segments
}

# Nets that join two cells of one segment and nothing else
proc ::delay_segment_nets { insts } {
  set nets {}
  foreach inst $insts {
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getBTerms] ne "" } {
        continue
      }
      set inside 1
      foreach other [$net getITerms] {
        if { [$other getInst] ni $insts } {
          set inside 0
          break
        }
      }
      if { $inside && [llength [$net getITerms]] > 1 } {
        lappend nets $net
      }
    }
  }
  return [lsort -unique $nets]
}
