# ----------------------------------------------------------------------------
# check_ring_routes.tcl : signal wires in the PHY's keep-out ring
# ----------------------------------------------------------------------------
# Run by scripts/checks.mk (ring-routes), which sets the RING_* variables.

proc stop { message } {
  puts "FAIL  $message"
  exit 1
}

proc um { value } {
  return [expr {double($value) / $::dbu}]
}

proc overlaps { a b } {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax1 > $bx0 && $ax0 < $bx1 && $ay1 > $by0 && $ay0 < $by1}]
}

proc touches { a b } {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax1 >= $bx0 && $ax0 <= $bx1 && $ay1 >= $by0 && $ay0 <= $by1}]
}

proc describe { net layers box } {
  lassign $box x0 y0 x1 y1
  return [format "%s on %s (%.3f %.3f) (%.3f %.3f)" $net [join $layers /] [um $x0] [um $y0] [um $x1] [um $y1]]
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
foreach name {RING_DEF RING_LEFS RING_CONFIG} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
foreach file [concat $::env(RING_LEFS) [list $::env(RING_DEF) $::env(RING_CONFIG)]] {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}

set ring_um {}
set config [open $::env(RING_CONFIG)]
foreach line [split [read $config] \n] {
  regexp {^\s*(?:export\s+)?PHY_RING\s*[?:]?=\s*(\S+)\s*$} $line -> ring_um
}
close $config
if {![string is double -strict $ring_um] || $ring_um <= 0} {
  stop "no PHY_RING in $::env(RING_CONFIG)"
}

foreach lef $::env(RING_LEFS) {
  if {[catch {read_lef $lef} message]} {
    stop "cannot read $lef: $message"
  }
}
if {[catch {read_def $::env(RING_DEF)} message]} {
  stop "cannot read $::env(RING_DEF): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "no design in $::env(RING_DEF)"
}
set dbu [$block getDbUnitsPerMicron]

set ceiling [[[ord::get_db] getTech] findLayer TopMetal2]
if {$ceiling eq "NULL"} {
  stop "no TopMetal2 in the technology"
}
set ceiling_level [$ceiling getRoutingLevel]

# ----------------------------------------------------------------------------
# PHY, its ring and its pins
# ----------------------------------------------------------------------------
set phys {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rx_phy"} {
    lappend phys $inst
  }
}
if {[llength $phys] != 1} {
  stop "expected one rx_phy instance, found [llength $phys]"
}
set phy [lindex $phys 0]
set bbox [$phy getBBox]
set phy_box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
set ring [expr {round($ring_um * $dbu)}]
lassign $phy_box px0 py0 px1 py1
set ring_box [list [expr {$px0 - $ring}] [expr {$py0 - $ring}] [expr {$px1 + $ring}] [expr {$py1 + $ring}]]

set pins [dict create]
foreach iterm [$phy getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer rect
    dict lappend pins [$net getName] [list [$layer getName] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]]
  }
}
puts [format "PHY %s at (%.3f %.3f) (%.3f %.3f), ring %s um, %d signal nets on its pins" [$phy getName] \
  [um $px0] [um $py0] [um $px1] [um $py1] $ring_um [dict size $pins]]

# ----------------------------------------------------------------------------
# Signal wires
# ----------------------------------------------------------------------------
# Every shape of a signal net is read: segments, vias and patches from the
# wire's shape iterator, since the path iterator leaves the patches out, and
# any special wiring. A via counts on both of its metal layers.
proc judge { net layers box } {
  global read vias in_ring own_in_ring foreign over_phy
  incr read
  if {[llength $layers] > 1} {
    incr vias
  }
  set low 0
  foreach layer $layers {
    set level [[[[ord::get_db] getTech] findLayer $layer] getRoutingLevel]
    if {$level > 0 && $level < $::ceiling_level} {
      set low 1
    }
  }
  if {!$low || ![overlaps $box $::ring_box]} {
    return
  }
  incr in_ring
  set name [$net getName]
  if {![dict exists $::pins $name]} {
    lappend foreign [describe $name $layers $box]
    return
  }
  incr own_in_ring
  if {![overlaps $box $::phy_box]} {
    return
  }
  foreach pin [dict get $::pins $name] {
    lassign $pin layer pin_box
    if {$layer in $layers && [touches $box $pin_box]} {
      return
    }
  }
  lappend over_phy [describe $name $layers $box]
}

set read 0
set vias 0
set in_ring 0
set own_in_ring 0
set foreign {}
set over_phy {}
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]

foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $iterator begin $wire
    while {[$iterator next $shape]} {
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$shape getTechLayer] getName]]
      }
      judge $net $layers $box
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$sbox getTechLayer] getName]]
      }
      judge $net $layers $box
    }
  }
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
puts [format "Signal wire shapes: %d read (%d vias), %d below TopMetal2 in the PHY and its ring, %d of them on PHY nets" \
  $read $vias $in_ring $own_in_ring]
foreach item [lrange $foreign 0 9] {
  puts "      other net in the ring: $item"
}
foreach item [lrange $over_phy 0 9] {
  puts "      over the PHY off its pins: $item"
}

set failures 0
if {$in_ring == 0} {
  puts "FAIL  no signal wire shape read in the PHY and its $ring_um um ring"
  incr failures
}
if {[llength $foreign] > 0} {
  puts "FAIL  wire shapes of other nets in the PHY and its $ring_um um ring below TopMetal2: [llength $foreign]"
  incr failures
}
if {[llength $over_phy] > 0} {
  puts "FAIL  wire shapes of PHY nets over the PHY off its pins below TopMetal2: [llength $over_phy]"
  incr failures
}
if {$failures > 0} {
  exit 1
}
puts "PASS  ring routes: $in_ring wire shapes in the PHY and its $ring_um um ring below TopMetal2, all of PHY nets,\
  none over the PHY off its pins ($read signal wire shapes read)"
exit 0
