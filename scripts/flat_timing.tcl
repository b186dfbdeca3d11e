# ----------------------------------------------------------------------------
# flat_timing.tcl : flat slack of both levels and the PHY pins
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] flat_design.tcl]

if {![info exists ::env(FLAT_RESULTS)] || $::env(FLAT_RESULTS) eq ""} {
  stop "FLAT_RESULTS is not set"
}
set results [open $::env(FLAT_RESULTS) w]
set failures 0

proc record { item check value } {
  global results mode corner failures
  puts $results [join [list $mode $corner $item $check $value] \t]
  if {$value eq "none" || $value < 0} {
    incr failures
  }
}

proc report_value { command } {
  with_output_to_variable text "$command -digits 4"
  if {![regexp {(-?[0-9.]+)\s*$} [string trim $text] -> value]} {
    stop "cannot read '$text' from $command"
  }
  return $value
}

# ----------------------------------------------------------------------------
# Whole design
# ----------------------------------------------------------------------------
set setup     [report_value {report_worst_slack -max}]
set setup_tns [report_value {report_tns -max}]
set hold      [report_value {report_worst_slack -min}]
set hold_tns  [report_value {report_tns -min}]
record design setup     $setup
record design setup_tns [expr {-abs($setup_tns)}]
record design hold      $hold
record design hold_tns  [expr {-abs($hold_tns)}]
puts [format "%-6s %-5s setup WNS %8.4f TNS %9.4f   hold WNS %8.4f TNS %9.4f ns" \
        $mode $corner $setup $setup_tns $hold $hold_tns]

# ----------------------------------------------------------------------------
# PHY pins
# ----------------------------------------------------------------------------
# The received words are checked through the pin up to their capture
# registers, the control inputs at the pin. The reset pin has no hold check
# (an asynchronous input bounded by one period), and in shift the PHY's data
# reach the scan_clk registers under a bound without a hold check.
set phy u_rx_phy
set outputs [get_pins -quiet [list $phy/rx_data* $phy/rx_valid $phy/rx_error]]
set inputs  [get_pins -quiet [list $phy/rx_enable $phy/rst_n]]
if {[llength $outputs] != 34 || [llength $inputs] != 2} {
  stop "PHY pins not found on $phy"
}
foreach pin [concat $outputs $inputs] {
  set name [get_full_name $pin]
  set direction [expr {[lsearch -exact $outputs $pin] >= 0 ? "-through" : "-to"}]
  set slacks {}
  foreach {check side} {setup max hold min} {
    set ends [find_timing_paths $direction $pin -path_delay $side -sort_by_slack]
    if {[llength $ends] > 0} {
      set value [format %.4f [get_property [lindex $ends 0] slack]]
      record $name $check $value
    } elseif {$check eq "hold" && ($name eq "$phy/rst_n" || $mode ne "func")} {
      set value unchecked
      puts $results [join [list $mode $corner $name $check $value] \t]
    } else {
      set value none
      record $name $check $value
    }
    lappend slacks $value
  }
  puts [format "%-6s %-5s %-22s setup %9s   hold %9s" $mode $corner $name {*}$slacks]
}
close $results

if {$failures > 0} {
  puts "FAIL  flat timing $mode $corner: $failures negative or missing slacks"
  exit 1
}
puts "PASS  flat timing $mode $corner"
exit 0
