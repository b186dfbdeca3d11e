# ----------------------------------------------------------------------------
# post_cts.tcl : port budgets against the built tree, then repair
# ----------------------------------------------------------------------------

# A level's own clock branches, priced with the tree's wire values
if {[info exists ::env(LEVEL_POST_CTS_TCL)]} {
  source $::env(LEVEL_POST_CTS_TCL)
}

# Repairs price wire as at placement
source $::env(PLATFORM_DIR)/setRC.tcl

# Port delays count from the mean clock arrival at the registers, which
# exists only once the tree is built, so the SDC is read again before the
# repair that the stock step would have run.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)

set setup_margin [expr {[info exists ::env(SETUP_SLACK_MARGIN)] ? $::env(SETUP_SLACK_MARGIN) : 0}]
repair_timing -setup_margin $setup_margin -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint -verbose
detailed_placement
check_placement -verbose
