# ==============================================================================
# layout_detours.tcl : bad layout with detoured nets and a gated clock
# ==============================================================================

# Each fault puts a chain of delay cells in front of one sink, placed 600 um
# away, so that the net runs out there and back: one clk_core flop's clock
# pin, the port lane0_dq_o[5] and bit 1 of the operation FIFO's Gray write
# pointer at its synchroniser. A second clk_core flop is clocked through a
# plain AND gate, which the timer passes and the clock check's netlist walk
# does not. The routing is removed, so the checks estimate the wires from the
# placement.
foreach name { DETOUR_LEFS DETOUR_DEF_IN DETOUR_DEF_OUT } {
  if { ![info exists ::env($name)] } {
    error "setting $name is missing"
  }
}

foreach lef $::env(DETOUR_LEFS) {
  read_lef $lef
}
read_def $::env(DETOUR_DEF_IN)

set block  [ord::get_db_block]
set delay  [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set micron [$block getDbUnitsPerMicron]
set die    [$block getDieArea]

# Chain of delay cells between a sink and the net that fed it
proc detour { label sink x y count } {
  global block delay micron die
  set net [$sink getNet]
  if { $net eq "NULL" } {
    error "$label: sink has no net"
  }

  # Far point, 600 um along x towards the middle of the die
  set middle [expr { ([$die xMin] + [$die xMax]) / 2 }]
  set step   [expr { 600 * $micron }]
  set far_x  [expr { $x < $middle ? $x + $step : $x - $step }]

  $sink disconnect
  set previous $net
  for { set index 0 } { $index < $count } { incr index } {
    set cell [odb::dbInst_create $block $delay detour_${label}_$index]
    $cell setLocation $far_x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $previous
    set previous [odb::dbNet_create $block detour_${label}_net_$index]
    [$cell findITerm X] connect $previous
  }
  $sink connect $previous
  puts "Detour: $label through $count delay cells at [expr { $far_x / $micron }] um"
}

proc find_inst { pattern master_pattern } {
  global block
  # The database keeps the escapes of the DEF names
  set found {}
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if { [string match $pattern $name] && [string match $master_pattern [[$inst getMaster] getName]] } {
      lappend found [list $name $inst]
    }
  }
  if { [llength $found] == 0 } {
    error "no instance matches $pattern"
  }
  return [lindex [lsort -dictionary -index 0 $found] 0 1]
}

# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------

# The scrubber runs on clk_core alone
set flop [find_inst u_scrub.* sg13g2_*df*]
lassign [$flop getLocation] x y
detour clock [$flop findITerm CLK] $x $y 4

# The next scrubber flop by name is clocked through a plain AND gate, held
# open by a tie cell
set candidates {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  set pin  [$inst findITerm CLK]
  if { [string match u_scrub.* $name] && [string match sg13g2_*df* [[$inst getMaster] getName]]
       && ![string match detour_* [[$pin getNet] getName]] } {
    lappend candidates [list $name $inst]
  }
}
set flop [lindex [lsort -dictionary -index 0 $candidates] 0 1]
lassign [$flop getLocation] x y
set clock_pin [$flop findITerm CLK]
set clock_net [$clock_pin getNet]
set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] detour_gate]
set tie  [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] detour_gate_tie]
foreach cell [list $gate $tie] {
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
}
set open_net  [odb::dbNet_create $block detour_gate_open]
set gated_net [odb::dbNet_create $block detour_gate_clock]
[$tie findITerm L_HI] connect $open_net
[$gate findITerm B] connect $open_net
$clock_pin disconnect
[$gate findITerm A] connect $clock_net
[$gate findITerm X] connect $gated_net
$clock_pin connect $gated_net
puts "Detour: [$flop getName] clocked through a plain AND gate"

set port [$block findBTerm {lane0_dq_o[5]}]
if { $port eq "NULL" } {
  error "port lane0_dq_o\[5\] is missing"
}
set pin_box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
detour lane $port [$pin_box xMin] [$pin_box yMin] 4

set stage [find_inst {u_launch.u_op_fifo.u_wr_pointer_sync.sync_stage1\[1\]*} sg13g2_*df*]
lassign [$stage getLocation] x y
detour gray [$stage findITerm D] $x $y 4

# ------------------------------------------------------------------------------
# Routing removed
# ------------------------------------------------------------------------------

foreach net [$block getNets] {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}

write_def $::env(DETOUR_DEF_OUT)
