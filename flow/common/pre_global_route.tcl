# ----------------------------------------------------------------------------
# pre_global_route.tcl : scenes and wire values for the routed repairs
# ----------------------------------------------------------------------------

# Shift mode
# Each stage starts a new session, so the shift-mode scenes of the clock tree
# step are gone here. Without them the setup repair after global routing
# upsized hold cells on scan_en and broke shift hold, so they are defined
# again before any repair. The first mode named takes the place of the
# default one and drops its constraints, so the functional mode comes first
# and reads the clock tree step's constraints again.
if {[info exists ::env(SHIFT_SDC)]} {
  set_mode func
  read_sdc $::env(RESULTS_DIR)/4_cts.sdc
  set_mode shift
  foreach corner $::env(CORNERS) {
    define_scene ${corner}_shift -mode shift -liberty $::env([string toupper $corner]_LIB_FILES)
  }
  set_mode func
}

# Wire values
source $::env(LAYER_RC_TCL)

# Channel repeaters
# Their nets were kept from the repairs at placement and after the tree,
# which price wire with the kit's values. From here on the fitted values
# hold, so the nets are free for repair and antenna mending.
foreach net [[ord::get_db_block] getNets] {
  if {[string match chan_repeater_* [$net getName]]} {
    $net setDoNotTouch 0
  }
}

# The tree is built, so the shift SDC propagates its clocks and counts the
# port budgets from the registers' mean arrival, as sign-off does. Each stage
# is a new session, and without the flag the shift mode's clocks stayed ideal
# here: the routed hold repair saw no skew in shift, and a scan input's hold
# path read +0.265 ns here against +0.061 ns at sign-off.
if {[info exists ::env(SHIFT_SDC)]} {
  set ::clock_tree_built 1
  set_mode shift
  estimate_parasitics -placement
  read_sdc $::env(SHIFT_SDC)
  set_mode func
}

if {[info exists ::env(LEVEL_PRE_GLOBAL_ROUTE_TCL)]} {
  source $::env(LEVEL_PRE_GLOBAL_ROUTE_TCL)
}
