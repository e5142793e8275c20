# ==============================================================================
# macro_registers.tcl : DOUT registers at their macro's pins
# ==============================================================================

# At 6.25 ns an SRAM read leaves about 0.2 ns for the wire from DOUT to its
# register, which the placer spends by pulling the register towards its
# loads. Ahead of global placement, each register whose D is a macro's DOUT
# moves into the macro's pin channel, under its own pin, in three rows next
# to the macro's halo, and is held there while the rest is placed around it.
# place_160.tcl frees it afterwards, and the detailed placer makes the
# places legal.

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set halo   [expr { round($::env(MACRO_HALO) * $micron) }]
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr { [$row_height yMax] - [$row_height yMin] }]

set ::macro_registers {}
set other 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }

  # Pins face the channel: below the macro at R0, above it at MX
  set box [$inst getBBox]
  if { [$inst getOrient] eq "MX" } {
    set first_row [expr { [$box yMax] + $halo }]
    set step      $row_height
  } else {
    set first_row [expr { [$box yMin] - $halo - $row_height }]
    set step      [expr { -$row_height }]
  }

  set registers {}
  foreach pin [$inst getITerms] {
    if { ![string match *DOUT* [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL" } {
      continue
    }
    set pin_box [$pin getBBox]
    set pin_x   [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
    foreach load [[$pin getNet] getITerms] {
      if { $load eq $pin || ![$load isInputSignal] } {
        continue
      }
      set register [$load getInst]
      if { [[$load getMTerm] getName] eq "D" && [string match sg13g2_*df* [[$register getMaster] getName]] } {
        lappend registers [list $pin_x $register]
      } else {
        incr other
      }
    }
  }

  set index 0
  foreach entry [lsort -integer -index 0 $registers] {
    lassign $entry pin_x register
    set width [[$register getMaster] getWidth]
    set y [expr { $first_row + ($index % 3) * $step }]
    $register setLocation [expr { $pin_x - $width / 2 }] $y
    $register setPlacementStatus FIRM
    lappend ::macro_registers $register
    incr index
  }
}
puts "Macro registers: [llength $::macro_registers] DOUT registers moved under their pins, $other DOUT loads that are not registers"
