# ==============================================================================
# clock_trunks.tcl : clk_mem branch point and leaf groups before the tree
# ==============================================================================

set block [ord::get_db_block]
proc um { dbu } { return [expr { $dbu / double([[ord::get_db_block] getDbUnitsPerMicron]) }] }

# ------------------------------------------------------------------------------
# clk_mem sinks by group
# ------------------------------------------------------------------------------

# The command registers and each lane's output registers with its clock mux
# form one leaf group each, found by the placement region that holds them;
# every other clk_mem sink is the launcher's group.
set root_net [[$block findBTerm clk_mem] getNet]
set leaf_groups {command lane0 lane1 lane2}
foreach group [concat $leaf_groups launcher] {
  set sinks($group) {}
}
foreach pin [$root_net getITerms] {
  if { ![$pin isInputSignal] } {
    continue
  }
  set group launcher
  set owner [[$pin getInst] getGroup]
  if { $owner ne "NULL" && [$owner getName] in $leaf_groups } {
    set group [$owner getName]
  }
  lappend sinks($group) $pin
}

foreach group [concat $leaf_groups launcher] {
  if { [llength $sinks($group)] == 0 } {
    utl::error FLW 961 "clk_mem reaches no sink of the $group group."
  }
}

# The lane clocks' muxes keep the size that matches the output registers'
# clock-to-output delay, through the tree and every repair after it. They
# are left free until here, so that their ports are buffered like the data.
foreach lane {0 1 2} {
  set mux [$block findInst u_launch.u_lane${lane}_clock_out.u_clock_mux]
  if { [[$mux getMaster] getName] ne "sg13g2_mux2_1" } {
    utl::error FLW 962 "The clock mux of lane $lane was resized to [[$mux getMaster] getName]."
  }
  $mux setDoNotTouch 1
}

# ------------------------------------------------------------------------------
# Branch point
# ------------------------------------------------------------------------------

# The branch point lies at the middle of the leaf groups' centres, which
# keeps the longest leg, and so the balanced insertion, shortest. The
# command and lane legs share the path from the pin to it, so their
# forwarded clocks and data see the same variation up to there.
proc centre { pins } {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [[$pin getInst] getLocation] pin_x pin_y
    set x [expr { $x + $pin_x }]
    set y [expr { $y + $pin_y }]
  }
  return [list [expr { $x / [llength $pins] }] [expr { $y / [llength $pins] }]]
}

set xs {}
set ys {}
foreach group $leaf_groups {
  lassign [centre $sinks($group)] x y
  lappend xs $x
  lappend ys $y
}
set branch_x [expr { round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2) }]
set branch_y [expr { round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2) }]

# ------------------------------------------------------------------------------
# Trunk
# ------------------------------------------------------------------------------

# Cells are named clkbuf_mem_NAME, the nets they drive clk_mem_NAME
proc trunk_buffer { name master input_net x y } {
  set block [ord::get_db_block]
  set inst  [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_mem_$name]
  set net   [odb::dbNet_create $block clk_mem_$name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $net
}

set branch_net [trunk_buffer branch sg13g2_buf_8 $root_net $branch_x $branch_y]

set tree_nets {}
foreach group [concat $leaf_groups launcher] {
  set net [trunk_buffer $group sg13g2_buf_4 $branch_net $branch_x $branch_y]
  foreach pin $sinks($group) {
    set inst [$pin getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $pin disconnect
    $pin connect $net
    $inst setDoNotTouch $kept
  }
  lappend tree_nets [$net getName]
  puts [format "Clock trunk: clk_mem_%-8s %4d sinks, branch at (%.0f, %.0f) um" \
          $group [llength $sinks($group)] [um $branch_x] [um $branch_y]]
}

# ------------------------------------------------------------------------------
# Tree nets
# ------------------------------------------------------------------------------

# The tree is built below each leaf group's net and from the pins of the
# other clocks, so the trunk above stays as placed here.
foreach clock {clk_core rck0 rck1 rck2 hclk} {
  lappend tree_nets [[[$block findBTerm $clock] getNet] getName]
}

# ------------------------------------------------------------------------------
# Gated clocks
# ------------------------------------------------------------------------------

# A gated clock gets a tree only where its net is named, and a tree built
# together with the one above it is not balanced against it. The trees
# behind the clock gates are therefore built here, first; the stock step then
# builds the listed nets and balances each gate's sink by the insertion
# delay behind it.
set gated_nets {}
foreach inst [$block getInsts] {
  set output [$inst findITerm GCLK]
  if { $output ne "NULL" && [$output getNet] ne "NULL" } {
    [$output getNet] setSigType CLOCK
    lappend gated_nets [[$output getNet] getName]
  }
}

# Nets and buffers of the trees below the named nets
proc ::gated_tree_parts { names } {
  set block [ord::get_db_block]
  set nets  {}
  set cells {}
  set queue [lmap name $names { $block findNet $name }]
  while { [llength $queue] } {
    set queue [lassign $queue net]
    lappend nets [$net getName]
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      if { ![$pin isInputSignal] || ![string match clkbuf* [$inst getName]] } {
        continue
      }
      lappend cells [$inst getName]
      foreach output {X Y} {
        set driver [$inst findITerm $output]
        if { $driver ne "NULL" && [$driver getNet] ne "NULL" } {
          lappend queue [$driver getNet]
        }
      }
    }
  }
  return [list $nets $cells]
}

# While the stock step balances the trees above, it rebuilt some gated trees
# as one buffer driving a leaf buffer for each register, 29 to 32 of them,
# over the fanout limit of 8. The gated trees are held until its end.
set ::gated_clock_nets $gated_nets
if { [llength $gated_nets] } {
  clock_tree_synthesis {*}$::env(CTS_TREE_ARGS) -clk_nets $gated_nets
  lassign [::gated_tree_parts $gated_nets] nets cells
  set_dont_touch [get_nets $nets]
  set_dont_touch [get_cells $cells]
}
puts "Clock trunk: [llength $gated_nets] gated clock nets built first and held"
set ::env(CTS_ARGS) [concat $::env(CTS_TREE_ARGS) [list -clk_nets $tree_nets]]
