# ----------------------------------------------------------------------------
# supply.tcl : supply ports, and the PHY's supply apart from the grid
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tm2   [[[ord::get_db] getTech] findLayer TopMetal2]
set phy   [$block findInst u_rx_phy]
set die_x0 [[$block getDieArea] xMin]

# ----------------------------------------------------------------------------
# Digital grid off the PHY and its ring
# ----------------------------------------------------------------------------
# A strap or rail whose middle runs over the keep-out, or that reaches more
# than 1 um into it, is cut back to its edges. Every via whose middle lies in
# the keep-out goes, so no partial via stack is left, and so does every via
# onto a cut layer in the rest of its cut. A rail that only grazes the edge
# stays for the cells beside the ring.
set ring [expr {round($::env(PHY_RING) * $dbu)}]
set phy_box [$phy getBBox]
set keep_x0 [expr {[$phy_box xMin] - $ring}]
set keep_y0 [expr {[$phy_box yMin] - $ring}]
set keep_x1 [expr {[$phy_box xMax] + $ring}]
set keep_y1 [expr {[$phy_box yMax] + $ring}]

proc overlaps { box region } {
  lassign $region x0 y0 x1 y1
  return [expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}]
}

proc centred_in { box region } {
  lassign $region x0 y0 x1 y1
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  return [expr {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1}]
}

proc via_layers { box } {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

set keep_out [list $keep_x0 $keep_y0 $keep_x1 $keep_y1]
set cuts {}
set removed 0
foreach name {VDD VSS} {
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || ![overlaps $box $keep_out]} {
        continue
      }
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      set horizontal [expr {$x1 - $x0 >= $y1 - $y0}]
      if {$horizontal} {
        set middle [expr {($y0 + $y1) / 2.0}]
        set inside [expr {$middle > $keep_y0 && $middle < $keep_y1}]
        set depth  [expr {min($y1, $keep_y1) - max($y0, $keep_y0)}]
      } else {
        set middle [expr {($x0 + $x1) / 2.0}]
        set inside [expr {$middle > $keep_x0 && $middle < $keep_x1}]
        set depth  [expr {min($x1, $keep_x1) - max($x0, $keep_x0)}]
      }
      if {!$inside && $depth <= $dbu} {
        continue
      }
      set layer [$box getTechLayer]
      set shape [$box getWireShapeType]
      if {$horizontal} {
        set pieces [list $x0 $y0 $keep_x0 $y1 $keep_x1 $y0 $x1 $y1]
        set cut [list $keep_x0 $y0 $keep_x1 $y1]
      } else {
        set pieces [list $x0 $y0 $x1 $keep_y0 $x0 $keep_y1 $x1 $y1]
        set cut [list $x0 $keep_y0 $x1 $keep_y1]
      }
      lappend cuts [list $cut [$layer getName]]
      foreach {px0 py0 px1 py1} $pieces {
        if {$px1 > $px0 && $py1 > $py0} {
          odb::dbSBox_create $wire $layer $px0 $py0 $px1 $py1 $shape
        }
      }
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
foreach name {VDD VSS} {
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        continue
      }
      if {[centred_in $box $keep_out]} {
        odb::dbSBox_destroy $box
        incr removed
        continue
      }
      foreach entry $cuts {
        lassign $entry cut layer
        if {[centred_in $box $cut] && $layer in [via_layers $box]} {
          odb::dbSBox_destroy $box
          incr removed
          break
        }
      }
    }
  }
}
puts "Digital grid: $removed shapes cut back from the PHY and its ring"

# ----------------------------------------------------------------------------
# Digital supply ports
# ----------------------------------------------------------------------------
# VDD and VSS are fed at the ends of the TopMetal2 straps on the west and east
# edges, where the chip grid joins, so only those ends are ports. The pins
# that the grid generator left on the boundary are replaced, since some of
# them belonged to straps now cut back from the PHY.
set die_x1 [[$block getDieArea] xMax]
set feed [expr {round($::env(FEED_LENGTH) * $dbu)}]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  set feeds 0
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $tm2} {
        continue
      }
      foreach {edge inner} [list $die_x0 [expr {$die_x0 + $feed}] $die_x1 [expr {$die_x1 - $feed}]] {
        if {[$box xMin] <= $edge && [$box xMax] >= $edge} {
          set bpin [odb::dbBPin_create $bterm]
          odb::dbBox_create $bpin $tm2 [expr {min($edge, $inner)}] [$box yMin] [expr {max($edge, $inner)}] [$box yMax]
          $bpin setPlacementStatus FIRM
          incr feeds
        }
      }
    }
  }
  if {$feeds == 0} {
    utl::error FLW 983 "No TopMetal2 strap of $name reaches the west or east edge."
  }
  puts "$name fed at $feeds strap ends on the west and east edges"
}

# ----------------------------------------------------------------------------
# Analog supply
# ----------------------------------------------------------------------------
# VDDA and VSSA run from their ports on the west edge straight to the PHY's
# TopMetal2 pins.
foreach name {VDDA VSSA} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 981 "No net $name."
  }
  $net setSpecial
  set iterm [$phy findITerm $name]
  if {$iterm eq "NULL" || [$iterm getNet] ne $net} {
    utl::error FLW 982 "PHY pin $name is not on net $name."
  }
  set pin [$iterm getBBox]

  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
  }
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $tm2 $die_x0 [$pin yMin] [expr {$die_x0 + [$pin dx]}] [$pin yMax]
  $bpin setPlacementStatus FIRM

  set wire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $wire $tm2 $die_x0 [$pin yMin] [$pin xMax] [$pin yMax] STRIPE
  puts [format "%s on TopMetal2 from the west edge to the PHY, %.1f um wide" $name \
    [expr {double([$pin dy]) / [$block getDbUnitsPerMicron]}]]
}
