# ----------------------------------------------------------------------------
# abstract.tcl : block abstract and one corner's timing view
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_STAGE).odb

# The views SDC leaves out driving cells, which the view writer would count
# into every arc. Port delays follow the built tree.
set ::clock_tree_built 1
read_sdc $::env(ABSTRACT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[file exists $::env(RESULTS_DIR)/$::env(ABSTRACT_STAGE).spef]} {
  read_spef $::env(RESULTS_DIR)/$::env(ABSTRACT_STAGE).spef
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# The view carries the clock tree's own latency, not a source latency
set_clock_latency -source 0 [all_clocks]

set corner [lindex $::env(CORNERS) 0]
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner \
  $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME).lef
