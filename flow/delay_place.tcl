# ==============================================================================
# delay_place.tcl : delay segments fixed in one arrangement
# ==============================================================================

# Every segment gets the same arrangement of its 84 cells, so that all ten
# have the same wires and delays. The cells are fixed before global
# placement, and the registers around them are placed up to them.
source [file join [file dirname [info script]] delay_segments.tcl]

# The stock flow sources this file inside a proc; the procs below share
# these settings as globals
global site_width row_height rows core_west core_south

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
proc um { dbu } { return [expr { $dbu / double([[ord::get_db_block] getDbUnitsPerMicron]) }] }
proc dbu { um } { return [expr { round($um * [[ord::get_db_block] getDbUnitsPerMicron]) }] }

set site_width   0.48
set row_height   3.78
set search_limit 300.0

# ------------------------------------------------------------------------------
# Room
# ------------------------------------------------------------------------------

# Fences, blockages and macros with their halo are kept clear, and rows lie
# under the whole of an arrangement.
set halo $::env(MACRO_HALO)
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [$row getOrient]]
}
set core_west  [tcl::mathfunc::min {*}[lmap row $rows { lindex $row 0 }]]
set core_south [tcl::mathfunc::min {*}[lmap row $rows { lindex $row 1 }]]

set ::delay_place_taken {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend ::delay_place_taken [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend ::delay_place_taken [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" } {
    set box [$inst getBBox]
    lappend ::delay_place_taken [list [expr { [um [$box xMin]] - $halo }] [expr { [um [$box yMin]] - $halo }] \
                                      [expr { [um [$box xMax]] + $halo }] [expr { [um [$box yMax]] + $halo }]]
  }
}

proc free { box } {
  global rows
  lassign $box x0 y0 x1 y1
  set covered 0.0
  foreach row $rows {
    lassign $row a0 b0 a1 b1
    if { $b0 >= $y0 - 0.001 && $b1 <= $y1 + 0.001 && $a0 <= $x0 + 0.001 && $a1 >= $x1 - 0.001 } {
      set covered [expr { $covered + $b1 - $b0 }]
    }
  }
  if { $covered < $y1 - $y0 - 0.001 } {
    return 0
  }
  foreach other $::delay_place_taken {
    lassign $other a0 b0 a1 b1
    if { $x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1 } {
      return 0
    }
  }
  return 1
}

proc snap_x { x } {
  global core_west site_width
  return [expr { $core_west + round(($x - $core_west) / $site_width) * $site_width }]
}

# Every segment starts on a row of the core's first row's orientation, so
# that none is the flipped image of another
proc snap_y { y } {
  global core_south row_height
  return [expr { $core_south + 2 * round(($y - $core_south) / $row_height / 2) * $row_height }]
}

proc row_orient { y } {
  global rows
  foreach row $rows {
    if { abs([lindex $row 1] - $y) < 0.001 } {
      return [lindex $row 4]
    }
  }
  utl::error FLW 983 "No row at y $y um for a delay segment."
}

# ------------------------------------------------------------------------------
# Arrangement of one segment
# ------------------------------------------------------------------------------

# Rows 0 to 3 hold the taps in a snake, row 0 from west to east: each group
# of four stages is followed by the first-level mux of its taps, and each
# row's second-level mux stands in its middle. The root mux sits in row 4
# above them, so that no mux drives a wire longer than half a row. The
# input is the empty place of stage 0 at the west end of row 0, the output
# the root mux. A site is left after every mux for pin access.
proc cell_roles { segment insts } {
  set roles {}
  foreach inst $insts {
    set name [$inst getName]
    if { [regexp {\.u_stage\\?\[(\d+)\\?\]\.u_cell$} $name -> stage] } {
      dict set roles stage$stage $inst
    } elseif { [regexp {\.u_level\\?\[(\d)\\?\]\.u_mux\\?\[(\d+)\\?\]\.u_cell$} $name -> level mux] } {
      dict set roles mux$level.$mux $inst
    } else {
      utl::error FLW 984 "Delay segment $segment holds $name, which is neither a stage nor a mux."
    }
  }
  if { [dict size $roles] != 84 } {
    utl::error FLW 985 "Delay segment $segment has [dict size $roles] of its 84 cells."
  }
  return $roles
}

proc width_of { inst } {
  return [um [[$inst getMaster] getWidth]]
}

# Offsets of each cell's lower-left corner from the segment's, in um and rows
proc arrangement { segment insts } {
  global site_width
  set roles  [cell_roles $segment $insts]
  set buffer [width_of [dict get $roles stage1]]
  set places {}
  set width  0.0
  for { set row 0 } { $row < 4 } { incr row } {
    set slots {}
    for { set group [expr { 4 * $row }] } { $group < 4 * $row + 4 } { incr group } {
      for { set tap [expr { 4 * $group }] } { $tap < 4 * $group + 4 } { incr tap } {
        if { $tap == 0 } {
          lappend slots [list {} $buffer]
        } else {
          set inst [dict get $roles stage$tap]
          lappend slots [list $inst [width_of $inst]]
        }
      }
      set inst [dict get $roles mux0.$group]
      lappend slots [list $inst [expr { [width_of $inst] + $site_width }]]
      if { $group % 4 == 1 } {
        set inst [dict get $roles mux1.$row]
        lappend slots [list $inst [expr { [width_of $inst] + $site_width }]]
      }
    }
    if { $row % 2 } {
      set slots [lreverse $slots]
    }
    set x 0.0
    foreach slot $slots {
      lassign $slot inst slot_width
      if { $inst ne "" } {
        lappend places [list $inst $x $row]
      }
      if { $inst eq [dict get $roles mux1.$row] } {
        set root_x $x
      }
      set x [expr { $x + $slot_width }]
    }
    set width [expr { max($width, $x) }]
  }
  lappend places [list [dict get $roles mux2.0] $root_x 4]
  return [list $width 5 $places $root_x]
}

# Places one segment with its lower-left corner at x, y. A mirrored segment
# has its input and output on the east side. FIRM cells stay where they are
# through placement and repair, and DEF writes them as FIXED.
proc place_segment { segment insts x y mirrored } {
  global row_height
  lassign [arrangement $segment $insts] width row_count places
  foreach place $places {
    lassign $place inst offset row
    set row_y  [expr { $y + $row * $row_height }]
    set orient [row_orient $row_y]
    set cell_x [expr { $x + $offset }]
    if { $mirrored } {
      set cell_x [expr { $x + $width - $offset - [width_of $inst] }]
      set orient [dict get {R0 MY MX R180} $orient]
    }
    $inst setOrient $orient
    $inst setLocation [dbu $cell_x] [dbu $row_y]
    $inst setPlacementStatus FIRM
  }
}

# ------------------------------------------------------------------------------
# Segments by line
# ------------------------------------------------------------------------------

set master_segments {}
set lane_segments   {}
dict for { segment insts } [::delay_segments] {
  if { [regexp {u_launch\.u_delay\.g_segment\\?\[(\d)\\?\]\.u_segment$} $segment -> index] } {
    dict set master_segments $index $insts
  } elseif { [regexp {g_lane\\?\[(\d)\\?\]\.u_lane\.u_(rise|fall)_delay$} $segment -> lane copy] } {
    dict set lane_segments $lane $copy $insts
  } else {
    utl::error FLW 986 "Delay segment $segment belongs to no known line."
  }
}
if { [dict size $master_segments] != 4 || [dict size $lane_segments] != 3 } {
  utl::error FLW 987 "Found [dict size $master_segments] master and [dict size $lane_segments] lane delay segments."
}

# Every segment has the same outline
lassign [arrangement master [dict get $master_segments 0]] segment_width segment_rows places root_x
set segment_width  [expr { ceil($segment_width / $site_width - 0.001) * $site_width }]
set segment_height [expr { $segment_rows * $row_height }]
set segment_pitch  [expr { ($segment_rows + $segment_rows % 2) * $row_height }]
set segment_gap    [expr { 10 * $site_width }]

proc centre { insts } {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [$inst getLocation] inst_x inst_y
    set x [expr { $x + [um $inst_x] / [llength $insts] }]
    set y [expr { $y + [um $inst_y] / [llength $insts] }]
  }
  return [list $x $y]
}

proc claim { name box } {
  lappend ::delay_place_taken $box
  lassign $box x0 y0 x1 y1
  puts [format "Delay place: %s in %.1f x %.1f um at (%.1f, %.1f)" $name \
          [expr { $x1 - $x0 }] [expr { $y1 - $y0 }] $x0 $y0]
}

# ------------------------------------------------------------------------------
# Master line
# ------------------------------------------------------------------------------

# The four segments climb in steps, each input on the row above the row
# after the last output, as near to the first placement of their cells as
# room allows
set insts [concat {*}[dict values $master_segments]]
lassign [centre $insts] centre_x centre_y
set width  [expr { 3 * $root_x + $segment_width }]
set height [expr { 3 * $segment_pitch + $segment_height }]
set west   [snap_x [expr { $centre_x - $width / 2 }]]
set south  [snap_y [expr { $centre_y - $height / 2 }]]

set found {}
for { set ring 0 } { $ring * $row_height <= $search_limit && $found eq "" } { incr ring } {
  set steps_x [expr { int(ceil($ring * $row_height / $site_width)) }]
  foreach {dx dy} [list 0 $ring 0 -$ring $steps_x 0 -$steps_x 0 $steps_x $ring -$steps_x $ring \
                        $steps_x -$ring -$steps_x -$ring] {
    set x [expr { $west + $dx * $site_width }]
    set y [expr { $south + $dy * $row_height }]
    set box [list $x $y [expr { $x + $width }] [expr { $y + $height }]]
    if { [free $box] } {
      set found $box
      break
    }
  }
}
if { $found eq "" } {
  utl::error FLW 982 "No room for the master delay line within $search_limit um of its cells."
}
lassign $found x y
foreach index {0 1 2 3} {
  place_segment master$index [dict get $master_segments $index] \
    [expr { $x + $index * $root_x }] [expr { $y + $index * $segment_pitch }] 0
}
claim "master line" $found

# ------------------------------------------------------------------------------
# Lane segments
# ------------------------------------------------------------------------------

# A lane's two segments stand one above the other with a free row between
# them, mirrored so that their inputs face east, fall below and rise above.
# East of them, in a column one site away, each token register sits at its
# segment's input row with its plain synchroniser's first stage above it.
# The delayed synchroniser's first stage sits right above its segment's root
# mux. At the notch wall the column is the fence's own west edge; along the
# south edge the block lies north of the fence, across from the
# synchronisers' first placement. What lies outside the fence is added to
# it, so that the registers stay on the lane's clock leaves.
proc lane_cell { lane pattern } {
  set cells [get_cells -quiet [format $pattern $lane]]
  if { [llength $cells] != 1 } {
    utl::error FLW 988 "Lane $lane has [llength $cells] cells matching [format $pattern $lane]."
  }
  return [sta::sta_to_db_inst $cells]
}

# Rows from the block's south edge. Rows 2 and 8 of the column take the
# buffers that drive each token's other loads (below), and tok_fall's own
# clock inverter sits beside its buffer.
set column_rows {
  tok_fall          0  u_launch.u_exec.tok_fall\[%d\]*
  fall_sync         1  u_rpath.g_lane\[%d\].u_lane.u_fall_sync.sync_stage1*
  tok_rise          6  u_launch.u_exec.tok_rise\[%d\]*
  rise_sync         7  u_rpath.g_lane\[%d\].u_lane.u_rise_sync.sync_stage1*
}
set fanout_rows {tok_fall 2 tok_rise 8}
set delayed_rows {
  fall_delayed_sync 5  u_rpath.g_lane\[%d\].u_lane.u_fall_delayed_sync.sync_stage1*
  rise_delayed_sync 11 u_rpath.g_lane\[%d\].u_lane.u_rise_delayed_sync.sync_stage1*
}
set root_width [um [[[ord::get_db] findMaster sg13g2_mux4_1] getWidth]]

proc place_fixed { inst x y } {
  $inst setOrient [row_orient $y]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
}

set column_cells {}
set fanout_spots {}
set fanout_width [um [[[ord::get_db] findMaster sg13g2_buf_1] getWidth]]
for { set lane 0 } { $lane < 3 } { incr lane } {
  set region [$block findRegion lane$lane]
  if { $region eq "NULL" } {
    utl::error FLW 989 "Lane $lane has no fence."
  }
  set fence [lindex [$region getBoundaries] 0]
  set fence_west  [um [$fence xMin]]
  set fence_south [um [$fence yMin]]
  set fence_east  [um [$fence xMax]]
  set fence_north [um [$fence yMax]]

  set column {}
  set column_width 0.0
  foreach { name row pattern } $column_rows {
    set inst [lane_cell $lane $pattern]
    dict set column $name [list $inst $row]
    set column_width [expr { max($column_width, [width_of $inst]) }]
  }
  set delayed {}
  foreach { name row pattern } $delayed_rows {
    dict set delayed $name [list [lane_cell $lane $pattern] $row]
  }
  set syncs [lmap name {fall_sync rise_sync} { lindex [dict get $column $name] 0 }]
  foreach item [dict values $delayed] {
    lappend syncs [lindex $item 0]
  }
  lassign [centre $syncs] anchor_x anchor_y

  # The anchor is held to the fence's extent, as the first placement of the
  # synchronisers may lie past it
  set width  [expr { $segment_width + $site_width + $column_width }]
  set height [expr { $segment_pitch + $segment_height + $row_height }]
  set anchor_x [expr { min(max($anchor_x, $fence_west + $width / 2), $fence_east - $width / 2) }]
  set anchor_y [expr { min(max($anchor_y, $fence_south + $height / 2), $fence_north - $height / 2) }]
  if { $fence_east - $fence_west > $fence_north - $fence_south } {
    set x    [snap_x [expr { $anchor_x - $width / 2 }]]
    set y    [expr { $core_south + 2 * ceil(($fence_north - $core_south) / $row_height / 2 - 0.001) * $row_height }]
    set step [list $site_width 0]
    set wall 0
  } else {
    set x    [expr { $core_west + ceil(($fence_west - $core_west) / $site_width - 0.001) * $site_width \
                     - $site_width - $segment_width }]
    set y    [snap_y [expr { $anchor_y - $height / 2 }]]
    set step [list 0 $row_height]
    set wall 1
  }

  # Slide along the edge, each way in turn, until the room is free; at the
  # wall only the segments need room outside the fence
  set found {}
  lassign $step step_x step_y
  for { set index 0 } { $index <= 2 * $search_limit / max($step_x, $step_y) && $found eq "" } { incr index } {
    set shift [expr { ($index % 2 ? -1 : 1) * (($index + 1) / 2) }]
    set box_x [expr { $x + $shift * $step_x }]
    set box_y [expr { $y + $shift * $step_y }]
    set box   [list $box_x $box_y [expr { $box_x + ($wall ? $segment_width : $width) }] [expr { $box_y + $height }]]
    if { [free $box] } {
      set found [list $box_x $box_y [expr { $box_x + $width }] [expr { $box_y + $height }]]
    }
  }
  if { $found eq "" } {
    utl::error FLW 990 "No room for the delay segments of lane $lane within $search_limit um of its fence."
  }
  lassign $found box_x box_y box_east box_north

  place_segment lane$lane.fall [dict get $lane_segments $lane fall] $box_x $box_y 1
  place_segment lane$lane.rise [dict get $lane_segments $lane rise] $box_x [expr { $box_y + $segment_pitch }] 1

  set column_x [expr { $box_x + $segment_width + $site_width }]
  if { !$wall } {
    odb::dbBox_create $region [dbu $column_x] [dbu $box_y] [dbu $box_east] [dbu $box_north]
  }
  dict for { name item } $column {
    lassign $item inst row
    place_fixed $inst $column_x [expr { $box_y + $row * $row_height }]
    lappend column_cells $inst
  }
  # Above each mirrored root mux, in a box of its own added to the fence
  set root_west [expr { $box_x + $segment_width - $root_x - $root_width }]
  dict for { name item } $delayed {
    lassign $item inst row
    set flop_x [snap_x [expr { $root_west + ($root_width - [width_of $inst]) / 2 }]]
    set flop_y [expr { $box_y + $row * $row_height }]
    place_fixed $inst $flop_x $flop_y
    odb::dbBox_create $region [dbu $flop_x] [dbu $flop_y] \
      [dbu [expr { $flop_x + [width_of $inst] }]] [dbu [expr { $flop_y + $row_height }]]
    lappend column_cells $inst
  }

  dict for { name row } $fanout_rows {
    dict set fanout_spots [[lindex [dict get $column $name] 0] getName] \
      [list $column_x [expr { $box_y + $row * $row_height }]]
  }
  set inverter [$block findInst clkinv_tok_fall_$lane]
  if { $inverter eq "NULL" } {
    utl::error FLW 993 "Lane $lane has no clock inverter of its own for tok_fall."
  }
  place_fixed $inverter [expr { $column_x + $fanout_width + $site_width }] \
    [expr { $box_y + [dict get $fanout_rows tok_fall] * $row_height }]
  lappend column_cells $inverter
  claim "lane $lane segments" $found
}

# ------------------------------------------------------------------------------
# Nets at the segments
# ------------------------------------------------------------------------------

# Repair must not buffer a segment's input or output, or a token's path to
# its plain synchroniser, since each would shift one copy against the other.
# Each such net keeps only the segment, its synchroniser and one buffer that
# drives everything else it reached (scan, the token's own feedback and the
# probe's copy), and is then held.
proc segment_net { pin } {
  set net [$pin getNet]
  if { $net eq "NULL" } {
    utl::error FLW 991 "Pin [[$pin getInst] getName]/[[$pin getMTerm] getName] of a delay line is open."
  }
  return $net
}

proc hold_net { net kept } {
  set others {}
  foreach pin [$net getITerms] {
    if { [$pin isInputSignal] && [$pin getInst] ni $kept } {
      lappend others [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]]
    }
  }
  set buffer {}
  if { [llength $others] } {
    set driver [$net getFirstOutput]
    lassign [[$driver getInst] getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_1 -location [list [um $x] [um $y]] \
      -buffer_name delay_fanout -net_name delay_fanout_net -load_pins $others
    set first [sta::sta_to_db_pin [lindex $others 0]]
    set buffer [[[$first getNet] getFirstOutput] getInst]
  }
  $net setDoNotTouch 1
  return $buffer
}

set held 0
set moved 0
set sampler [get_cells -quiet u_launch.u_delay.u_line_sync.sync_stage1*]
if { [llength $sampler] != 1 } {
  utl::error FLW 992 "The master line has [llength $sampler] samplers."
}
set line_ends {}
dict for { index insts } $master_segments {
  set roles [cell_roles master$index $insts]
  if { $index < 3 } {
    set next [dict get $master_segments [expr { $index + 1 }]]
  } else {
    set next [list [sta::sta_to_db_inst $sampler]]
  }
  lappend line_ends [list [dict get $roles stage1] A $insts]
  lappend line_ends [list [dict get $roles mux2.0] X $next]
}
for { set lane 0 } { $lane < 3 } { incr lane } {
  foreach copy { rise fall } {
    set insts [dict get $lane_segments $lane $copy]
    set roles [cell_roles lane$lane.$copy $insts]
    set plain   [lane_cell $lane "u_rpath.g_lane\[%d\].u_lane.u_${copy}_sync.sync_stage1*"]
    set delayed [lane_cell $lane "u_rpath.g_lane\[%d\].u_lane.u_${copy}_delayed_sync.sync_stage1*"]
    lappend line_ends [list [dict get $roles stage1] A [concat $insts [list $plain]]]
    lappend line_ends [list [dict get $roles mux2.0] X [list $delayed]]
  }
}
foreach end $line_ends {
  lassign $end inst pin kept
  set net [segment_net [$inst findITerm $pin]]
  if { [$net isDoNotTouch] } {
    continue
  }
  set driver [[$net getFirstOutput] getInst]
  set buffer [hold_net $net $kept]
  incr held
  if { $buffer eq "" } {
    continue
  }
  incr moved

  # A token's buffer is fixed in the lane's column, so that every token net
  # has the same wire to it
  if { [dict exists $fanout_spots [$driver getName]] } {
    place_fixed $buffer {*}[dict get $fanout_spots [$driver getName]]
    lappend column_cells $buffer
  }
}
# The stock step buffers no port whose only load is held, so a port that
# reaches a column cell alone (the scan input of a chain that a token
# register leads) gets its buffer here, at the port. Ports with more loads
# get their trees from repair as before.
set port_buffers 0
foreach inst $column_cells {
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if { ![$pin isInputSignal] || $net eq "NULL" || [llength [$net getBTerms]] == 0
         || [llength [$net getITerms]] != 1 } {
      continue
    }
    set box [[lindex [$net getBTerms] 0] getBBox]
    insert_buffer -buffer_cell sg13g2_buf_1 \
      -location [list [um [expr { ([$box xMin] + [$box xMax]) / 2 }]] [um [expr { ([$box yMin] + [$box yMax]) / 2 }]]] \
      -buffer_name delay_port -net_name delay_port_net \
      -load_pins [get_pins [$inst getName]/[[$pin getMTerm] getName]]
    incr port_buffers
  }
}

# The column's cells keep their size, so every lane drives and loads its
# segments alike
foreach inst $column_cells {
  $inst setDoNotTouch 1
}
puts "Delay place: $held nets at the segments held, $moved of them with a buffer for their other loads"
puts "Delay place: $port_buffers ports buffered before a column cell"
