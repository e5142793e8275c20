# ==============================================================================
# pdn.tcl : power grid of cells, SRAMs and block pins
# ==============================================================================

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# SRAM periphery and array supplies both come from VDD
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# Metal1 rails under the rows, tied straight up to TopMetal1 straps, which
# TopMetal2 straps cross. TopMetal2 carries the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2

add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch 75.60 -offset 13.60
add_pdn_stripe -grid core -layer TopMetal2 -width 2.20 -pitch 75.60 -offset 13.60

add_pdn_connect -grid core -layers { Metal1 TopMetal1 }
add_pdn_connect -grid core -layers { TopMetal1 TopMetal2 }

# ------------------------------------------------------------------------------
# SRAM grids
# ------------------------------------------------------------------------------

# The SRAMs' supply pins run upright on Metal4: VDD! low, VDDARRAY! high and
# VSS! over the full height. Metal5 straps at a 12 um pitch cross all three
# and reach up to the TopMetal1 straps of the core grid.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE \
  -grid_over_boundary -halo { 0 0 0 0 }

add_pdn_stripe -grid sram -layer Metal5 -width 2.00 -pitch 12.00 -offset 3.00

add_pdn_connect -grid sram -layers { Metal4 Metal5 }
add_pdn_connect -grid sram -layers { Metal5 TopMetal1 }
