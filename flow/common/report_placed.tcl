# ----------------------------------------------------------------------------
# report_placed.tcl : timing, utilization and congestion after placement
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
# Setup binds at the slow corner and hold at the fast one. Clocks are still
# ideal here, so hold is shown for reference only.
puts "\nWorst endpoints by path group, setup at the slow corner"
report_checks -path_delay max -scenes slow -group_path_count 5 -format end -digits 3
puts "\nWorst endpoints by path group, hold at the fast corner"
report_checks -path_delay min -scenes fast -group_path_count 5 -format end -digits 3

puts "\nSummary over both corners"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

puts "\nWorst setup paths, slow corner"
report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
# Standard-cell area over the core less the macros, as the floorplan counts it
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_area  [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set cell_area  0.0
set macro_area 0.0
set cells      0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
puts [format "\nUtilization %.2f %% (%d cells, %.1f um2, core %.1f um2, macros %.1f um2)" \
  [expr {100.0 * $cell_area / ($core_area - $macro_area)}] $cells $cell_area $core_area $macro_area]

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------
global_route -allow_congestion -verbose -congestion_report_file $::env(REPORTS_DIR)/3_congestion.rpt
