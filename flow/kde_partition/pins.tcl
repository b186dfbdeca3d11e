# ----------------------------------------------------------------------------
# pins.tcl : partition ports in the spine between the banks
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Spine between the bank columns
# ----------------------------------------------------------------------------
set spine_x0 -1e9
set spine_x1 1e9
set core     [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(BANK_MASTER)} {
    continue
  }
  set box [$inst getBBox]
  set x0  [expr {double([$box xMin]) / $dbu}]
  set x1  [expr {double([$box xMax]) / $dbu}]
  if {$x1 <= $middle_x} {
    set spine_x0 [expr {max($spine_x0, $x1)}]
  } elseif {$x0 >= $middle_x} {
    set spine_x1 [expr {min($spine_x1, $x0)}]
  } else {
    utl::error FLW 921 "Bank [$inst getName] straddles the middle of the partition."
  }
}
set inset 2.0
set spine_x0 [expr {$spine_x0 + $inset}]
set spine_x1 [expr {$spine_x1 - $inset}]
puts [format "Partition ports between x = %.2f and %.2f um" $spine_x0 $spine_x1]

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------
# Broadcast inputs, clock, reset, identity and test ports enter from the
# south channel, and results leave to the north channel.
set south_patterns {clk rst_n part_id* bc_* scan_en scan_mode scan_in* scan_out*}
set north_patterns {out_*}

set south_ports {}
set north_ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set side ""
  foreach pattern $south_patterns {
    if {[string match $pattern $name]} {
      set side south
    }
  }
  foreach pattern $north_patterns {
    if {[string match $pattern $name]} {
      set side north
    }
  }
  switch $side {
    south   { lappend south_ports $name }
    north   { lappend north_ports $name }
    default { utl::error FLW 922 "Port $name belongs to no pin group." }
  }
}
puts "Partition ports: [llength $south_ports] south, [llength $north_ports] north"

set_io_pin_constraint -pin_names $south_ports -region [format "bottom:%.2f-%.2f" $spine_x0 $spine_x1]
set_io_pin_constraint -pin_names $north_ports -region [format "top:%.2f-%.2f" $spine_x0 $spine_x1]
