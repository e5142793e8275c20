# ==============================================================================
# spares_bad.tcl : bad layouts made from a layout with spare cells
# ==============================================================================

# SPARES_BAD_CASE picks the fault:
#   off_chain  one functional scan flop taken off its chain, which is closed
#              around it, with its scan data tied low; a scheduler flop, or
#              one whose name matches SPARES_OFF_CHAIN_CELLS
#   untied     one input of a spare NAND2 left unconnected
#   pin_moved  one signal pin moved 2 um along its edge
#   used_tied  one input of a spare NAND2 that an ECO uses moved back onto
#              its group's tie net
foreach name { SPARES_BAD_CASE SPARES_LEFS SPARES_DEF_IN SPARES_DEF_OUT } {
  if { ![info exists ::env($name)] } {
    error "setting $name is missing"
  }
}

foreach lef $::env(SPARES_LEFS) {
  read_lef $lef
}
read_def $::env(SPARES_DEF_IN)

set db    [ord::get_db]
set block [ord::get_db_block]

# The database keeps the escapes of the DEF names
proc plain_name { inst } {
  return [string map {\\ ""} [$inst getName]]
}

switch $::env(SPARES_BAD_CASE) {
  off_chain {
    # A scheduler flop whose output feeds the next flop's scan data directly
    set cells u_sched.*
    if { [info exists ::env(SPARES_OFF_CHAIN_CELLS)] && $::env(SPARES_OFF_CHAIN_CELLS) ne "" } {
      set cells $::env(SPARES_OFF_CHAIN_CELLS)
    }
    set found {}
    foreach inst [$block getInsts] {
      set name [plain_name $inst]
      if { ![string match $cells $name] || ![string match sg13g2_sdf* [[$inst getMaster] getName]] } {
        continue
      }
      set output [[$inst findITerm Q] getNet]
      if { $output eq "NULL" } {
        continue
      }
      set next {}
      foreach iterm [$output getITerms] {
        if { [[$iterm getMTerm] getName] eq "SCD" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]] } {
          lappend next $iterm
        }
      }
      if { [llength $next] == 1 } {
        lappend found [list $name $inst [lindex $next 0]]
      }
    }
    if { [llength $found] == 0 } {
      error "no scan flop of $cells feeds the next one directly"
    }
    lassign [lindex [lsort -dictionary -index 0 $found] 0] name flop next

    set scan_data [$flop findITerm SCD]
    set before [$scan_data getNet]
    $next disconnect
    $next connect $before

    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] scan_skip_tie]
    $tie setLocation {*}[$flop getLocation]
    $tie setPlacementStatus PLACED
    set low [odb::dbNet_create $block scan_skip_low]
    [$tie findITerm L_LO] connect $low
    $scan_data disconnect
    $scan_data connect $low
    puts "Off chain: $name, its chain goes on to [plain_name [$next getInst]]"
  }

  untied {
    set spares {}
    foreach inst [$block getInsts] {
      if { [string match spare_*_nand2* [$inst getName]] } {
        lappend spares [$inst getName]
      }
    }
    set spares [lsort -dictionary $spares]
    if { [llength $spares] == 0 } {
      error "no spare NAND2 in $::env(SPARES_DEF_IN)"
    }
    set spare [$block findInst [lindex $spares 0]]
    [$spare findITerm B] disconnect
    puts "Untied: [lindex $spares 0] B"
  }

  used_tied {
    # A NAND2 spare is in use when its output drives a cell
    set used {}
    foreach inst [$block getInsts] {
      if { ![string match spare_*_nand2* [$inst getName]] } {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if { $output ne "NULL" && [llength [$output getITerms]] + [llength [$output getBTerms]] > 1 } {
        lappend used [$inst getName]
      }
    }
    set used [lsort -dictionary $used]
    if { [llength $used] == 0 } {
      error "no spare NAND2 in use in $::env(SPARES_DEF_IN)"
    }
    set spare [$block findInst [lindex $used 0]]
    regexp {^(spare_[a-z]+_[0-9]+)_} [$spare getName] -> group
    set tie [$block findInst ${group}_tie0]
    if { $tie eq "NULL" } {
      error "no tie cell ${group}_tie0"
    }
    set low [[$tie findITerm L_LO] getNet]
    if { $low eq "NULL" } {
      set low [odb::dbNet_create $block ${group}_lo_used]
      [$tie findITerm L_LO] connect $low
    }
    set input [$spare findITerm B]
    set was [[$input getNet] getName]
    $input disconnect
    $input connect $low
    puts "Tied: [lindex $used 0] B from $was to [$low getName]"
  }

  pin_moved {
    set pin ahb_addr\[0\]
    set bterm [$block findBTerm $pin]
    if { $bterm eq "NULL" } {
      error "no pin $pin in $::env(SPARES_DEF_IN)"
    }
    set step [expr { 2 * [$block getDbUnitsPerMicron] }]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set shape [list [$box getTechLayer] [$box xMin] [expr { [$box yMin] + $step }] \
                        [$box xMax] [expr { [$box yMax] + $step }]]
        odb::dbBox_destroy $box
        odb::dbBox_create $bpin {*}$shape
      }
    }
    puts "Moved: $pin by 2 um"
  }

  default {
    error "unknown SPARES_BAD_CASE $::env(SPARES_BAD_CASE)"
  }
}

write_def $::env(SPARES_DEF_OUT)
