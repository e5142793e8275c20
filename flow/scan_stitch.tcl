# ==============================================================================
# scan_stitch.tcl : eight scan chains ordered by placement
# ==============================================================================

# Chain, clock: one clock per chain, so that no lockup latch is needed.
set chain_clocks {
  0 clk_core
  1 clk_core
  2 clk_core
  3 clk_mem
  4 rck0
  5 rck1
  6 rck2
  7 hclk
}

# First stage of every synchronizer; a chain must not end on one, or its
# scan output would follow an asynchronous input.
set sync_first_stage {[./]sync_stage1(\[\d+\])?([$]|$)}

set block [ord::get_db_block]
set db    [ord::get_db]

proc port_net { name } {
  set block [ord::get_db_block]
  set port  [$block findBTerm $name]
  if { $port eq "NULL" } {
    utl::error FLW 931 "Port $name is missing."
  }
  set net [$port getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc output_net { inst } {
  set pin [$inst findITerm Q]
  set net [$pin getNet]
  if { $net eq "NULL" } {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block [$block makeNewNetName]]
    $pin connect $net
  }
  return $net
}

# Rows of 40 um, walked east and west in turn
proc serpentine { insts } {
  set band [expr { 40 * [[ord::get_db_block] getDbUnitsPerMicron] }]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr { $y / $band }]
    set along [expr { $row % 2 ? -$x : $x }]
    lappend keyed [list $row $along $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

# ------------------------------------------------------------------------------
# Flops by clock
# ------------------------------------------------------------------------------

# Falling-edge flops lead each chain: they shift half a period after the
# rising-edge flops have taken their old values.
set scan_flops {}
foreach inst [$block getInsts] {
  if { [string match sg13g2_sdf* [[$inst getMaster] getName]] } {
    lappend scan_flops [$inst getName]
    set is_scan([$inst getName]) 1
  }
}

set clocks [lsort -unique [dict values $chain_clocks]]
foreach clock $clocks {
  set domain($clock) {}
  foreach edge { -fall_clock -rise_clock } {
    set insts {}
    foreach cell [all_registers -cells -edge_triggered $edge [get_clocks $clock]] {
      set name [[sta::sta_to_db_inst $cell] getName]
      if { ![info exists is_scan($name)] } {
        continue
      }
      if { [info exists owner($name)] } {
        utl::error FLW 932 "Flop $name is clocked by both $owner($name) and $clock."
      }
      set owner($name) $clock
      lappend insts [$block findInst $name]
    }
    lappend domain($clock) {*}[serpentine $insts]
  }
}

foreach name $scan_flops {
  if { ![info exists owner($name)] } {
    utl::error FLW 933 "Flop $name has no chain clock."
  }
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

# Chains of one clock share its flops in turn along the serpentine, so each
# stays compact.
foreach clock $clocks {
  set indexes {}
  dict for { index name } $chain_clocks {
    if { $name eq $clock } {
      lappend indexes $index
    }
  }
  set count   [llength $domain($clock)]
  set share   [expr { ($count + [llength $indexes] - 1) / [llength $indexes] }]
  set start   0
  foreach index $indexes {
    set chain($index) [lrange $domain($clock) $start [expr { $start + $share - 1 }]]
    incr start $share
  }
}

set test_mode [port_net test_mode]
set and_gate  [$db findMaster sg13g2_and2_1]

dict for { index clock } $chain_clocks {
  set flops $chain($index)
  if { [llength $flops] == 0 } {
    utl::error FLW 934 "Scan chain $index on $clock has no flops."
  }

  # Keep a synchronizer's first stage off the end
  set last [expr { [llength $flops] - 1 }]
  while { $last >= 0 && [regexp $sync_first_stage [[lindex $flops $last] getName]] } {
    incr last -1
  }
  if { $last < 0 } {
    utl::error FLW 935 "Scan chain $index holds only synchronizer first stages."
  }
  set flops [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]

  # Scan in, then each flop's Q into the next one's scan data
  set previous [port_net scan_in\[$index\]]
  foreach inst $flops {
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst]
  }

  # Scan out is gated by test_mode, so it stays 0 in functional mode. The
  # constant driver that the netlist gave the port is taken away.
  set port [$block findBTerm scan_out\[$index\]]
  set old  [$port getNet]
  if { $old ne "NULL" } {
    foreach pin [$old getITerms] {
      set driver [$pin getInst]
      if { [$pin isOutputSignal] && [llength [$old getITerms]] == 1 } {
        odb::dbInst_destroy $driver
      }
    }
    $port disconnect
    if { [llength [$old getITerms]] == 0 } {
      odb::dbNet_destroy $old
    }
  }
  set out_net [odb::dbNet_create $block scan_out_chain_$index]
  $port connect $out_net

  set gate [odb::dbInst_create $block $and_gate scan_out_gate_$index]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $test_mode
  [$gate findITerm X] connect $out_net
  $gate setLocation {*}[[lindex $flops end] getLocation]
  $gate setPlacementStatus PLACED

  puts "Scan: chain $index on $clock, [llength $flops] flops, ends at [[lindex $flops end] getName]"
}
