# ==============================================================================
# eco.tcl : setup and hold repair on the routed database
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

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# One extraction with the kit's rules, read for each corner on its own, as
# sign-off reads its parasitics.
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
  return [list $setup $hold]
}

extract $::env(ECO_SPEF)
lassign [slacks before] setup hold

# ------------------------------------------------------------------------------
# Repair round
# ------------------------------------------------------------------------------

# Only a routed design that misses setup or hold is touched. New and resized
# cells are placed among the fixed ones, their nets are routed again, and
# the fill goes out and back around them.
set margin $::env(ECO_HOLD_MARGIN)
if { $setup < 0.0 || $hold < $margin } {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set before([$inst getName]) [list [$inst getMaster] [$inst getLocation]]
  }

  remove_fillers
  global_route -start_incremental
  repair_timing -setup_margin 0.0 -hold_margin $margin
  detailed_placement

  # Nets whose pins were added, moved or resized lose their wires
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![info exists before($name)] \
         || [lindex $before($name) 0] ne [$inst getMaster] \
         || [lindex $before($name) 1] ne [$inst getLocation] } {
      foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if { $net ne "NULL" && [$net getSigType] ni { POWER GROUND } } {
          lappend touched $net
        }
      }
    }
  }
  set touched [lsort -unique $touched]
  foreach net $touched {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO: [llength $touched] nets routed again"

  global_route -end_incremental

  # Rerouted long nets can break the antenna rules again
  repair_antennas
  detailed_route -droute_end_iter 64
  check_antennas
  filler_placement $::env(FILL_CELLS)
  global_connect

  extract $::env(ECO_SPEF)
  slacks after
}

write_db $::env(ECO_OUTPUT)
