# ----------------------------------------------------------------------------
# post_global_place.tcl : spares and scan chains after global placement
# ----------------------------------------------------------------------------
# The global placement with pins starts again from the centre, so spares
# follow it rather than the placement without pins. Cells that a level places
# beside their pins come first, then spares, so that their flops join the
# chains, and a level's bus repeaters last, so that the spare clusters follow
# the design's own logic.
set hook_dir [file dirname [info script]]
if {[info exists ::env(PIN_CELLS_TCL)]} {
  source $::env(PIN_CELLS_TCL)
}
source [file join $hook_dir spares.tcl]
source [file join $hook_dir scan_stitch.tcl]
if {[info exists ::env(CHANNEL_REPEATER_TCL)]} {
  source $::env(CHANNEL_REPEATER_TCL)
}
if {[info exists ::env(PORT_BUFFER_TCL)]} {
  source $::env(PORT_BUFFER_TCL)
}

# The grid's connection rules were applied before these cells existed
global_connect
