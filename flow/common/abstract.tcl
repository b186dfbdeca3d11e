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

# Sign-off extracts each corner as the nominal wires with their capacitance
# scaled, so the view of a corner reads the flow's nominal extraction scaled
# the same way. Read at nominal, the slow view put the partition's clock tree
# 0.03 to 0.13 ns ahead of sign-off's, and the top's tree came out unbalanced.
set spef $::env(RESULTS_DIR)/$::env(ABSTRACT_STAGE).spef
if {![file exists $spef]} {
  utl::error FLW 901 "No extraction $spef for the timing view."
}
set scaled $::env(ABSTRACT_DIR)/[file rootname [file tail $spef]]_$::env(CORNERS).spef
exec sed -E "s/^\\*C_UNIT +1 +PF/*C_UNIT $::env(ABSTRACT_C_SCALE) PF/" $spef > $scaled
if {[exec grep -c "^\\*C_UNIT $::env(ABSTRACT_C_SCALE) PF" $scaled] != 1} {
  utl::error FLW 902 "The capacitance unit of $spef was not scaled."
}
read_spef $scaled
set_propagated_clock [all_clocks]

# The view carries the clock tree's own latency, not a source latency
set_clock_latency -source 0 [all_clocks]

set corner [lindex $::env(CORNERS) 0]
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner \
  $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME).lef

# Register insertion
# The top clocks the partitions by a trunk of its own and balances it against
# the insertion delay from the clock pin to the partition's registers, the
# earliest and latest late arrival in this corner's extracted session, with
# the pin driven by the trunk's cell that stands beside it at the top. The
# SRAMs are left out, since the banks are clocked ahead on purpose.
set clock_port [lindex [get_property [lindex [all_clocks] 0] sources] 0]
set_driving_cell -lib_cell $::env(PARTITION_PIN_DRIVER) $clock_port
set pin_arrival [get_property $clock_port arrival_max_rise]
set arrivals {}
foreach pin [all_registers -clock [lindex [all_clocks] 0] -rise_clock [lindex [all_clocks] 0] -edge_triggered -clock_pins] {
  if {[get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    utl::error FLW 903 "No clock arrival at [get_full_name $pin]."
  }
  lappend arrivals [expr {$arrival - $pin_arrival}]
}
if {[llength $arrivals] == 0} {
  utl::error FLW 904 "No registers on [get_name [lindex [all_clocks] 0]]."
}
set stream [open $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME)_$corner.insertion w]
puts $stream [format "registers %d min %.4f max %.4f" [llength $arrivals] \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
close $stream
