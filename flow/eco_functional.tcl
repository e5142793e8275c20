# ==============================================================================
# eco_functional.tcl : functional ECO on the released routed database
# ==============================================================================

# ------------------------------------------------------------------------------
# Views and design
# ------------------------------------------------------------------------------

define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_INPUT)

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] fastroute.tcl]

set db    [ord::get_db]
set block [ord::get_db_block]

proc extract { spef } {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  foreach corner { slow fast } {
    read_spef -corner $corner $spef
  }
}

proc slacks { label } {
  set setup [worst_slack -max]
  set hold  [worst_slack -min]
  puts [format "ECO %s: worst setup slack %.3f ns, worst hold slack %.3f ns" $label $setup $hold]
}

extract $::env(ECO_SPEF)
slacks before

# Released cells and their places, for the counts at the end
foreach inst [$block getInsts] {
  set start([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------

# The edit script names new cells, new nets, released nets, released register
# pins and ports; anything that it names and the layout lacks stops the stage.
set ::touched [dict create]
set ::added_cells {}
set ::new_nets [dict create]

proc touch { net } {
  if { $net ne "NULL" } {
    dict set ::touched [$net getName] $net
  }
}

proc find_inst { name } {
  set inst [$::block findInst $name]
  if { $inst eq "NULL" } {
    error "ECO: no instance $name in the layout"
  }
  return $inst
}

proc reference { kind args } {
  switch $kind {
    new {
      set net [$::block findNet [lindex $args 0]]
      if { $net eq "NULL" } {
        set net [odb::dbNet_create $::block [lindex $args 0]]
        dict set ::new_nets [lindex $args 0] 1
      }
    }
    net {
      set net [$::block findNet [lindex $args 0]]
    }
    pin {
      set net [[[find_inst [lindex $args 0]] findITerm [lindex $args 1]] getNet]
    }
    port {
      set net [[$::block findBTerm [lindex $args 0]] getNet]
    }
    default {
      error "ECO: unknown reference $kind"
    }
  }
  if { $net eq "NULL" } {
    error "ECO: the layout has no net for $kind $args"
  }
  return $net
}

proc eco_cell { name master } {
  set cell [$::db findMaster $master]
  if { $cell eq "NULL" } {
    error "ECO: no cell $master"
  }
  odb::dbInst_create $::block $cell $name
  lappend ::added_cells $name
}

proc eco_connect { name pin kind args } {
  set net [reference $kind {*}$args]
  set iterm [[find_inst $name] findITerm $pin]
  $iterm connect $net
  touch $net
}

# The released input loses its net first, and both nets are routed again
proc eco_reconnect { name pin kind args } {
  set net [reference $kind {*}$args]
  set iterm [[find_inst $name] findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

# Fill goes out for the edits. Each released fill cell that no new cell
# covers comes back under its own name afterwards.
set fill_cells {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "CORE_SPACER" } {
    lappend fill_cells [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers
global_route -start_incremental

source $::env(ECO_EDITS)
puts "ECO: [llength $::added_cells] cells added by the patch"

# ------------------------------------------------------------------------------
# Dead gates
# ------------------------------------------------------------------------------

# A gate is dead when no output reaches an input or a port; antenna diodes on
# its nets go with it. Registers, clock gates, macros, ties of live nets and
# physical cells are never touched.
proc live_load { net } {
  if { [llength [$net getBTerms]] > 0 } {
    return 1
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp" } {
      return 1
    }
  }
  return 0
}

set removed {}
set sweeping 1
while { $sweeping } {
  set sweeping 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$master getType] ne "CORE" \
         || [string match {*sg13g2_*df*} [$master getName]] \
         || [string match {*sg13g2_*lgcp*} [$master getName]] \
         || [string match {*sg13g2_dl*} [$master getName]] \
         || [$inst isDoNotTouch] } {
      continue
    }
    set outputs 0
    set dead 1
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] } {
        incr outputs
        set net [$iterm getNet]
        if { $net ne "NULL" && [live_load $net] } {
          set dead 0
        }
      }
    }
    if { $outputs == 0 || !$dead } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] in { POWER GROUND } } {
        continue
      }
      touch $net
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    set sweeping 1
  }
}

# Diodes and nets left without a driver or a load
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "sg13g2_antennanp" } {
    continue
  }
  set net [[lindex [$inst getITerms] 0] getNet]
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      set net [$iterm getNet]
    }
  }
  if { $net ne "NULL" && ![live_load $net] } {
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
}
foreach name [dict keys $::touched] {
  set net [$block findNet $name]
  if { $net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    dict unset ::touched $name
    odb::dbNet_destroy $net
  }
}
puts "ECO: [llength $removed] dead cells removed"
foreach name [lsort $removed] {
  puts "ECO removed: $name"
}

# ------------------------------------------------------------------------------
# Placement of the new cells
# ------------------------------------------------------------------------------

# Each new cell starts at the mean of its placed neighbours, three times over
# so that cells between new cells follow. On a released net only the driver
# or the port counts, since its other loads may lie anywhere. Legalisation then moves new
# cells alone, because every released cell is locked.
proc pin_point { iterm } {
  set inst [$iterm getInst]
  if { [$inst getPlacementStatus] eq "NONE" } {
    return {}
  }
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

foreach pass { 1 2 3 } {
  foreach name $::added_cells {
    set inst [$block findInst $name]
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] in { POWER GROUND } } {
        continue
      }
      set released [expr { ![dict exists $::new_nets [$net getName]] }]
      foreach port [$net getBTerms] {
        set box [$port getBBox]
        lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
        lappend ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
      }
      foreach other [$net getITerms] {
        if { [$other getInst] eq $inst || ($released && ![$other isOutputSignal]) } {
          continue
        }
        set point [pin_point $other]
        if { $point ne {} } {
          lappend xs [lindex $point 0]
          lappend ys [lindex $point 1]
        }
      }
    }
    if { [llength $xs] } {
      $inst setLocation [expr { int([tcl::mathop::+ {*}$xs] / [llength $xs]) }] \
                        [expr { int([tcl::mathop::+ {*}$ys] / [llength $ys]) }]
      $inst setPlacementStatus PLACED
    }
  }
}
foreach name $::added_cells {
  if { [[$block findInst $name] getPlacementStatus] eq "NONE" } {
    error "ECO: $name has no placed neighbour"
  }
}

set locked {}
foreach inst [$block getInsts] {
  if { [lsearch -exact $::added_cells [$inst getName]] < 0 && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Nets of new and removed pins lose their wires and are routed again
foreach name $::added_cells {
  foreach iterm [[$block findInst $name] getITerms] {
    touch [$iterm getNet]
  }
}
set rerouted 0
dict for {name net} $::touched {
  if { [$net getSigType] in { POWER GROUND } } {
    continue
  }
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "ECO: $rerouted nets routed again"

global_route -end_incremental

# Rerouted nets can break the antenna rules again
repair_antennas
detailed_route -droute_end_iter 64 -verbose 0
check_antennas

set covered [dict create]
foreach name $::added_cells {
  set box [[$block findInst $name] getBBox]
  dict lappend covered [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
foreach fill $fill_cells {
  lassign $fill name master location orient
  lassign $location x y
  set width [[$db findMaster $master] getWidth]
  set free 1
  if { [dict exists $covered $y] } {
    foreach span [dict get $covered $y] {
      if { $x < [lindex $span 1] && $x + $width > [lindex $span 0] } {
        set free 0
      }
    }
  }
  if { $free } {
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  }
}
puts "ECO: [llength $fill_cells] fill cells taken out, $restored put back"
filler_placement $::env(FILL_CELLS)
global_connect

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

set moved 0
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![info exists start($name)] } {
    incr added
  } elseif { [lindex $start($name) 1] ne [$inst getLocation] || [lindex $start($name) 2] ne [$inst getOrient] } {
    incr moved
    puts "ECO moved: $name"
  }
}
set gone 0
foreach name [array names start] {
  if { [$block findInst $name] eq "NULL" } {
    incr gone
  }
}
puts "ECO cells: $added added, $gone removed, $moved moved (fill included)"

extract $::env(ECO_SPEF)
slacks after

write_db $::env(ECO_OUTPUT)
