# ==============================================================================
# lane_regions.tcl : lane and command registers under their pins
# ==============================================================================

# The notch wall pins are placed first, as the pin step does again later, so
# that lane 2 and the command group can be fenced beside them before the
# first global placement orders the scan chains.
source [file join [file dirname [info script]] pin_place.tcl]

set block  [ord::get_db_block]
proc dbu { um } { return [expr { round($um * [[ord::get_db_block] getDbUnitsPerMicron]) }] }

# ------------------------------------------------------------------------------
# Core outline
# ------------------------------------------------------------------------------

set core_box   [$block getCoreArea]
set core_west  [um [$core_box xMin]]
set core_south [um [$core_box yMin]]
set margin_x   [expr { $core_west - [um [$die_box xMin]] }]
set wall_core  [expr { $wall_x - $margin_x }]

# The placer keeps every other cell out of a region, so each region is
# sized to its own registers at this density, and the logic around them
# lies next to it.
set density      $::env(LANE_REGION_DENSITY)
set south_middle [expr { $wall_x / 2 }]

# ------------------------------------------------------------------------------
# Members
# ------------------------------------------------------------------------------

# Registers that launch onto a set of output ports, or capture from inputs
proc port_registers { patterns } {
  set found {}
  foreach port [get_ports $patterns] {
    if { [get_property $port direction] eq "output" } {
      set pins [get_fanin -to $port -startpoints_only -flat]
    } else {
      set pins [get_fanout -from $port -endpoints_only -flat]
    }
    foreach pin $pins {
      if { ![$pin is_top_level_port] } {
        lappend found [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      }
    }
  }
  return [lsort -unique $found]
}

proc clock_registers { clock } {
  return [lsort -unique [lmap pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    sta::sta_to_db_inst [get_cells -of_objects $pin]
  }]]
}

# A clock gate whose gated clock reaches only members joins them
proc with_clock_gates { members } {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    set output [$inst findITerm GCLK]
    if { $output eq "NULL" || [$output getNet] eq "NULL" } {
      continue
    }
    set inside 1
    foreach pin [[$output getNet] getITerms] {
      if { $pin ne $output && [$pin getInst] ni $members } {
        set inside 0
        break
      }
    }
    if { $inside } {
      lappend gates $inst
    }
  }
  return [concat $members $gates]
}

# A lane's token register pair is launched by clk_mem but read only by the
# lane, so it joins the lane's fence and its clk_mem leaves. tok_fall takes
# the falling edge through an inverter that synthesis shares among the
# lanes; each lane gets its own copy in its fence, or the falling-edge
# registers would hang on the launcher's leaves, apart from their pairs.
proc clock_inverter { lane register } {
  set block  [ord::get_db_block]
  set clock  [$register findITerm CLK]
  set shared [$clock getNet]
  set driver [$shared getFirstOutput]
  if { $driver eq "NULL" || ![string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]] } {
    utl::error FLW 953 "The clock of lane $lane's tok_fall register does not come from an inverter."
  }
  set inverter [$driver getInst]
  set copy [odb::dbInst_create $block [$inverter getMaster] clkinv_tok_fall_$lane]
  set net  [odb::dbNet_create $block clk_mem_tok_fall_$lane]
  $net setSigType CLOCK
  [$copy findITerm A] connect [[$inverter findITerm A] getNet]
  [$copy findITerm Y] connect $net
  $clock disconnect
  $clock connect $net
  lassign [$register getLocation] x y
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED

  # The shared inverter goes once its last register has its own
  if { [llength [$shared getITerms]] == 1 } {
    odb::dbInst_destroy $inverter
    odb::dbNet_destroy $shared
  }
  return $copy
}

proc token_registers { lane } {
  set found {}
  foreach copy { rise fall } {
    set cells [get_cells -quiet "u_launch.u_exec.tok_${copy}\[$lane\]*"]
    if { [llength $cells] != 1 } {
      utl::error FLW 952 "Lane $lane has [llength $cells] tok_${copy} registers."
    }
    lappend found [sta::sta_to_db_inst $cells]
  }
  lappend found [clock_inverter $lane [lindex $found 1]]
  return $found
}

# The lane clock's mux stays with the lane's output registers. Lane 2 keeps
# only its registers at the wall: its FIFO words lie inward, toward the
# alignment, since all of them leaving a narrow strip crowded its edge.
proc lane_members { lane fifo } {
  set mux [[ord::get_db_block] findInst u_launch.u_lane${lane}_clock_out.u_clock_mux]
  if { $mux eq "NULL" } {
    utl::error FLW 951 "The clock mux of lane $lane is missing."
  }
  set registers [clock_registers rck$lane]
  if { !$fifo } {
    set registers [lmap inst $registers {
      if { [string match *.u_capture_fifo.*storage* [$inst getName]] } continue
      set inst
    }]
  }
  return [lsort -unique [with_clock_gates [concat \
    [port_registers "lane${lane}_dq_o* lane${lane}_dqm*"] \
    $registers \
    [token_registers $lane] \
    [list $mux]]]]
}

proc cell_area { insts } {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr { $area + [um [$master getWidth]] * [um [$master getHeight]] }]
  }
  return $area
}

proc fence { name members x1 y1 x2 y2 } {
  set block  [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  set area [expr { ($x2 - $x1) * ($y2 - $y1) }]
  puts [format "Region: %-8s %4d cells in %.0f x %.0f um at (%.0f, %.0f), %.0f%% full" \
          $name [llength $members] [expr { $x2 - $x1 }] [expr { $y2 - $y1 }] $x1 $y1 \
          [expr { 100.0 * [cell_area $members] / $area }]]
}

proc pin_span { patterns } {
  set low  1e9
  set high -1e9
  foreach port [get_ports $patterns] {
    set box [[[ord::get_db_block] findBTerm [get_full_name $port]] getBBox]
    set low  [expr { min($low, [um [$box yMin]]) }]
    set high [expr { max($high, [um [$box yMax]]) }]
  }
  return [list $low $high]
}

# ------------------------------------------------------------------------------
# Lane 2 and command, notch wall
# ------------------------------------------------------------------------------

# Lane 2 runs up the notch wall as far as its pins, and the command
# registers sit above it beside theirs, each as wide as it needs.
lassign [pin_span {lane2_* rck2}] lane2_low lane2_high
lassign [pin_span {sd_*}] command_low command_high
set lane2_top   [expr { min($lane2_high + 10.0, $command_low - 10.0) }]
set command_top [expr { $command_high + 10.0 }]

set members     [lane_members 2 0]
set lane2_width [expr { [cell_area $members] / $density / ($lane2_top - $core_south) }]
fence lane2 $members [expr { $wall_core - $lane2_width }] $core_south $wall_core $lane2_top

set members [with_clock_gates [port_registers sd_*]]
set width   [expr { max(20.0, [cell_area $members] / $density / ($command_top - $lane2_top)) }]
fence command $members [expr { $wall_core - $width }] $lane2_top $wall_core $command_top

# ------------------------------------------------------------------------------
# Lanes 0 and 1, south edge
# ------------------------------------------------------------------------------

# Each lane's capture registers, FIFO storage and output registers sit in a
# band along the south edge under its half of the pins, as deep as they
# need. Lane 1's band ends a channel short of lane 2's strip.
set lane1_east [expr { $wall_core - $lane2_width - $::env(LANE_REGION_CHANNEL) }]
foreach lane {0 1} west [list $core_west $south_middle] east [list $south_middle $lane1_east] {
  set members [lane_members $lane 1]
  set depth   [expr { [cell_area $members] / $density / ($east - $west) }]
  fence lane$lane $members $west $core_south $east [expr { $core_south + $depth }]
}
