# ----------------------------------------------------------------------------
# pre_cts.tcl : clock wire values for the tree builder
# ----------------------------------------------------------------------------

# The tree builder prices clock wires by each layer's values. With the kit's,
# the top's long trunks to the far partitions and the top region came out
# 0.1 to 0.2 ns apart at sign-off's extraction. The values fitted to the
# routed clock nets are used instead.
source $::env(CLOCK_RC_TCL)

if {[info exists ::env(LEVEL_PRE_CTS_TCL)]} {
  source $::env(LEVEL_PRE_CTS_TCL)
}
