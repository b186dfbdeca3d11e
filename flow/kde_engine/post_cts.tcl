# ----------------------------------------------------------------------------
# post_cts.tcl : port budgets and repair, then shift-mode hold
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] capture_clock.tcl]
source [file join [file dirname [info script]] clock_pin_buffers.tcl]
source [file join [file dirname [info script]] partition_clock.tcl]

# Repairs price wire as at placement
source $::env(PLATFORM_DIR)/setRC.tcl

# Port delays count from the mean clock arrival at the registers, which
# exists only once the tree is built, so the SDC is read again before the
# repair that the stock step would have run.
set ::clock_tree_built 1
set_mode func
read_sdc $::env(LEVEL_SDC)

repair_timing -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint -verbose
detailed_placement

# Shift mode
# The functional SDC cuts hold from scan_en and scan_in, and scan_clk is no
# clock there, so shift paths get their hold repair in a mode of their own.
# Its scenes need parasitics before the SDC measures the tree's arrivals.
set_mode shift
foreach corner $::env(CORNERS) {
  define_scene ${corner}_shift -mode shift -liberty $::env([string toupper $corner]_LIB_FILES)
}
estimate_parasitics -placement
read_sdc $::env(SHIFT_SDC)

# Hold repair against both modes. The functional mode is left current, so
# the stage writes its SDC.
set_mode func
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint -verbose
detailed_placement
check_placement -verbose
