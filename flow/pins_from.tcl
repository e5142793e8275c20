# ==============================================================================
# pins_from.tcl : signal pins copied from a released layout
# ==============================================================================

# A grade that drops into a released block's place keeps that block's pins:
# each signal pin gets the layer, shape and place that it has in the DEF
# that MCTL_PINS_FROM names. The supply pins come from the grid settings,
# which the grade shares.

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set source $::env(MCTL_PINS_FROM)
if { ![file readable $source] } {
  utl::error FLW 941 "The released layout $source is missing."
}

set handle [open $source]
set text   [read $handle]
close $handle
if { ![regexp {\nPINS [0-9]+ ;(.*?)\nEND PINS} $text -> pins] } {
  utl::error FLW 942 "$source has no PINS section."
}

set placed 0
foreach entry [split $pins ";"] {
  if { ![regexp {^\s*- (\S+) \+ NET .*\+ USE SIGNAL} $entry -> name] } {
    continue
  }
  if { ![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N\s*$} \
          $entry -> layer x0 y0 x1 y1 x y] } {
    utl::error FLW 943 "Pin $name in $source is not one placed rectangle."
  }
  if { [$block findBTerm $name] eq "NULL" } {
    utl::error FLW 944 "Pin $name of $source is not a port of the design."
  }
  place_pin -pin_name $name -layer $layer \
    -location [list [expr { $x / double($micron) }] [expr { $y / double($micron) }]] \
    -pin_size [list [expr { ($x1 - $x0) / double($micron) }] [expr { ($y1 - $y0) / double($micron) }]]
  incr placed
}

set ports 0
foreach port [$block getBTerms] {
  if { [$port getSigType] ni {POWER GROUND} } {
    incr ports
  }
}
if { $placed != $ports } {
  utl::error FLW 945 "$placed pins placed from $source for $ports signal ports."
}
puts "Pins: $placed signal pins placed as in $source"
