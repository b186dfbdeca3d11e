# ----------------------------------------------------------------------------
# pdn.tcl : strip power grid
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VDDA -inst_pattern {^u_rx_phy$} -pin_pattern {^VDDA$} -power
add_global_connection -net VSSA -inst_pattern {^u_rx_phy$} -pin_pattern {^VSSA$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Digital grid
# ----------------------------------------------------------------------------
# TopMetal2 straps run the length of the strip and are fed at both ends,
# where the supply ports are added once the grid is built. They are 12 um
# wide, so neighbours keep 8 um apart (TM2.bR asks for 5 um beside lines
# wider than 5 um).
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.2 -pitch 75.6 -offset 18.9
add_pdn_stripe -grid core -layer TopMetal2 -width 12.0 -spacing 8.0 -pitch 40.0 -offset 10.0 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------
# The SRAMs' supply pins run upright on Metal4 and are crossed by Metal5
# straps, as in the partition. VDD! covers only the lower part of a macro.
define_pdn_grid -name sram -macro -cells [list $::env(FIFO_MASTER) $::env(MAP_MASTER)] \
  -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 16.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# The partitions' supply pins are their TopMetal1 stripes
define_pdn_grid -name partition -macro -cells $::env(PARTITION_MASTER) -voltage_domains CORE
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

