# ==============================================================================
# eco_reroute.tcl : named nets routed again on the routed database
# ==============================================================================

read_db $::env(ECO_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] fastroute.tcl]

# ------------------------------------------------------------------------------
# Nets
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set nets {}
foreach name $::env(ECO_REROUTE) {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    utl::error FLW 961 "Net $name to route again is not in the design."
  }
  if { [$net getWire] eq "NULL" } {
    utl::error FLW 962 "Net $name to route again has no wire."
  }
  lappend nets $net
}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

remove_fillers
global_route -start_incremental
foreach net $nets {
  odb::dbWire_destroy [$net getWire]
}
puts "ECO reroute: [llength $nets] nets routed again ($::env(ECO_REROUTE))"
global_route -end_incremental

detailed_route -droute_end_iter 64
check_antennas
filler_placement $::env(FILL_CELLS)
global_connect

foreach net $nets {
  if { [$net getWire] eq "NULL" } {
    utl::error FLW 963 "Net [$net getName] has no wire after routing."
  }
}

write_db $::env(ECO_DB)
