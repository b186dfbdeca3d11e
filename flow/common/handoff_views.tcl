# ----------------------------------------------------------------------------
# handoff_views.tcl : block abstract and one corner's timing view
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# The views SDC leaves out driving cells, which the view writer would count
# into every arc. Port delays follow the built tree.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

# Sign-off's extraction of this corner, in place of the flow's nominal one
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(VIEWS_SPEF)
set_propagated_clock [all_clocks]

# The view carries the clock tree's own latency, not a source latency
set_clock_latency -source 0 [all_clocks]

set corner [lindex $::env(CORNERS) 0]
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner \
  $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef
