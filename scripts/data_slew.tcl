# ----------------------------------------------------------------------------
# data_slew.tcl : worst data-path slew of one routed level
# ----------------------------------------------------------------------------
proc stop { message } {
  puts "FAIL  $message"
  exit 1
}

foreach name {SLEW_LEVEL SLEW_LIBS SLEW_NETLIST SLEW_DEF SLEW_SPEF SLEW_SDC SLEW_LIMIT_NS SLEW_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set level $::env(SLEW_LEVEL)
set limit $::env(SLEW_LIMIT_NS)
if {![string is double -strict $limit] || $limit <= 0} {
  stop "SLEW_LIMIT_NS is not a positive number: $limit"
}
foreach file [concat $::env(SLEW_LIBS) [list $::env(SLEW_NETLIST) $::env(SLEW_DEF) $::env(SLEW_SPEF) $::env(SLEW_SDC)]] {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}

# ----------------------------------------------------------------------------
# Libraries and netlist
# ----------------------------------------------------------------------------
foreach lib $::env(SLEW_LIBS) {
  if {[catch {read_liberty $lib} message]} {
    stop "cannot read $lib: $message"
  }
}
if {[catch {
  read_verilog $::env(SLEW_NETLIST)
  link_design $level
} message]} {
  stop "cannot link $level: $message"
}

# ----------------------------------------------------------------------------
# Antenna diodes
# ----------------------------------------------------------------------------
# The routed netlist leaves out the antenna diodes that the DEF and the
# parasitics hold. They are put back, so that their pin load is counted.
set diodes [dict create]
set section ""
set net ""
set channel [open $::env(SLEW_DEF)]
while {[gets $channel line] >= 0} {
  if {[regexp {^(COMPONENTS|NETS|END) } $line -> section]} {
    continue
  }
  if {$section eq "COMPONENTS" && [regexp {^\s*-\s+(\S+)\s+sg13g2_antenna} $line -> name]} {
    dict set diodes $name ""
  } elseif {$section eq "NETS"} {
    regexp {^\s*-\s+(\S+)} $line -> net
    foreach {match name pin} [regexp -all -inline {\(\s+(\S+)\s+(\S+)\s+\)} $line] {
      if {[dict exists $diodes $name]} {
        dict set diodes $name [string map {\\ {}} $net]
      }
    }
  }
}
close $channel
# Spare diodes stand open until a metal-only change uses them
dict for {name net} $diodes {
  if {$net eq "" && [string match spare_* $name]} {
    continue
  }
  if {$net eq ""} {
    stop "antenna diode $name is on no net in $::env(SLEW_DEF)"
  }
  make_instance $name sg13g2_antennanp
  connect_pin $net $name/A
}

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------
read_spef $::env(SLEW_SPEF)

# Only a driver whose net has no load may stay without parasitics
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
foreach line [split $annotation \n] {
  if {[regexp {^\s+(\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    set pin_net [get_nets -quiet -of_objects $pin]
    if {$pin_net ne "" && [llength [get_pins -quiet -of_objects $pin_net]] + [llength [get_ports -quiet -of_objects $pin_net]] > 1} {
      puts "FAIL  no parasitics on $name"
      incr unannotated
    }
  }
}
if {$unannotated > 0} {
  stop "$unannotated loaded nets without parasitics"
}

set ::clock_tree_built 1
if {[catch {read_sdc $::env(SLEW_SDC)} message]} {
  stop "cannot read $::env(SLEW_SDC): $message"
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Worst slew of each data net
# ----------------------------------------------------------------------------
# A data net carries the data of some clock and is not on a clock network.
# Nets held at one value by case analysis, and those that no clock's data
# reach (the scan enable and resets of the functional mode), are left out and
# counted. A net's slew is the worst of rise and fall over its driver and its
# loads.
proc pin_slew { pin } {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || ![string is double -strict $slew]} {
    return 0.0
  }
  return $slew
}

set rows {}
set clock_nets 0
set other_nets 0
foreach net [get_nets *] {
  set drivers {}
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "input"} {
      lappend loads $pin
    } else {
      lappend drivers $pin
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "input"} {
      lappend drivers [sta::get_port_pin $port]
    } else {
      lappend loads [sta::get_port_pin $port]
    }
  }
  if {[llength $drivers] != 1 || [llength $loads] == 0} {
    continue
  }
  set driver [lindex $drivers 0]
  if {[sta::is_clock $driver]} {
    incr clock_nets
    continue
  }
  if {[llength [get_property $driver clock_domains]] == 0} {
    incr other_nets
    continue
  }
  set worst [pin_slew $driver]
  set at [get_full_name $driver]
  foreach load $loads {
    set slew [pin_slew $load]
    if {$slew > $worst} {
      set worst $slew
      set at [get_full_name $load]
    }
  }
  if {[$driver is_top_level_port]} {
    set cell port
  } else {
    set cell [get_property [get_cells -of_objects $driver] ref_name]
  }
  lappend rows [list $worst [get_full_name $net] $cell [get_full_name $driver] [llength $loads] $at]
}
if {[llength $rows] == 0 || $clock_nets == 0} {
  stop "$level: [llength $rows] data nets and $clock_nets clock nets found"
}
set rows [lsort -real -decreasing -index 0 $rows]
set over 0
foreach row $rows {
  if {[lindex $row 0] > $limit} {
    incr over
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set report [open $::env(SLEW_REPORT) w]
puts $report "$level: worst data-path slew with [file tail $::env(SLEW_SPEF)] over [llength $rows] data nets\
  ($clock_nets clock nets and $other_nets constant or unclocked nets left out)"
puts $report [format "%-8s  %-44s  %-18s  %6s  %s" "slew ns" net driver fanout "worst at"]
foreach row [lrange $rows 0 9] {
  lassign $row slew name cell driver fanout at
  puts $report [format "%8.4f  %-44s  %-18s  %6d  %s" $slew $name $cell $fanout $at]
}
puts $report "nets over $limit ns: $over"
close $report

lassign [lindex $rows 0] slew name cell driver fanout at
set verdict [expr {$over > 0 ? "FAIL" : "PASS"}]
puts [format "%s  %-13s worst data slew %.4f ns on %s (%s, fanout %d), %d nets over %s ns" \
        $verdict $level $slew $name $cell $fanout $over $limit]
exit [expr {$over > 0}]
