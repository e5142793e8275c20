# ==============================================================================
# macro_clock_detour.tcl : bad layout with one SRAM clocked late
# ==============================================================================

# Two delay cells are put in front of the event log SRAM's clock pin, beside
# the pin, so that the macro is clocked well after its DOUT registers. The
# input is the detoured layout, whose routing is already removed.
foreach name { DETOUR_LEFS DETOUR_DEF_IN DETOUR_DEF_OUT } {
  if { ![info exists ::env($name)] } {
    error "setting $name is missing"
  }
}

foreach lef $::env(DETOUR_LEFS) {
  read_lef $lef
}
read_def $::env(DETOUR_DEF_IN)

set block [ord::get_db_block]
set delay [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]

set macro {}
foreach inst [$block getInsts] {
  if { [string match RM_IHPSG13_1P_256x48_* [[$inst getMaster] getName]] } {
    lappend macro $inst
  }
}
if { [llength $macro] != 1 } {
  error "expected one event log SRAM, found [llength $macro]"
}

set sink [$macro findITerm A_CLK]
set net  [$sink getNet]
if { $net eq "NULL" } {
  error "[$macro getName]/A_CLK has no net"
}
set box [$sink getBBox]

# ------------------------------------------------------------------------------
# Delay chain
# ------------------------------------------------------------------------------

$sink disconnect
set previous $net
for { set index 0 } { $index < 2 } { incr index } {
  set cell [odb::dbInst_create $block $delay detour_macro_$index]
  $cell setLocation [$box xMin] [$box yMin]
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $previous
  set previous [odb::dbNet_create $block detour_macro_net_$index]
  [$cell findITerm X] connect $previous
}
$sink connect $previous
puts "Detour: [$macro getName]/A_CLK through 2 delay cells"

write_def $::env(DETOUR_DEF_OUT)
