# ----------------------------------------------------------------------------
# post_global_place.tcl : spares and scan chains after global placement
# ----------------------------------------------------------------------------
# The global placement with pins starts again from the centre, so spares
# follow it rather than the placement without pins. Spares come first, so
# that their flops join the chains.
set hook_dir [file dirname [info script]]
source [file join $hook_dir spares.tcl]
source [file join $hook_dir scan_stitch.tcl]

# The grid's connection rules were applied before these cells existed
global_connect
