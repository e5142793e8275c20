# ==============================================================================
# eco_metal.tcl : metal-only ECO on the released routed database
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

# Released cells, for the counts at the end
foreach inst [$block getInsts] {
  set start([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------

# The edit script connects spare cells, moves released pins and releases
# released drivers; anything that it names and the layout lacks stops the stage.
set ::touched [dict create]
set ::used_spares {}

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

proc find_net { name } {
  set net [$::block findNet $name]
  if { $net eq "NULL" } {
    error "ECO: no net $name in the layout"
  }
  return $net
}

proc find_iterm { inst pin } {
  set iterm [[find_inst $inst] findITerm $pin]
  if { $iterm eq "NULL" } {
    error "ECO: $inst has no pin $pin"
  }
  return $iterm
}

proc eco_net { name } {
  if { [$::block findNet $name] ne "NULL" } {
    error "ECO: net $name exists already"
  }
  touch [odb::dbNet_create $::block $name]
}

# Kept cells and nets (spares, their ties, sized buffers) stay kept; only
# their pins move
proc unkept { object } {
  set kept [$object isDoNotTouch]
  $object setDoNotTouch 0
  return [list $object $kept]
}

proc rekept { saved } {
  foreach entry $saved {
    lassign $entry object kept
    $object setDoNotTouch $kept
  }
}

proc disconnect_pin { iterm } {
  set saved [list [unkept [$iterm getInst]] [unkept [$iterm getNet]]]
  $iterm disconnect
  rekept $saved
}

proc move_pin { iterm net } {
  touch [$iterm getNet]
  if { [$iterm getNet] ne "NULL" } {
    disconnect_pin $iterm
  }
  set saved [list [unkept [$iterm getInst]] [unkept $net]]
  $iterm connect $net
  rekept $saved
  touch $net
}

# A spare leaves its tie nets and takes the ECO's nets on every pin
proc eco_spare { name connections } {
  if { ![string match spare_* $name] } {
    error "ECO: $name is not a spare cell"
  }
  set inst [find_inst $name]
  if { [lsearch -exact $::used_spares $name] >= 0 } {
    error "ECO: spare $name used twice"
  }
  lappend ::used_spares $name
  foreach { pin net } $connections {
    move_pin [find_iterm $name $pin] [find_net $net]
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" \
         && [string match spare_*_lo* [[$iterm getNet] getName]] } {
      error "ECO: input [$iterm getMTerm] of $name is still tied"
    }
  }
}

proc eco_reconnect { inst pin net } {
  move_pin [find_iterm $inst $pin] [find_net $net]
}

# A released driver leaves its net, which an ECO cell drives instead; the
# cell stays with its output open
proc eco_release { inst pin net } {
  set iterm [find_iterm $inst $pin]
  if { [$iterm getNet] ne [find_net $net] } {
    error "ECO: $inst $pin does not drive $net"
  }
  touch [$iterm getNet]
  disconnect_pin $iterm
}

global_route -start_incremental
source $::env(ECO_EDITS)
puts "ECO: [llength $::used_spares] spare cells used"

# A tie net left with no load takes one unused spare input from another tie
# of its cluster (the one with the most loads, the input nearest the tie),
# or else the nearest unused input of any tie with loads to spare, so that
# every tie cell keeps driving a load and no cell is left unconnected
proc tie_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

proc tie_place { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [[$iterm getInst] getLocation]
    }
  }
  error "ECO: tie net [$net getName] has no driver"
}

proc nearest_load { donors place } {
  set best {}
  foreach donor $donors {
    foreach iterm [tie_loads $donor] {
      lassign [[$iterm getInst] getLocation] x y
      set d [expr { abs($x - [lindex $place 0]) + abs($y - [lindex $place 1]) }]
      if { $best eq {} || $d < [lindex $best 0] } {
        set best [list $d $iterm]
      }
    }
  }
  return [lindex $best 1]
}

set retied 0
foreach name [lsort [dict keys $::touched]] {
  set net [$block findNet $name]
  if { [llength [tie_loads $net]] > 0 || [llength [$net getBTerms]] > 0 } {
    continue
  }
  if { ![string match spare_*_lo* $name] } {
    error "ECO: net $name has no load after the edits"
  }
  regsub {_lo[0-9]+$} $name {} cluster
  set place [tie_place $net]
  set donors {}
  set most 1
  for { set tie 0 } { [set other [$block findNet ${cluster}_lo$tie]] ne "NULL" } { incr tie } {
    set count [llength [tie_loads $other]]
    if { [$other getName] ne $name && $count > $most } {
      set donors [list $other]
      set most $count
    }
  }
  if { $donors eq {} } {
    foreach other [$block getNets] {
      if { [string match spare_*_lo* [$other getName]] && [llength [tie_loads $other]] > 1 } {
        lappend donors $other
      }
    }
  }
  set iterm [nearest_load $donors $place]
  if { $iterm eq {} } {
    error "ECO: no unused spare input left for tie net $name"
  }
  puts "ECO retie: [[$iterm getInst] getName] [[$iterm getMTerm] getName] from [[$iterm getNet] getName] to $name"
  move_pin $iterm $net
  incr retied
}
puts "ECO: $retied tie nets left with no load given an unused spare input"

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set rerouted 0
dict for {name net} $::touched {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "ECO: $rerouted nets routed again"

global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 0
check_antennas

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

set moved 0
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![info exists start($name)] } {
    incr added
    puts "ECO added: $name"
  } else {
    lassign $start($name) master location orient
    if { $location ne [$inst getLocation] || $orient ne [$inst getOrient] } {
      incr moved
      puts "ECO moved: $name"
    }
    if { $master ne [[$inst getMaster] getName] } {
      incr resized
      puts "ECO resized: $name"
    }
  }
}
set gone 0
foreach name [array names start] {
  if { [$block findInst $name] eq "NULL" } {
    incr gone
    puts "ECO removed: $name"
  }
}
puts "ECO cells: $added added, $gone removed, $moved moved, $resized resized"
if { $added || $gone || $moved || $resized } {
  error "ECO: the metal-only change changed the base layers"
}

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(ECO_SPEF)
foreach corner { slow fast } {
  read_spef -corner $corner $::env(ECO_SPEF)
}
puts [format "ECO after: worst setup slack %.3f ns, worst hold slack %.3f ns" [worst_slack -max] [worst_slack -min]]

write_db $::env(ECO_OUTPUT)
