# ----------------------------------------------------------------------------
# pdn.tcl : deep-bank partition power grid
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard-cell grid
# ----------------------------------------------------------------------------
# The TopMetal1 stripes are the partition's supply pins, where the top's
# TopMetal2 straps land. A turned bank's VDD! pins span only 38.8 um across
# it, so the stripes of one net stand 30.24 um apart and one always lies
# wholly over them.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.2 -pitch 30.24 -offset 18.9
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------------------
# Bank grid
# ----------------------------------------------------------------------------
# The banks' VDD!, VDDARRAY! and VSS! pins run along the macro's short side
# on Metal4. Over a bank that lies flat, Metal5 straps cross them and reach
# the TopMetal1 stripes. VDD! covers only the 39 um next to the pin edge, so
# the strap pitch stays well below that.
define_pdn_grid -name bank -macro -cells $::env(BANK_MASTER) -orient {R0 MX R180 MY} \
  -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid bank -layer Metal5 -width 2.0 -pitch 16.0 -offset 4.0
add_pdn_connect -grid bank -layers {Metal4 Metal5}
add_pdn_connect -grid bank -layers {Metal5 TopMetal1}

# A turned bank's supply pins run across on Metal4, where the core's
# TopMetal1 stripes cross them and join them directly.
define_pdn_grid -name turned_bank -macro -cells $::env(BANK_MASTER) -orient {R90 R270 MXR90 MYR90} \
  -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid turned_bank -layers {Metal4 TopMetal1}
