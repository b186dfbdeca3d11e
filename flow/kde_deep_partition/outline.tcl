# ----------------------------------------------------------------------------
# outline.tcl : deep-bank partition outline from the cell area
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Areas of the netlist
# ----------------------------------------------------------------------------
set cell_area  0.0
set cell_count 0
set banks      {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    if {[$master getName] eq $::env(BANK_MASTER)} {
      lappend banks $inst
    }
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
if {[llength $banks] != 4} {
  utl::error FLW 901 "Expected 4 instances of $::env(BANK_MASTER), found [llength $banks]."
}

set bank_master [[lindex $banks 0] getMaster]
set bank_width  [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set macro_area  [expr {4 * $bank_width * $bank_height}]

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width  [expr {double([$site getWidth]) / $dbu}]
set row_height  [expr {double([$site getHeight]) / $dbu}]
set utilization [expr {$::env(START_UTILIZATION) / 100.0}]
set free_area   [expr {$cell_area / $utilization}]
set core_area   [expr {$free_area + $macro_area}]

# ----------------------------------------------------------------------------
# Core outline
# ----------------------------------------------------------------------------
# The core is square in every arrangement, so the top's strip keeps its
# height. Each arrangement needs room between its banks: the pinwheel one
# bank's length and another's depth side by side, the columns two lengths
# across, the spine two depths across and two lengths up.
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
switch $::env(BANK_ARRANGEMENT) {
  pinwheel { set min_side [expr {$bank_width + $bank_height + 2 * $halo}] }
  columns  { set min_side [expr {2 * $bank_width + 2 * $halo}] }
  spine    { set min_side [expr {max(2 * $bank_height, 2 * $bank_width) + 2 * $halo}] }
  default  { utl::error FLW 904 "Unknown BANK_ARRANGEMENT $::env(BANK_ARRANGEMENT)." }
}
set side [expr {sqrt($core_area)}]
if {$side < $min_side} {
  utl::error FLW 902 [format "A core of %.2f um leaves no room between the banks (%s needs %.2f um)." \
    $side $::env(BANK_ARRANGEMENT) $min_side]
}
set core_width  [expr {round($side / $site_width) * $site_width}]
set core_height [expr {round($side / $row_height) * $row_height}]

# A later release may hold this outline, so that a chip keeps its slot. The
# utilization must stay within the floorplan's band either way.
set rounded [list $core_width $core_height]
if {[info exists ::env(CORE_SIZE)]} {
  lassign $::env(CORE_SIZE) core_width core_height
}
set actual_utilization [expr {$cell_area / ($core_width * $core_height - $macro_area)}]
if {$actual_utilization < $::env(CORE_SIZE_UTILIZATION_MIN) / 100.0
    || $actual_utilization > $::env(CORE_SIZE_UTILIZATION_MAX) / 100.0} {
  utl::error FLW 903 [format "The core gives %.2f%% utilization, outside %s%% to %s%%." \
    [expr {100 * $actual_utilization}] $::env(CORE_SIZE_UTILIZATION_MIN) $::env(CORE_SIZE_UTILIZATION_MAX)]
}

set margin_x [expr {ceil($::env(CORE_MARGIN) / $site_width - 1e-6) * $site_width}]
set margin_y [expr {ceil($::env(CORE_MARGIN) / $row_height - 1e-6) * $row_height}]
set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

puts "Partition outline, $::env(BANK_ARRANGEMENT) arrangement"
puts [format "  standard cells      %8d cells, %12.1f um2" $cell_count $cell_area]
puts [format "  banks               4 x %.2f x %.2f um = %.1f um2" $bank_width $bank_height $macro_area]
puts [format "  core area           %.1f / %.2f + %.1f = %.1f um2" $cell_area $utilization $macro_area $core_area]
puts [format "  core                sqrt(%.1f) = %.2f um, to %.2f x %.2f um in %d rows" $core_area \
  $side {*}$rounded [expr {round([lindex $rounded 1] / $row_height)}]]
if {[info exists ::env(CORE_SIZE)]} {
  puts [format "  core held at        %.2f x %.2f um (CORE_SIZE)" $core_width $core_height]
}
puts [format "  utilization         %.2f %% after rounding" [expr {100 * $actual_utilization}]]
puts [format "  die                 %.2f x %.2f um, %.1f um2" $die_width $die_height [expr {$die_width * $die_height}]]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
