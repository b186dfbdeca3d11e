# ----------------------------------------------------------------------------
# beside_pin.tcl : a cell's location centred on a port's pin
# ----------------------------------------------------------------------------

# Lower-left corner in database units, kept inside the core
proc ::location_beside_pin { bterm master } {
  set core [[ord::get_db_block] getCoreArea]
  set box  [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [$master getWidth] / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 - [$master getHeight] / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  return [list $x $y]
}
