# ==============================================================================
# handoff.tcl : netlist, abstract, parasitics and pin list
# ==============================================================================

set folder $::env(HANDOFF_DIR)
set top    $::env(HANDOFF_TOP)

read_db $::env(HANDOFF_DB)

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

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

# Antenna diodes stay in the netlist, because they load their nets and the
# SPEF names them.
write_verilog -remove_cells $::env(HANDOFF_PHYSICAL_CELLS) $folder/$top.v

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

# No signal of the top may cross the block, so every layer that it uses is
# blocked whole.
write_abstract_lef -bloat_occupied_layers $folder/$top.lef

# The abstract blocks the outline's bounding rectangle, notch included, where
# the top places other logic. Each blocked rectangle is cut back to the
# outline, and the outline is given on the overlap layer too.
set bands {}
foreach band [bands $outline] {
  lappend bands [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}$band]
}
set file [open $folder/$top.lef]
set abstract [split [read -nonewline $file] \n]
close $file

set lines      {}
set obstructed 0
foreach line $abstract {
  if { [string match "  OBS*" $line] } {
    set obstructed 1
  } elseif { $obstructed && [regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1] } {
    foreach value [list $x0 $y0 $x1 $y1] bound $bounds {
      if { abs($value - $bound) > 0.001 } {
        error "abstract: obstruction $x0 $y0 $x1 $y1 is not the outline's bounding rectangle"
      }
    }
    lappend lines {*}$bands
    continue
  } elseif { $obstructed && $line eq "  END" } {
    lappend lines "    LAYER OVERLAP ;" {*}$bands
    set obstructed 0
  }
  lappend lines $line
}
set file [open $folder/$top.lef w]
puts $file [join $lines \n]
close $file

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The kit's rules hold one set of wire models, so both corners get the
# same extraction and differ in their cell views only.
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
write_spef $folder/${top}_slow.spef
write_spef $folder/${top}_fast.spef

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

# Clock and interface by port name, first match. A lane pin's number fills
# in the wildcard of its clock.
set interfaces {
  clk_core     { clk_core  "core clock" }
  clk_mem      { clk_mem   "SDRAM clock" }
  rck*         { rck*      "SDRAM return clock" }
  hclk         { hclk      "AHB clock" }
  rst_core_n   { clk_core  "reset" }
  rst_mem_n    { clk_mem   "reset" }
  hresetn      { hclk      "reset" }
  axi_*        { clk_core  "AXI4 slave" }
  ahb_*        { hclk      "AHB-Lite slave" }
  lane*_ck     { lane*_ck  "SDRAM forwarded clock" }
  lane*_dq_i*  { rck*      "SDRAM read data" }
  lane*_dq_oe* { lane*_ck  "SDRAM data output enable" }
  lane*_dq_o*  { lane*_ck  "SDRAM write data" }
  lane*_dqm*   { lane*_ck  "SDRAM data mask" }
  sd_*         { "lane0_ck lane1_ck lane2_ck" "SDRAM command" }
  scan_en      { -         "scan enable" }
  test_mode    { -         "test mode" }
  scan_in*     { "chain clock" "scan chain input" }
  scan_out*    { "chain clock" "scan chain output" }
  VDD          { -         "power" }
  VSS          { -         "ground" }
}

# One row for each pin shape: a signal pin has one, a supply pin one for
# each strap, which lies over the core and has no edge
set csv [open $folder/${top}_pins.csv w]
puts $csv "pin,direction,layer,x_um,y_um,edge,clock,interface"
foreach record [regexp -all -inline -- {- \S+ \+ NET [^;]*;} $records] {
  regexp {^- (\S+)} $record -> name
  regexp {DIRECTION (\S+)} $record -> direction
  regexp {(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $record -> origin_x origin_y orientation
  if { $orientation ne "N" } {
    error "pin $name is turned ($orientation), which the pin list does not follow"
  }

  set interface ""
  dict for {pattern fields} $interfaces {
    if { [string match $pattern $name] } {
      lassign $fields clock interface
      break
    }
  }
  if { $interface eq "" } {
    error "pin $name belongs to no interface of the pin list"
  }
  if { [regexp {^(?:lane|rck)(\d)} $name -> lane] } {
    set clock [string map [list * $lane] $clock]
  }

  set shapes [regexp -all -inline -- {LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $record]
  foreach {match layer left bottom right upper} $shapes {
    set x [expr { ($origin_x + ($left + $right) / 2.0) / $scale }]
    set y [expr { ($origin_y + ($bottom + $upper) / 2.0) / $scale }]
    set side [expr { [regexp {USE (POWER|GROUND)} $record] ? "area" : [edge $outline $bounds $x $y] }]
    puts $csv [join [list $name [string tolower $direction] $layer \
                       [format %.3f $x] [format %.3f $y] $side $clock $interface] ,]
  }
}
close $csv
