# ----------------------------------------------------------------------------
# channels.tcl : north and south channel heights from the buses
# ----------------------------------------------------------------------------

# Each channel carries its buses along the strip on Metal3 and Metal5. At the
# west end the north channel holds all four result buses, and the south
# channel the broadcast bus, the partitions' scan chains, scan control, the
# core reset and the clock trunk. Tracks are filled to CHANNEL_FILL, so that
# the repeaters' pins and the jogs to the partition pins find free ones.
proc pins_of { master patterns } {
  set count 0
  foreach mterm [$master getMTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$mterm getName]]} {
        incr count
        break
      }
    }
  }
  return $count
}
set partition_master [[ord::get_db] findMaster $::env(PARTITION_MASTER)]
set north_wires [expr {4 * [pins_of $partition_master {out_*}]}]
set south_wires [expr {[pins_of $partition_master {bc_*}] + 4 * [pins_of $partition_master {scan_in* scan_out*}] \
  + [pins_of $partition_master {scan_en scan_mode rst_n clk}]}]
set pitch $::env(CHANNEL_TRACK_PITCH)
set fill  $::env(CHANNEL_FILL)
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set rows [expr {double([$site getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
set north [expr {ceil($north_wires * $pitch / (2 * $fill) / $rows - 1e-6) * $rows}]
set south [expr {ceil($south_wires * $pitch / (2 * $fill) / $rows - 1e-6) * $rows}]
