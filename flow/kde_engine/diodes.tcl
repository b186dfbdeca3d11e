# ----------------------------------------------------------------------------
# diodes.tcl : antenna diodes beside the partitions' inputs
# ----------------------------------------------------------------------------

# Sign-off counts each partition input's gate on every layer of the top's
# wiring, though the block's own wiring may reach the gate only higher up. A
# diode in the rows just outside each input pin guards the lower layers, so
# few nets are left for antenna repair.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set width  [$diode getWidth]
set height [$diode getHeight]

# Only the diodes move in legalisation
set standing {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend standing $inst
  }
}

set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(PARTITION_MASTER)} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$iterm getIoType] ne "INPUT"} {
      continue
    }

    # Against the edge that the pin lies on, outside it. Legalisation moves
    # the diode past the rows cut around the partition.
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax] - $width) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax] - $height) / 2}]
    if {[$pin yMin] <= [$box yMin]} {
      set y [expr {[$box yMin] - $height}]
    } elseif {[$pin yMax] >= [$box yMax]} {
      set y [$box yMax]
    } elseif {[$pin xMin] <= [$box xMin]} {
      set x [expr {[$box xMin] - $width}]
    } else {
      set x [$box xMax]
    }

    set name [string map {[ _ ] {}} "antenna_[$inst getName]_[[$iterm getMTerm] getName]"]
    set cell [odb::dbInst_create $block $diode $name]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    incr count
  }
}
puts "Placed $count diodes beside partition inputs."

global_connect
detailed_placement
foreach inst $standing {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
