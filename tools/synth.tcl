# -----------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of one level
# -----------------------------------------------------------------------------
# tools.mk sets SYNTH_TOP, SYNTH_RTL, SYNTH_SDC, SYNTH_OUT, SYNTH_CELL_LIB,
# SYNTH_MACRO_LIBS, SYNTH_LEFS, SYNTH_BLACKBOXES, SYNTH_RESETS and
# SYNTH_DEFINES.
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
# Kit cells first, since the first library sets the units
read_liberty $::env(SYNTH_CELL_LIB)
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
read_lef {*}$::env(SYNTH_LEFS)

# Clock gating cells are instantiated, never inferred. Scan flops come with
# scan insertion, and latches, delay cells, three-state and physical cells
# have no place in the logic.
set_dont_use {
  sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_sdf* sg13g2_dl* sg13g2_ebufn_* sg13g2_einvn_*
  sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_thread_count 4

# -----------------------------------------------------------------------------
# Registers
# -----------------------------------------------------------------------------
# Every register of the RTL keeps its name and polarity and is never merged,
# so that sign-off can pair each one with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs $::env(SYNTH_RESETS)

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
# The level is flattened. Only the black boxes (partitions and the PHY at the
# top) stay instances.
set read_command [list read_rtl -top $top]
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend read_command -blackbox $box
}
foreach name $::env(SYNTH_DEFINES) {
  lappend read_command -define $name
}
{*}$read_command {*}$::env(SYNTH_RTL)

# The constraints source the sign-off command's port budget procedures, which
# lie outside the project.
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Instantiated clock gates and the scan clock mux stay as written. Their
# wrappers name the kit cell u_cell.
set kept_cells [get_cells -hierarchical *u_cell -quiet]
if {[llength $kept_cells]} {
  set_dont_touch $kept_cells
}

# -----------------------------------------------------------------------------
# Synthesis and reports
# -----------------------------------------------------------------------------
synthesize -stages $out/stages

report_results                  > $out/synth_results.txt
report_cell_usage               > $out/synth_cells.txt
report_checks -path_count 20    > $out/synth_paths.txt
report_check_types -violators   > $out/synth_limits.txt

write_netlist $out/synth.v
