# ==============================================================================
# scan_swap.tcl : replace every flop by its scan twin
# ==============================================================================

# The database cannot swap masters of unlike pin lists, so each flop is
# rebuilt under its own name with the scan twin and its nets joined again.
# This runs before the power grid exists, as the rebuilt cells need no rails.
set block [ord::get_db_block]
set db    [ord::get_db]

# Exceptions that name a rebuilt flop die with it, so the constraints are
# written out first and read again once every flop is back.
set constraints $::env(OBJECTS_DIR)/scan_swap.sdc
write_sdc -no_timestamp $constraints

proc port_net { block name } {
  set port [$block findBTerm $name]
  if { $port eq "NULL" } {
    utl::error FLW 901 "Port $name is missing."
  }
  set net [$port getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

set scan_enable [port_net $block scan_en]

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![regexp {^sg13g2_(dfrbpq?_[12])$} [$master getName] -> flop] } {
    continue
  }
  set twin [$db findMaster sg13g2_s$flop]

  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND} } {
      lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  set inst [odb::dbInst_create $block $twin $name]
  foreach { pin net } $pins {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable
  incr swapped
}

read_sdc $constraints
puts "Scan: $swapped flops replaced by their scan twins"
