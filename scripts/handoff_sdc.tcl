# ----------------------------------------------------------------------------
# handoff_sdc.tcl : one mode's constraints with port references resolved
# ----------------------------------------------------------------------------
# The project's constraints place each port budget at the mean clock arrival
# of the block's registers through a helper that the chip's tools lack, so
# they are written back out with that register named as a -reference_pin.
# make runs this once for each corner, in OpenROAD, with that corner's
# Liberty and extraction alone and the layout read from its LEF and DEF, as
# sign-off reads it, so that the register is the one that sign-off picks: the
# one nearest that corner's mean.

foreach name {HANDOFF_TOP HANDOFF_LEFS HANDOFF_DEF HANDOFF_LIBS HANDOFF_SPEF HANDOFF_SDC HANDOFF_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "Error: $name is not set"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Layout and one corner
# ----------------------------------------------------------------------------
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)
if {[[ord::get_db_block] getName] ne $::env(HANDOFF_TOP)} {
  puts "Error: $::env(HANDOFF_DEF) is not a layout of $::env(HANDOFF_TOP)"
  exit 1
}
read_spef $::env(HANDOFF_SPEF)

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
