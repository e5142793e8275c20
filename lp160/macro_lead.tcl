# ==============================================================================
# macro_lead.tcl : macro clocks from higher tree nets with room
# ==============================================================================

# Release 2.0's step moves a macro clock pin up the tree only onto a net
# with room under the fan-out limit. Behind the coarse gates the DOUT
# registers sit one gate and a few levels deeper, and the nets above some
# macros are full, so their lead stays under MACRO_CLOCK_LEAD. Such a pin
# takes a buffer of its own, beside the macro, from the lowest net above it
# that has room and arrives early enough. It uses the procedures of
# flow/macro_clocks.tcl, which post_cts.tcl has read.
set block      [ord::get_db_block]
set micron     [$block getDbUnitsPerMicron]
set lead       $::env(MACRO_CLOCK_LEAD)
set max_fanout 8

# Arrival at the output of a net's driver
proc ::lead_net_arrival { net } {
  foreach pin [$net getITerms] {
    if { [$pin isOutputSignal] } {
      return [get_property [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]] arrival_max_rise]
    }
  }
  return ""
}

# Macros first, since the loop below removes buffers
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}

set buffers 0
foreach inst $macros {
  set target [::macro_dout_arrival $inst]
  if { $target eq "" } {
    continue
  }
  foreach clock_pin [$inst getITerms] {
    if { ![string match ?_CLK [[$clock_pin getMTerm] getName]] || [$clock_pin getNet] eq "NULL" } {
      continue
    }
    set pin_name "[$inst getName]/[[$clock_pin getMTerm] getName]"
    set arrival [get_property [get_pins $pin_name] arrival_max_rise]
    if { $arrival <= $target - $lead } {
      continue
    }

    # Lowest net above with room whose driver is early enough for one buffer
    # of about 0.15 ns more
    set net  [$clock_pin getNet]
    set from ""
    while { 1 } {
      lassign [::net_above $net] parent leaf
      if { $parent eq "" } {
        break
      }
      set net $parent
      set driven [::lead_net_arrival $parent]
      if { $driven ne "" && $driven + 0.15 <= $target - $lead && [::net_loads $parent] < $max_fanout } {
        set from $parent
        break
      }
    }
    if { $from eq "" } {
      puts [format "Macro lead: %s stays at %.3f ns, DOUT registers from %.3f ns" $pin_name $arrival $target]
      continue
    }

    set old  [$clock_pin getNet]
    set name clkbuf_lead_[incr buffers]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
    set net    [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $from
    [$buffer findITerm X] connect $net
    $clock_pin disconnect
    $clock_pin connect $net
    # Beside the pin, in the channel that the macro's pins face
    set box   [$clock_pin getBBox]
    set macro [$inst getBBox]
    if { [$box yMin] > ([$macro yMin] + [$macro yMax]) / 2 } {
      $buffer setLocation [$box xMin] [expr { [$macro yMax] + 4 * $micron }]
    } else {
      $buffer setLocation [$box xMin] [expr { [$macro yMin] - 8 * $micron }]
    }
    $buffer setPlacementStatus PLACED

    # A leaf buffer left without a load goes
    while { [::net_loads $old] == 0 } {
      set driver ""
      foreach pin [$old getITerms] {
        if { [$pin isOutputSignal] } {
          set driver [$pin getInst]
        }
      }
      if { $driver eq "" } {
        break
      }
      set above [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old
      set old $above
    }
    estimate_parasitics -placement
    puts [format "Macro lead: %s from %.3f to %.3f ns, DOUT registers from %.3f ns" $pin_name $arrival \
            [get_property [get_pins $pin_name] arrival_max_rise] $target]
  }
}
puts "Macro lead: $buffers macro clock buffers"
