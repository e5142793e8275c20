# ==============================================================================
# scan_chain_break.tcl : bad layout with one hclk scan flop not shifting
# ==============================================================================

# The first AHB front-end flop with a load enable gets its scan enable from a
# tie-low cell, so it takes functional data while its chain shifts. The chain
# wiring itself is left whole: only the shift simulation can see the fault.
# The AHB front end runs on hclk, which has one chain (7). A flop with an
# enable is taken because a plain one may capture its chain neighbour's output
# as functional data too.
foreach name { BREAK_LEFS BREAK_DEF_IN BREAK_DEF_OUT } {
  if { ![info exists ::env($name)] } {
    error "setting $name is missing"
  }
}

foreach lef $::env(BREAK_LEFS) {
  read_lef $lef
}
read_def $::env(BREAK_DEF_IN)

set block [ord::get_db_block]

# The database keeps the escapes of the DEF names
set found {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if { [string match {u_regs.u_ahb.*$_DFFE_*} $name] && [string match sg13g2_sdf* [[$inst getMaster] getName]] } {
    lappend found [list $name $inst]
  }
}
if { [llength $found] == 0 } {
  error "no scan flop with an enable in u_regs.u_ahb"
}
lassign [lindex [lsort -dictionary -index 0 $found] 0] name flop

set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] scan_break_tie]
$tie setLocation {*}[$flop getLocation]
$tie setPlacementStatus PLACED
set low [odb::dbNet_create $block scan_break_low]
[$tie findITerm L_LO] connect $low

set enable [$flop findITerm SCE]
$enable disconnect
$enable connect $low
puts "Break: $name no longer shifts"

write_def $::env(BREAK_DEF_OUT)
