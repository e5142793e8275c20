# ==============================================================================
# handoff.tcl : netlist, abstract, parasitics and pin list
# ==============================================================================

set folder $::env(HANDOFF_DIR)
set top    $::env(HANDOFF_TOP)

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Outline and pins from the DEF
# ------------------------------------------------------------------------------

# Microns throughout
set def     [open $::env(HANDOFF_DEF)]
set scale   1000.0
set records ""
set reading 0
while { [gets $def line] >= 0 } {
  if { [regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units] } {
    set scale [expr { double($units) }]
  } elseif { [regexp {^DIEAREA (.*);} $line -> corners] } {
    set outline [lmap value [regexp -all -inline -- {-?\d+} $corners] { expr { $value / $scale } }]
  } elseif { [regexp {^PINS } $line] } {
    set reading 1
  } elseif { [regexp {^END PINS} $line] } {
    break
  } elseif { $reading } {
    append records $line " "
  }
}
close $def

# A two-point outline is a rectangle, given by its opposite corners
if { [llength $outline] == 4 } {
  lassign $outline x0 y0 x1 y1
  set outline [list $x0 $y0 $x0 $y1 $x1 $y1 $x1 $y0]
}
set xs [lmap {x y} $outline { set x }]
set ys [lmap {x y} $outline { set y }]
set bounds [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                 [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]

proc segments { outline } {
  set found {}
  foreach {x0 y0} $outline {x1 y1} [concat [lrange $outline 2 end] [lrange $outline 0 1]] {
    lappend found [list $x0 $y0 $x1 $y1]
  }
  return $found
}

proc inside { outline x y } {
  set count 0
  foreach segment [segments $outline] {
    lassign $segment x0 y0 x1 y1
    if { ($y0 > $y) != ($y1 > $y) && $x < $x0 + ($y - $y0) * ($x1 - $x0) / ($y1 - $y0) } {
      incr count
    }
  }
  return [expr { $count % 2 }]
}

# Rectangles that cover the outline, one band between each two corner heights
proc bands { outline } {
  set heights [lsort -real -unique [lmap {x y} $outline { set y }]]
  set found {}
  foreach low [lrange $heights 0 end-1] high [lrange $heights 1 end] {
    set middle    [expr { ($low + $high) / 2.0 }]
    set crossings {}
    foreach segment [segments $outline] {
      lassign $segment x0 y0 x1 y1
      if { $x0 == $x1 && $middle > min($y0, $y1) && $middle < max($y0, $y1) } {
        lappend crossings $x0
      }
    }
    foreach {left right} [lsort -real $crossings] {
      lappend found [list $left $low $right $high]
    }
  }
  return $found
}

# Share of a rectangle that lies inside the outline: 1 inside, 0 outside
proc share_inside { box bands } {
  lassign $box x0 y0 x1 y1
  set covered 0.0
  foreach band $bands {
    lassign $band left low right high
    set width  [expr { min($x1, $right) - max($x0, $left) }]
    set height [expr { min($y1, $high) - max($y0, $low) }]
    if { $width > 0 && $height > 0 } {
      set covered [expr { $covered + $width * $height }]
    }
  }
  return [expr { $covered / (($x1 - $x0) * ($y1 - $y0)) }]
}

set bands [bands $outline]

proc microns { x0 y0 x1 y1 } {
  global scale
  return [lmap value [list $x0 $y0 $x1 $y1] { expr { $value / $scale } }]
}

proc within { box boxes } {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other left low right high
    if { $x0 >= $left && $y0 >= $low && $x1 <= $right && $y1 <= $high } {
      return 1
    }
  }
  return 0
}

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

# Antenna diodes stay in the netlist, because they load their nets and the
# SPEF names them.
write_verilog -remove_cells $::env(HANDOFF_PHYSICAL_CELLS) $folder/$top.v

# ------------------------------------------------------------------------------
# Shapes on the top metals
# ------------------------------------------------------------------------------

# The top routes over the block on TopMetal1 and TopMetal2 and joins the
# supply straps there. Every strap of a supply net is a pin shape, and any
# other shape on these layers becomes an obstruction of its own size.
set top_layers {TopMetal1 TopMetal2}
set straps     {}
set foreign    {}

foreach net [$block getNets] {
  set name   [$net getName]
  set supply [expr { [$net getSigType] in {POWER GROUND} }]
  set pads   {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] } {
        set layer [[$box getTechLayer] getName]
        if { $layer ni $top_layers } {
          continue
        }
        set shape [microns [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if { $supply } {
          dict lappend straps $name [list $layer {*}$shape]
        } else {
          lappend foreign [list $layer {*}$shape "special wire of $name"]
        }
        continue
      }
      lassign [$box getViaXY] via_x via_y
      set via [$box getBlockVia]
      if { $via eq "NULL" } {
        set via [$box getTechVia]
      }
      foreach cut [$via getBoxes] {
        set layer [[$cut getTechLayer] getName]
        if { $layer in $top_layers } {
          lappend pads [list $layer {*}[microns [expr { $via_x + [$cut xMin] }] [expr { $via_y + [$cut yMin] }] \
                                                [expr { $via_x + [$cut xMax] }] [expr { $via_y + [$cut yMax] }]]]
        }
      }
    }
  }

  # A via's top-metal pad inside a strap of its own net adds nothing
  foreach pad $pads {
    set layer [lindex $pad 0]
    set own   {}
    if { $supply && [dict exists $straps $name] } {
      foreach strap [dict get $straps $name] {
        if { [lindex $strap 0] eq $layer } {
          lappend own [lrange $strap 1 end]
        }
      }
    }
    if { ![within [lrange $pad 1 end] $own] } {
      lappend foreign [list {*}$pad "via pad of $name"]
    }
  }
}

# Routed signal wires
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    continue
  }
  set walker [odb::dbWireShapeItr]
  $walker begin $wire
  while { [$walker next $shape] } {
    if { [$shape isVia] } {
      set via [$shape getTechVia]
      if { $via eq "NULL" } {
        set via [$shape getVia]
      }
      if { [[$via getTopLayer] getName] in $top_layers } {
        error "abstract: net [$net getName] has a via up to [[$via getTopLayer] getName]"
      }
    } elseif { [[$shape getTechLayer] getName] in $top_layers } {
      lappend foreign [list [[$shape getTechLayer] getName] \
                         {*}[microns [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] \
                         "wire of [$net getName]"]
    }
  }
}

# The floorplan blocks the notch on every layer for the block's own router.
# Those obstructions lie outside the outline and hold no metal.
foreach obstruction [$block getObstructions] {
  set box   [$obstruction getBBox]
  set layer [[$box getTechLayer] getName]
  if { $layer ni $top_layers } {
    continue
  }
  set shape  [microns [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set inside [share_inside $shape $bands]
  if { $inside > 0.999 } {
    lappend foreign [list $layer {*}$shape "obstruction"]
  } elseif { $inside > 0.001 } {
    error "abstract: obstruction on $layer at $shape crosses the outline"
  }
}

if { [llength [$block getFills]] } {
  error "abstract: the block holds metal fill, which the abstract does not follow"
}
set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  foreach box $boxes {
    if { [$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in $top_layers } {
      error "abstract: cell $name has shapes on [[$box getTechLayer] getName]"
    }
  }
}

# Every supply strap on both layers
if { [dict size $straps] == 0 } {
  error "abstract: no supply net has straps on $top_layers"
}
dict for {name shapes} $straps {
  foreach layer $top_layers {
    set centres [lsort -real [lmap strap $shapes {
      if { [lindex $strap 0] ne $layer } continue
      lassign [lrange $strap 1 end] x0 y0 x1 y1
      expr { $layer eq "TopMetal1" ? ($x0 + $x1) / 2.0 : ($y0 + $y1) / 2.0 }
    }]]
    if { [llength $centres] == 0 } {
      error "abstract: $name has no strap on $layer"
    }
    set pitches [lsort -real -unique [lmap low [lrange $centres 0 end-1] high [lrange $centres 1 end] {
      format %.3f [expr { $high - $low }]
    }]]
    puts "Abstract: $name has [llength $centres] straps on $layer, pitch $pitches um"
  }
}
foreach item $foreign {
  puts "Abstract: obstruction on [lindex $item 0] for [lindex $item end]"
}

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

write_abstract_lef -bloat_occupied_layers $folder/$top.lef
set file [open $folder/$top.lef]
set abstract [split [read -nonewline $file] \n]
close $file

# Metal1 to Metal5 and their cuts are blocked over the notched outline, which
# the OVERLAP layer repeats, so the top may place and route in the notch. The
# written abstract also blocks the masterslice layers (LOCKED, LOCKED1, LOCKED2
# and GatPoly), on which the top neither places nor routes, so those are left
# out. The OVERLAP layer keeps the top's cells off the block.
set blocked_layers {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5}
set dropped_layers {LOCKED LOCKED1 LOCKED2 GatPoly}

set obstruction {"  OBS"}
foreach layer $blocked_layers {
  lappend obstruction "    LAYER $layer ;"
  foreach band $bands {
    lappend obstruction [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}$band]
  }
}
foreach layer $top_layers {
  set shapes [lmap item $foreign { if { [lindex $item 0] ne $layer } continue; lrange $item 1 4 }]
  if { [llength $shapes] } {
    lappend obstruction "    LAYER $layer ;"
    foreach shape $shapes {
      lappend obstruction [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}$shape]
    }
  }
}
lappend obstruction "    LAYER OVERLAP ;"
foreach band $bands {
  lappend obstruction [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}$band]
}
lappend obstruction "  END"

# Supply pins get one port with every strap, grouped by layer
proc supply_port { shapes } {
  global top_layers
  set port {"    PORT"}
  foreach layer $top_layers {
    lappend port "      LAYER $layer ;"
    foreach strap [lsort -index 1 -real [lsort -index 2 -real $shapes]] {
      if { [lindex $strap 0] eq $layer } {
        lappend port [format "        RECT  %.3f %.3f %.3f %.3f ;" {*}[lrange $strap 1 end]]
      }
    }
  }
  lappend port "    END"
  return $port
}

# The written abstract may block its layers over the bounding rectangle only
set lines   {}
set section ""
set pin     ""
set found   {}
set written {}
foreach line $abstract {
  if { $section eq "" && [regexp {^  PIN (\S+)$} $line -> pin] } {
    set section pin
  } elseif { $section eq "pin" && $line eq "  END $pin" } {
    set section ""
  } elseif { $section eq "" && [string match "  OBS*" $line] } {
    set section obstruction
    continue
  } elseif { $section eq "obstruction" } {
    if { $line eq "  END" } {
      lappend lines {*}$obstruction
      dict set written OBS 1
      set section ""
    } elseif { [regexp {^\s+LAYER (\S+) ;} $line -> layer] } {
      if { $layer ni [concat $blocked_layers $top_layers $dropped_layers OVERLAP] } {
        error "abstract: the written abstract blocks $layer, which this script does not follow"
      }
      lappend found $layer
    } elseif { [regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1] } {
      foreach value [list $x0 $y0 $x1 $y1] bound $bounds {
        if { abs($value - $bound) > 0.001 } {
          error "abstract: obstruction $x0 $y0 $x1 $y1 is not the outline's bounding rectangle"
        }
      }
    } else {
      error "abstract: obstruction line not understood: $line"
    }
    continue
  }

  # Ports of a supply pin are replaced by its straps
  if { $section eq "pin" && [dict exists $straps $pin] } {
    if { $line eq "    PORT" } {
      set section port
      if { ![dict exists $written $pin] } {
        lappend lines {*}[supply_port [dict get $straps $pin]]
        dict set written $pin 1
      }
      continue
    }
  } elseif { $section eq "port" } {
    if { $line eq "    END" } {
      set section pin
    }
    continue
  }
  lappend lines $line
}
puts "Abstract: written abstract blocked [lsort -unique $found]"
foreach name [concat [dict keys $straps] OBS] {
  if { ![dict exists $written $name] } {
    error "abstract: the written abstract has no [expr { $name eq "OBS" ? "obstruction" : "port of $name" }]"
  }
}

set file [open $folder/$top.lef w]
puts $file [join $lines \n]
close $file

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The kit ships one nominal set of extraction rules, which gives the typical
# file. The sign-off's slow and fast corners scale that extraction's wire
# capacitance by 1.12 and 0.88 through the SPEF capacitance unit and leave the
# resistance as it is, so the slow and fast files are written the same way.
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
write_spef $folder/${top}_typ.spef

set file [open $folder/${top}_typ.spef]
set nominal [read $file]
close $file
foreach {corner capacitance} {slow 1.12 fast 0.88} {
  if { [regsub -line {^\*C_UNIT 1 PF$} $nominal "*C_UNIT $capacitance PF" scaled] != 1 } {
    error "parasitics: no capacitance unit of 1 PF in ${top}_typ.spef"
  }
  set file [open $folder/${top}_$corner.spef w]
  puts -nonewline $file $scaled
  close $file
}
unset nominal scaled

# ------------------------------------------------------------------------------
# Pin list
# ------------------------------------------------------------------------------

# The edge is the outline segment under the pin. An inner segment is a wall
# of a notch, named by the side of the notch that it stands on.
proc edge { outline bounds x y } {
  lassign $bounds west south east north
  foreach segment [segments $outline] {
    lassign $segment x0 y0 x1 y1
    if { $x0 == $x1 && abs($x - $x0) < 1.0 && $y >= min($y0, $y1) && $y <= max($y0, $y1) } {
      if { $x0 == $west } { return west }
      if { $x0 == $east } { return east }
      return [expr { [inside $outline [expr { $x0 + 1.0 }] $y] ? "notch east wall" : "notch west wall" }]
    }
    if { $y0 == $y1 && abs($y - $y0) < 1.0 && $x >= min($x0, $x1) && $x <= max($x0, $x1) } {
      if { $y0 == $south } { return south }
      if { $y0 == $north } { return north }
      return [expr { [inside $outline $x [expr { $y0 + 1.0 }]] ? "notch north wall" : "notch south wall" }]
    }
  }
  error "pin at ($x, $y) lies on no edge of the outline"
}

# Clock, interface and budgets by port name, first match. A lane pin's number
# fills in the wildcard of its clock and budgets, and a scan port's chain
# number its clock. Budgets at the AXI, AHB and scan ports count from the
# mean arrival of their clock at the block's registers, and those of the
# SDRAM pins from the clock pins. A budget "delay MAX MIN" is an input or
# output delay, and "delay MAX MIN CLOCK" names a clock of its own.
set ports {
  clk_core     clk_core  "core clock"                 "clock 7.5 ns"
                                                      "clock 40 ns"
  clk_mem      clk_mem   "SDRAM clock"                "clock 10 ns"
                                                      "clock 40 ns"
  rck*         rck*      "SDRAM return clock"         "clock 10 ns of unknown phase"
                                                      "clock 40 ns"
  hclk         hclk      "AHB clock"                  "clock 20 ns"
                                                      "clock 40 ns"
  rst_core_n   clk_core  "reset"                      "asserted asynchronously, released within 7.5 ns to every register"
                                                      "asserted asynchronously, released within 7.5 ns to every register"
  rst_mem_n    clk_mem   "reset"                      "asserted asynchronously, released within 7.5 ns to every register"
                                                      "asserted asynchronously, released within 7.5 ns to every register"
  hresetn      hclk      "reset"                      "asserted asynchronously, released within 7.5 ns to every register"
                                                      "asserted asynchronously, released within 7.5 ns to every register"
  axi_*        clk_core  "AXI4 slave"                 "delay 2.8 0"
                                                      "delay 10 0"
  ahb_*        hclk      "AHB-Lite slave"             "delay 9 0"
                                                      "delay 10 0"
  lane*_ck     lane*_ck  "SDRAM forwarded clock"      "clk_mem inverted, within 0.8 ns of the lane's pins"
                                                      "clk_mem inverted"
  lane*_dq_i*  rck*      "SDRAM read data"            "input 4.5 ns max / 1.5 ns min after rck* at the pin, captured on the next edge"
                                                      "delay 10 0"
  lane*_dq_oe* lane*_ck  "SDRAM data output enable"   "valid 3.5 ns before to 1.5 ns after each rise of lane*_ck at the pin"
                                                      "delay 10 0 clk_mem"
  lane*_dq_o*  lane*_ck  "SDRAM write data"           "valid 3.5 ns before to 1.5 ns after each rise of lane*_ck at the pin"
                                                      "delay 10 0 clk_mem"
  lane*_dqm*   lane*_ck  "SDRAM data mask"            "valid 3.5 ns before to 1.5 ns after each rise of lane*_ck at the pin"
                                                      "delay 10 0 clk_mem"
  sd_*         "lane0_ck lane1_ck lane2_ck" "SDRAM command"
                                                      "valid 3.5 ns before to 1.5 ns after each rise of lane0_ck, lane1_ck and lane2_ck at the pin"
                                                      "delay 10 0 clk_mem"
  scan_en      -         "scan enable"                "held at 0"
                                                      "held at 1"
  test_mode    -         "test mode"                  "held at 0"
                                                      "held at 1"
  scan_in*     chain     "scan chain input"           "held at 0"
                                                      "delay 10 0"
  scan_out*    chain     "scan chain output"          "constant 0"
                                                      "delay 10 0"
}

# A grade's clk_core period, which is also its crossing bound, stands in
# for release 1.x's 7.5 ns
set core_period [expr { [info exists ::env(HANDOFF_CORE_PERIOD)] ? $::env(HANDOFF_CORE_PERIOD) : 7.5 }]
set ports [string map [list "clock 7.5 ns" "clock $core_period ns" "within 7.5 ns" "within $core_period ns"] $ports]
set chain_clocks {0 clk_core 1 clk_core 2 clk_core 3 clk_mem 4 rck0 5 rck1 6 rck2 7 hclk}

proc budget { text direction clock } {
  if { ![regexp {^delay (\S+) (\S+)(?: (\S+))?$} $text -> max min own] } {
    return $text
  }
  if { $own ne "" } {
    set clock $own
  }
  return [format "%s %s ns max / %s ns min %s %s" $direction $max $min \
            [expr { $direction eq "input" ? "after" : "before" }] $clock]
}

proc csv_row { fields } {
  set quoted {}
  foreach field $fields {
    if { [regexp {[,"]} $field] } {
      set field "\"[string map {\" \"\"} $field]\""
    }
    lappend quoted $field
  }
  return [join $quoted ,]
}

# One row for each pin shape: a signal pin has one, a supply pin one for
# each strap, which lies over the core and has no edge
set csv [open $folder/${top}_pins.csv w]
puts $csv [csv_row {name direction edge layer x_um y_um clock interface budget shift_budget}]
dict for {name shapes} $straps {
  set use [expr { [[$block findNet $name] getSigType] eq "POWER" ? "power" : "ground" }]
  foreach strap [lsort -index 0 $shapes] {
    lassign $strap layer x0 y0 x1 y1
    puts $csv [csv_row [list $name inout area $layer [format %.3f [expr { ($x0 + $x1) / 2.0 }]] \
                          [format %.3f [expr { ($y0 + $y1) / 2.0 }]] - $use - -]]
  }
}
foreach record [regexp -all -inline -- {- \S+ \+ NET [^;]*;} $records] {
  if { [regexp {USE (POWER|GROUND)} $record] } {
    continue
  }
  regexp {^- (\S+)} $record -> name
  regexp {DIRECTION (\S+)} $record -> direction
  regexp {(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $record -> origin_x origin_y orientation
  if { $orientation ne "N" } {
    error "pin $name is turned ($orientation), which the pin list does not follow"
  }
  set direction [string tolower $direction]

  set interface ""
  foreach {pattern clock interface functional shift} $ports {
    if { [string match $pattern $name] } {
      break
    }
    set interface ""
  }
  if { $interface eq "" } {
    error "pin $name has no row in the budget table of the pin list"
  }
  if { [regexp {^(?:lane|rck)(\d)} $name -> lane] } {
    set clock      [string map [list * $lane] $clock]
    set functional [string map [list * $lane] $functional]
    set shift      [string map [list * $lane] $shift]
  }
  if { $clock eq "chain" } {
    if { ![regexp {\[(\d+)\]$} $name -> chain] || ![dict exists $chain_clocks $chain] } {
      error "pin $name belongs to no scan chain of the pin list"
    }
    set clock [dict get $chain_clocks $chain]
  }

  set shapes [regexp -all -inline -- {LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $record]
  if { [llength $shapes] != 6 } {
    error "pin $name has [expr { [llength $shapes] / 6 }] shapes, not one"
  }
  lassign $shapes match layer left bottom right upper
  set x [expr { ($origin_x + ($left + $right) / 2.0) / $scale }]
  set y [expr { ($origin_y + ($bottom + $upper) / 2.0) / $scale }]
  puts $csv [csv_row [list $name $direction [edge $outline $bounds $x $y] $layer \
                        [format %.3f $x] [format %.3f $y] $clock $interface \
                        [budget $functional $direction $clock] [budget $shift $direction $clock]]]
}
close $csv
