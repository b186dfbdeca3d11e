# ----------------------------------------------------------------------------
# handoff_sdc.tcl : one mode's constraints with port references resolved
# ----------------------------------------------------------------------------
# The project's constraints place each port budget at the mean clock arrival
# of the block's registers through a helper that the chip's tools lack, so
# they are written back out with that register named as a -reference_pin.
# The register is the one nearest the mean at every corner at once.

foreach name {HANDOFF_TOP HANDOFF_NETLIST HANDOFF_SDC HANDOFF_OUT HANDOFF_CORNERS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "Error: $name is not set"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
set corners $::env(HANDOFF_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(HANDOFF_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}

read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)

foreach corner $corners {
  read_spef -corner $corner $::env(HANDOFF_SPEF_$corner)
}

# ----------------------------------------------------------------------------
# Mode constraints
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

# Every port delay must have come out with a reference register
set delays 0
set referenced 0
set staged $::env(HANDOFF_OUT).tmp
write_sdc -no_timestamp -digits 4 $staged
set file [open $staged]
while {[gets $file line] >= 0} {
  if {[regexp {^set_(input|output)_delay } $line] && [regexp {\-clock } $line]} {
    incr delays
    if {[string match {*-reference_pin*} $line]} {
      incr referenced
    }
  }
}
close $file
if {$delays == 0 || $referenced != $delays} {
  puts "Error: $referenced of $delays port delays have a reference register"
  exit 1
}

set out [open $::env(HANDOFF_OUT) w]
puts $out "# [file tail $::env(HANDOFF_OUT)] : written from [file tail $::env(HANDOFF_SDC)] for the hand-off,"
puts $out "# with each port budget placed at its reference register"
set file [open $staged]
puts -nonewline $out [read $file]
close $file
close $out
file delete $staged
puts "Wrote $::env(HANDOFF_OUT): $delays port delays, each at a reference register"
