# ----------------------------------------------------------------------------
# macros.tcl : PHY, FIFO, pixel maps and partitions along the strip
# ----------------------------------------------------------------------------

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_x0  [expr {double([$die xMin]) / $dbu}]
set die_y0  [expr {double([$die yMin]) / $dbu}]
set die_y1  [expr {double([$die yMax]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

set site_width 0.48
set row_height 3.78
proc snap { value step } {
  return [expr {round($value / $step) * $step}]
}

proc macros_named { master_name pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc place { inst x y orientation } {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

proc size_of { inst } {
  set master [$inst getMaster]
  set dbu [[$inst getBlock] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

source [file join [file dirname [info script]] channels.tcl]

set ring    $::env(PHY_RING)
set halo    [lindex $::env(MACRO_PLACE_HALO) 0]
set channel $::env(PARTITION_CHANNEL)
set row_y0  [snap [expr {$core_y0 + $south}] $row_height]

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# Electron to proton from west to east, all R0, ending one channel short of
# the east edge.
set partitions {}
foreach name {u_electron u_pion u_kaon u_proton} {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $::env(PARTITION_MASTER)} {
    utl::error FLW 961 "No partition $name."
  }
  lappend partitions $inst
}
lassign [size_of [lindex $partitions 0]] partition_width partition_height
set row_x0 [snap [expr {$core_x1 - 4 * $partition_width - 3 * $channel - $channel}] $site_width]
set x $row_x0
foreach inst $partitions {
  place $inst $x $row_y0 R0
  set x [expr {$x + $partition_width + $channel}]
}
set row_y1 [expr {$row_y0 + $partition_height}]

# ----------------------------------------------------------------------------
# Top region
# ----------------------------------------------------------------------------
# The FIFO's pins face south and the pixel maps' pins face north, across the
# band where the dispatcher and the register port sit. The FIFO top lines up
# with the partition row.
set phy [lindex [macros_named rx_phy {u_rx_phy}] 0]
if {$phy eq ""} {
  utl::error FLW 962 "No PHY u_rx_phy."
}
lassign [size_of $phy] phy_width phy_height
set ring_x1 [expr {$die_x0 + $ring + $phy_width + $ring}]
set region_x0 [snap [expr {$ring_x1 + $halo}] $site_width]

set fifo [macros_named $::env(FIFO_MASTER) {u_hit_fifo}]
set maps [macros_named $::env(MAP_MASTER) {u_pixel_map_[01]}]
if {[llength $fifo] != 1 || [llength $maps] != 2} {
  utl::error FLW 963 "Expected one FIFO macro and two pixel-map macros."
}
set fifo [lindex $fifo 0]
lassign [size_of $fifo] fifo_width fifo_height
place $fifo $region_x0 [expr {$row_y1 - $fifo_height}] R0

lassign [size_of [lindex $maps 0]] map_width map_height
set maps_y [snap [expr {$row_y1 - $fifo_height - $::env(DISPATCH_BAND) - $map_height}] $row_height]
set x $region_x0
foreach inst $maps {
  place $inst $x $maps_y MX
  set x [snap [expr {$x + $map_width + $::env(MAP_GAP)}] $site_width]
}

# ----------------------------------------------------------------------------
# PHY and its keep-out ring
# ----------------------------------------------------------------------------
# The PHY sits one ring width from the west edge, with its parallel pins level
# with the dispatcher band so the capture registers sit just past the ring.
set pin_low 1e9
set pin_high -1e9
foreach mterm [[$phy getMaster] getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$mterm getBBox]
  if {[$box xMin] > [[$phy getMaster] getWidth] / 2} {
    set pin_low  [expr {min($pin_low, double([$box yMin]) / $dbu)}]
    set pin_high [expr {max($pin_high, double([$box yMax]) / $dbu)}]
  }
}
set band_middle [expr {($maps_y + $map_height + $row_y1 - $fifo_height) / 2}]
set phy_y [snap [expr {$band_middle - ($pin_low + $pin_high) / 2}] $row_height]
set phy_y [expr {min(max($phy_y, $core_y0 + $ring), $core_y1 - $ring - $phy_height)}]
set phy_x [expr {$die_x0 + $ring}]
place $phy $phy_x $phy_y R0

set ring_box [list $die_x0 [expr {$phy_y - $ring}] $ring_x1 [expr {$phy_y + $phy_height + $ring}]]
lassign $ring_box ring_x0 ring_y0 ring_x1 ring_y1
create_blockage -region $ring_box

# Routing blockages below TopMetal2 over the PHY and its ring. On Metal3 a
# one-track lane stays open across the ring for each of the PHY's own pins.
proc obstruct { layer_name x0 y0 x1 y1 } {
  if {$x1 - $x0 < 0.01 || $y1 - $y0 < 0.01} {
    return
  }
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  odb::dbObstruction_create $block $layer \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}

foreach layer {Metal1 Metal2 Metal4 Metal5 TopMetal1} {
  obstruct $layer $ring_x0 $ring_y0 $ring_x1 $ring_y1
}

set west_lanes {}
set east_lanes {}
foreach mterm [[$phy getMaster] getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$mterm getBBox]
  set middle [expr {$phy_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {[$box xMin] < [[$phy getMaster] getWidth] / 2} {
    lappend west_lanes $middle
  } else {
    lappend east_lanes $middle
  }
}
set lane_half 0.31
set pin_depth 1.5
foreach {x0 x1 lanes} [list \
    $ring_x0 [expr {$phy_x + $pin_depth}] [lsort -real $west_lanes] \
    [expr {$phy_x + $pin_depth}] [expr {$phy_x + $phy_width - $pin_depth}] {} \
    [expr {$phy_x + $phy_width - $pin_depth}] $ring_x1 [lsort -real $east_lanes]] {
  set y $ring_y0
  foreach lane $lanes {
    obstruct Metal3 $x0 $y $x1 [expr {$lane - $lane_half}]
    set y [expr {$lane + $lane_half}]
  }
  obstruct Metal3 $x0 $y $x1 $ring_y1
}

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------
# The north and south channels carry the result and broadcast buses, and the
# channels between partitions carry only power. Soft blockages keep logic out
# of the first two and leave room for the bus repeaters.
create_blockage -region [list $row_x0 $core_y0 $core_x1 $row_y0] -soft
create_blockage -region [list $row_x0 $row_y1 $core_x1 $core_y1] -soft

# The band below the pixel maps carries the broadcast bus, test and resets to
# the south channel. The logic stays above the maps, so that none of its paths
# crosses them.
create_blockage -region [list [expr {double([$core xMin]) / $dbu}] $core_y0 $row_x0 $maps_y] -soft
# The channels between partitions are hard: the tree builder had strung its
# delay chains up and down them, where the wires came out slower than it
# reckoned.
set x [expr {$row_x0 + $partition_width}]
foreach inst [lrange $partitions 1 end] {
  create_blockage -region [list $x $row_y0 [expr {$x + $channel}] $row_y1]
  set x [expr {$x + $partition_width + $channel}]
}

puts [format "PHY ring %.2f %.2f %.2f %.2f um, partition row from x = %.2f um, y = %.2f to %.2f um" \
  $ring_x0 $ring_y0 $ring_x1 $ring_y1 $row_x0 $row_y0 $row_y1]
