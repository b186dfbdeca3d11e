# ----------------------------------------------------------------------------
# place_skip_io.tcl : after the first global placement
# ----------------------------------------------------------------------------
# Spares come first, so that their flops join the chains.
set hook_dir [file dirname [info script]]
source [file join $hook_dir spares.tcl]
source [file join $hook_dir scan_stitch.tcl]
