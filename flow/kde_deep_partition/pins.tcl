# ----------------------------------------------------------------------------
# pins.tcl : deep-bank partition ports between the banks
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# Widest stretch of an edge that no bank touches
proc open_stretch { block edge } {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set x0 [expr {double([$core xMin]) / $dbu}]
  set x1 [expr {double([$core xMax]) / $dbu}]
  set y0 [expr {double([$core yMin]) / $dbu}]
  set y1 [expr {double([$core yMax]) / $dbu}]
  set covered {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(BANK_MASTER)} {
      continue
    }
    set box [$inst getBBox]
    set bx0 [expr {double([$box xMin]) / $dbu}]
    set bx1 [expr {double([$box xMax]) / $dbu}]
    set by0 [expr {double([$box yMin]) / $dbu}]
    set by1 [expr {double([$box yMax]) / $dbu}]
    if {($edge eq "bottom" && $by0 < $y0 + 1.0) || ($edge eq "top" && $by1 > $y1 - 1.0)} {
      lappend covered [list $bx0 $bx1]
    }
  }
  set best {0 0}
  set start $x0
  foreach span [lsort -real -index 0 $covered] {
    lassign $span bx0 bx1
    if {$bx0 - $start > [lindex $best 1] - [lindex $best 0]} {
      set best [list $start $bx0]
    }
    set start [expr {max($start, $bx1)}]
  }
  if {$x1 - $start > [lindex $best 1] - [lindex $best 0]} {
    set best [list $start $x1]
  }
  set inset 2.0
  return [list [expr {[lindex $best 0] + $inset}] [expr {[lindex $best 1] - $inset}]]
}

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

lassign [open_stretch $block bottom] south_x0 south_x1
lassign [open_stretch $block top] north_x0 north_x1
puts [format "Partition ports: %d south between x = %.2f and %.2f um, %d north between %.2f and %.2f um" \
  [llength $south_ports] $south_x0 $south_x1 [llength $north_ports] $north_x0 $north_x1]

set_io_pin_constraint -pin_names $south_ports -region [format "bottom:%.2f-%.2f" $south_x0 $south_x1]
set_io_pin_constraint -pin_names $north_ports -region [format "top:%.2f-%.2f" $north_x0 $north_x1]
