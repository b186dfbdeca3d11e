# ----------------------------------------------------------------------------
# outline.tcl : strip outline from the PHY, top region and partitions
# ----------------------------------------------------------------------------

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc master_size { name } {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 951 "No abstract of $name."
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

lassign [master_size $::env(PARTITION_MASTER)]                   partition_width partition_height
lassign [master_size rx_phy]                          phy_width phy_height
lassign [master_size $::env(FIFO_MASTER)]             fifo_width fifo_height
lassign [master_size $::env(MAP_MASTER)]              map_width map_height

foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

proc round_up { value step } {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

source [file join [file dirname [info script]] channels.tcl]

# ----------------------------------------------------------------------------
# Strip
# ----------------------------------------------------------------------------
# From the west: the PHY inside its keep-out ring, the top region with the
# FIFO above the two pixel maps, then the four partitions with their
# channels. The partition row sets the height, with a channel north and south.
set ring     $::env(PHY_RING)
set halo     [lindex $::env(MACRO_PLACE_HALO) 0]
set channel  $::env(PARTITION_CHANNEL)
set map_gap  $::env(MAP_GAP)
set band     $::env(DISPATCH_BAND)

set phy_column  [expr {2 * $ring + $phy_width}]
set maps_width  [expr {2 * $map_width + $map_gap}]
set top_region  [round_up [expr {$halo + max($maps_width, $fifo_width) + $channel}] $site_width]
set row_width   [expr {4 * $partition_width + 3 * $channel}]
set die_width   [round_up [expr {$phy_column + $top_region + $row_width + $channel}] $site_width]

set margin_x    [round_up $::env(CORE_MARGIN) $site_width]
set margin_y    [round_up $::env(CORE_MARGIN) $row_height]
set core_height [round_up [expr {$south + $partition_height + $north}] $row_height]
set die_height  [expr {$core_height + 2 * $margin_y}]

set below [expr {$partition_height - $fifo_height - $band - $map_height}]
if {$below < 0.0} {
  utl::error FLW 952 "The FIFO, the [format %.0f $band] um dispatcher band and the pixel maps exceed the partition row."
}
if {$phy_height + 2 * $ring > $core_height} {
  utl::error FLW 953 "The PHY and its ring do not fit the strip height."
}

puts "Strip outline"
puts [format "  north channel       4 x %d result wires x %.2f um / (2 layers x %.2f) = %.2f um" \
  [expr {$north_wires / 4}] $pitch $fill $north]
puts [format "  south channel       %d wires x %.2f um / (2 layers x %.2f) = %.2f um" $south_wires $pitch $fill $south]
puts [format "  PHY column          %.0f + %.2f + %.0f ring = %.2f um" $ring $phy_width $ring $phy_column]
puts [format "  top region          %.0f + max(2 x %.2f + %.0f, FIFO %.2f) + %.0f = %.2f um" \
  $halo $map_width $map_gap $fifo_width $channel $top_region]
puts [format "  partition row       4 x %.2f + 3 x %.0f = %.2f um" $partition_width $channel $row_width]
puts [format "  width               %.2f + %.2f + %.2f + %.0f east = %.2f um" \
  $phy_column $top_region $row_width $channel $die_width]
puts [format "  core height         %.2f south + %.2f + %.2f north = %.2f um, in %d rows" \
  $south $partition_height $north $core_height [expr {round($core_height / $row_height)}]]
puts [format "  die                 %.2f x %.2f um, %.2f : 1, %.3f mm2" $die_width $die_height \
  [expr {$die_width / $die_height}] [expr {$die_width * $die_height / 1e6}]]
puts [format "  south band          %.2f - %.2f - %.0f - %.2f = %.2f um below the maps" \
  $partition_height $fifo_height $band $map_height $below]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
