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

# ----------------------------------------------------------------------------
# Partition boundaries
# ----------------------------------------------------------------------------
# Broadcast inputs and outputs of each partition, function mode
if {$mode eq "func"} {
  foreach instance $partitions {
    foreach pattern {bc_* out_*} {
      set pins [get_pins -quiet $instance/$pattern]
      if {[llength $pins] == 0} {
        stop "no $pattern pins on $instance"
      }
      set slacks {}
      foreach {check side} {setup max hold min} {
        set ends [find_timing_paths -through $pins -path_delay $side -sort_by_slack]
        set value none
        if {[llength $ends] > 0} {
          set value [format %.4f [get_property [lindex $ends 0] slack]]
        }
        record $instance/$pattern $check $value
        lappend slacks $value
      }
      puts [format "%-6s %-5s %-22s setup %9s   hold %9s" $mode $corner $instance/$pattern {*}$slacks]
    }
  }
}

# ----------------------------------------------------------------------------
# phy_clk at the capture registers
# ----------------------------------------------------------------------------
# The capture registers are found as the ends of the PHY outputs' paths.
# Their late arrival, derated, is held to the capture branch's bound, since
# the PHY's output hold rests on it. A corner without a stated bound gets
# FLAT_CAPTURE_LIMIT_NS=none and only records the arrivals.
if {$mode eq "func"} {
  if {![info exists ::env(FLAT_CAPTURE_LIMIT_NS)] || $::env(FLAT_CAPTURE_LIMIT_NS) eq ""} {
    stop "FLAT_CAPTURE_LIMIT_NS is not set"
  }
  set limit $::env(FLAT_CAPTURE_LIMIT_NS)
  if {$limit ne "none" && ![string is double -strict $limit]} {
    stop "FLAT_CAPTURE_LIMIT_NS is '$limit', not a delay in ns or none"
  }

  set clock_pins {}
  foreach pin $outputs {
    set ends [find_timing_paths -through $pin -path_delay min]
    if {[llength $ends] == 0} {
      stop "no capture register behind [get_full_name $pin]"
    }
    set clock [get_property [lindex $ends 0] endpoint_clock]
    set clock_pin [get_property [lindex $ends 0] endpoint_clock_pin]
    if {$clock eq "" || [get_name $clock] ne "phy_clk" || $clock_pin eq ""} {
      stop "[get_full_name $pin] is not captured on phy_clk"
    }
    lappend clock_pins [get_full_name $clock_pin]
  }
  set clock_pins [lsort -unique $clock_pins]
  if {[llength $clock_pins] != [llength $outputs]} {
    stop "[llength $outputs] PHY outputs reach [llength $clock_pins] capture registers"
  }

  set late {}
  set early {}
  foreach name $clock_pins {
    set pin [get_pins $name]
    set arrival_late  [get_property $pin arrival_max_rise]
    set arrival_early [get_property $pin arrival_min_rise]
    if {![string is double -strict $arrival_late] || ![string is double -strict $arrival_early]} {
      stop "no phy_clk arrival at $name"
    }
    puts $results [join [list $mode $corner $name clock_late [format %.4f $arrival_late]] \t]
    puts $results [join [list $mode $corner $name clock_early [format %.4f $arrival_early]] \t]
    lappend late [list $arrival_late $name]
    lappend early $arrival_early
  }
  set late  [lsort -real -index 0 $late]
  set early [lsort -real $early]
  lassign [lindex $late end] latest latest_pin
  puts $results [join [list $mode $corner capture_clock late_min [format %.4f [lindex $late 0 0]]] \t]
  puts $results [join [list $mode $corner capture_clock late_max [format %.4f $latest]] \t]
  puts $results [join [list $mode $corner capture_clock early_min [format %.4f [lindex $early 0]]] \t]
  puts $results [join [list $mode $corner capture_clock early_max [format %.4f [lindex $early end]]] \t]
  puts $results [join [list $mode $corner capture_clock limit $limit] \t]
  puts [format "%-6s %-5s phy_clk at %d capture registers: late %.4f to %.4f, early %.4f to %.4f ns, bound %s" \
          $mode $corner [llength $late] [lindex $late 0 0] $latest [lindex $early 0] [lindex $early end] $limit]
  if {$limit ne "none"} {
    record capture_clock margin [format %.4f [expr {$limit - $latest}]]
    if {$latest > $limit} {
      puts [format "FAIL  phy_clk reaches %s at %.4f ns, later than %s ns" $latest_pin $latest $limit]
    }
  }
}
close $results

if {$failures > 0} {
  puts "FAIL  flat timing $mode $corner: $failures negative or missing slacks or margins"
  exit 1
}
puts "PASS  flat timing $mode $corner"
exit 0
