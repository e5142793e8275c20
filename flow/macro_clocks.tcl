# ==============================================================================
# macro_clocks.tcl : macro clock pins ahead of their DOUT registers
# ==============================================================================

# The tree builder gives each macro clock pin a leaf buffer of its own, which
# clocks the macro about as late as its DOUT registers and with a slow edge
# that lengthens the access. Each macro clock pin moves up the tree, one
# buffer at a time, while it arrives less than MACRO_CLOCK_LEAD before the
# earliest of its DOUT registers and the net above has room under the
# fanout limit. The buffers left without a load are removed. The macro's
# inputs, which start from registers, pay for the lead in setup slack.

set block       [ord::get_db_block]
set lead        [expr { [info exists ::env(MACRO_CLOCK_LEAD)] ? $::env(MACRO_CLOCK_LEAD) : 0.2 }]
set max_fanout  8

proc ::macro_dout_arrival { inst } {
  set arrivals {}
  foreach pin [$inst getITerms] {
    if { ![string match *DOUT* [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL" } {
      continue
    }
    foreach load [[$pin getNet] getITerms] {
      if { $load eq $pin || [[$load getMTerm] getName] ne "D" } {
        continue
      }
      set clock_pin [get_pins [[$load getInst] getName]/CLK]
      lappend arrivals [get_property $clock_pin arrival_max_rise]
    }
  }
  if { ![llength $arrivals] } {
    return ""
  }
  return [tcl::mathfunc::min {*}$arrivals]
}

proc ::net_loads { net } {
  set loads 0
  foreach pin [$net getITerms] {
    if { ![$pin isOutputSignal] } {
      incr loads
    }
  }
  return $loads
}

# The net one buffer, or two inverters, above a net, with the cell that
# drives the net; nothing where a gate, a port or a single inverter is above
proc ::net_above { net } {
  set inverters 0
  set leaf ""
  while { 1 } {
    set driver ""
    foreach pin [$net getITerms] {
      if { [$pin isOutputSignal] } {
        set driver $pin
      }
    }
    if { $driver eq "" } {
      return {}
    }
    set cell [$driver getInst]
    set input [$cell findITerm A]
    if { $input eq "NULL" || [$input getNet] eq "NULL" } {
      return {}
    }
    if { $leaf eq "" } {
      set leaf $cell
    }
    set net [$input getNet]
    set name [[$cell getMaster] getName]
    if { [string match sg13g2_inv_* $name] } {
      incr inverters
    } elseif { ![string match sg13g2_buf_* $name] } {
      return {}
    }
    if { $inverters % 2 == 0 } {
      return [list $net $leaf]
    }
  }
}

set moves   0
set removed 0
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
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
    while { 1 } {
      set arrival [get_property [get_pins $pin_name] arrival_max_rise]
      if { $arrival <= $target - $lead } {
        break
      }
      set net [$clock_pin getNet]
      lassign [::net_above $net] parent leaf
      if { $parent eq "" } {
        break
      }
      set one_hop [expr { [[$leaf findITerm A] getNet] eq $parent }]
      if { [::net_loads $parent] >= $max_fanout && !($one_hop && [::net_loads $net] == 1) } {
        break
      }
      $clock_pin disconnect
      $clock_pin connect $parent
      incr moves

      # A leaf buffer left without a load goes
      while { $net ne $parent && [::net_loads $net] == 0 } {
        set driver ""
        foreach pin [$net getITerms] {
          if { [$pin isOutputSignal] } {
            set driver $pin
          }
        }
        set buffer [$driver getInst]
        set above  [[$buffer findITerm A] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        incr removed
        set net $above
      }
      estimate_parasitics -placement
      puts [format "Macro clocks: %s from %.3f to %.3f ns, DOUT registers from %.3f ns" $pin_name $arrival \
              [get_property [get_pins $pin_name] arrival_max_rise] $target]
    }
  }
}
puts "Macro clocks: $moves moves, $removed leaf buffers removed"
