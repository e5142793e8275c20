# ==============================================================================
# write_def.tcl : stage database to DEF, and netlist if asked
# ==============================================================================

read_db $::env(FLOW_DB)
write_def $::env(FLOW_DEF)

# Physical cells have no function and are left out of the netlist
if { [info exists ::env(FLOW_VERILOG)] } {
  write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp} $::env(FLOW_VERILOG)
}
