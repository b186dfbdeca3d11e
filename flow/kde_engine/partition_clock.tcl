# ----------------------------------------------------------------------------
# partition_clock.tcl : partitions clocked by a balanced trunk
# ----------------------------------------------------------------------------
# The tree builder balanced the partitions' clock pins by its estimate of the
# top's wires, and small placement changes moved them up to 0.13 ns apart. A
# trunk of equal branches in the south channel now drives the four pins, so
# they stay together whatever the placement. Its input taps the top's tree
# where the partitions' registers, at the pins' arrival plus the insertion
# delay of the partition's extracted layout, meet the middle of the top's
# registers. Where even the clock port is too late for that, the top's own
# tree is delayed at its root.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set clock [get_clocks $::env(PARTITION_CLOCK)]
source [file join [file dirname [info script]] .. common beside_pin.tcl]

proc sta_pin { iterm } {
  return [get_pins [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
}

proc late_arrival { pin } {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    utl::error FLW 995 "No clock arrival at [get_full_name $pin]."
  }
  return $arrival
}

proc mean { values } {
  return [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
}

proc new_buffer { name cell x y } {
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    utl::error FLW 999 "No cell $cell for the partition trunk."
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# ----------------------------------------------------------------------------
# Partition insertion
# ----------------------------------------------------------------------------
set stream [open $::env(PARTITION_INSERTION)]
set line [gets $stream]
close $stream
if {![regexp {^registers \d+ min ([0-9.]+) max ([0-9.]+)$} $line -> first last]} {
  utl::error FLW 996 "No register insertion in $::env(PARTITION_INSERTION)."
}
set insertion [expr {($first + $last) / 2.0}]

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------
# A driver beside each pin, pairs of neighbouring drivers fed from their
# midpoint and the pairs from theirs, so every branch from the root to a pin
# has the same length.
set pin_net [$block findNet $::env(PARTITION_CLOCK_NET)]
if {$pin_net eq "NULL" || [$pin_net getFirstOutput] ne "NULL"} {
  utl::error FLW 997 "No undriven net $::env(PARTITION_CLOCK_NET) holds the partitions' clock pins."
}
set pins [lsort -real -index 0 [lmap iterm [$pin_net getITerms] {
  lassign [$iterm getAvgXY] found x y
  list $x $y $iterm
}]]
if {[llength $pins] != 4} {
  utl::error FLW 998 "The trunk is built for 4 partitions, found [llength $pins]."
}

# A net never takes a cell's name, since the extraction's name map would then
# read its nodes as that cell's pins.
set trunk_cells {}
set trunk_nets {}
set drivers {}
set index 0
foreach pin $pins {
  lassign $pin x y iterm
  set height [[[ord::get_db] findMaster $::env(PARTITION_PIN_DRIVER)] getHeight]
  set driver [new_buffer partition_clock_pin_$index $::env(PARTITION_PIN_DRIVER) $x [expr {$y - $height}]]
  set net [odb::dbNet_create $block partition_clock_pin_${index}_net]
  [$driver getFirstOutput] connect $net
  $iterm disconnect
  $iterm connect $net
  lappend drivers [list $x $driver]
  lappend trunk_cells $driver
  lappend trunk_nets $net
  incr index
}
odb::dbNet_destroy $pin_net

set trunk_y [expr {[lindex $pins 0 1] - $::env(PARTITION_TRUNK_DEPTH) * $dbu}]
proc join_pair { name pair y } {
  upvar trunk_cells trunk_cells trunk_nets trunk_nets
  set x [expr {([lindex $pair 0 0] + [lindex $pair 1 0]) / 2.0}]
  set inst [new_buffer $name $::env(PARTITION_TRUNK_CELL) $x $y]
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  [$inst getFirstOutput] connect $net
  foreach item $pair {
    [[lindex $item 1] findITerm A] connect $net
  }
  lappend trunk_cells $inst
  lappend trunk_nets $net
  return [list $x $inst]
}
set branches [list [join_pair partition_clock_branch_0 [lrange $drivers 0 1] $trunk_y] \
                   [join_pair partition_clock_branch_1 [lrange $drivers 2 3] $trunk_y]]

# The long wires between the root and the branches went up and down between
# tracks round the grid's via stacks on one side and not on the other, and
# the branches came 0.04 ns apart at slow. A repeater halfway along each
# halves what either side can lose.
set middle_x [expr {([lindex $branches 0 0] + [lindex $branches 1 0]) / 2.0}]
set repeated {}
set index 0
foreach branch $branches {
  lassign $branch x inst
  set name partition_clock_repeater_$index
  set repeater [new_buffer $name $::env(PARTITION_TRUNK_CELL) [expr {($x + $middle_x) / 2.0}] $trunk_y]
  set net [odb::dbNet_create $block ${name}_net]
  [$repeater getFirstOutput] connect $net
  [$inst findITerm A] connect $net
  lappend trunk_cells $repeater
  lappend trunk_nets $net
  lappend repeated [list [expr {($x + $middle_x) / 2.0}] $repeater]
  incr index
}
set root [lindex [join_pair partition_clock_root $repeated $trunk_y] 1]

# The tap buffer drives the feed from the top's tree to the root
set tap [new_buffer partition_clock_tap [lindex $::env(PARTITION_TAP_CELLS) 0] 0 0]
set feed [odb::dbNet_create $block partition_clock_feed_net]
[$tap getFirstOutput] connect $feed
[$root findITerm A] connect $feed
lappend trunk_cells $tap
lappend trunk_nets $feed

set partition_pins [lmap pin $pins {sta_pin [lindex $pin 2]}]

# ----------------------------------------------------------------------------
# Tap
# ----------------------------------------------------------------------------
# Every net of the top's tree in the clock's own polarity, with its driver's
# arrival and where the tap buffer would stand. The port's own net counts,
# with the tap buffer beside the pin.
set port [$block findBTerm $::env(PARTITION_CLOCK_PORT)]
set port_net [$port getNet]
set tap_master [$tap getMaster]

proc tree_taps {} {
  upvar port port port_net port_net tap tap tap_master tap_master
  set taps [list [list $port_net [location_beside_pin $port $tap_master] 0.0]]
  set queue [list [list $port_net 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net inversions
    set driver [$net getFirstOutput]
    if {$inversions % 2 == 0 && $driver ne "NULL"} {
      lappend taps [list $net [[$driver getInst] getLocation] [late_arrival [sta_pin $driver]]]
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] ne "INPUT" || $inst eq $tap || ![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        set inverted [string match sg13g2_inv_* [[$inst getMaster] getName]]
        lappend queue [list [$output getNet] [expr {$inversions + $inverted}]]
      }
    }
  }
  return $taps
}

proc try_tap { net location cell } {
  upvar tap tap partition_pins partition_pins
  $tap swapMaster [[ord::get_db] findMaster $cell]
  set input [$tap findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
  lassign $location x y
  $tap setLocation $x $y
  $tap setPlacementStatus PLACED
  estimate_parasitics -placement
  return [mean [lmap pin $partition_pins {late_arrival $pin}]]
}

# The middle of the top's own registers
proc top_middle {} {
  upvar clock clock
  set arrivals {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property [get_lib_cells -of_objects $cell] is_memory] || [get_full_name $cell] in $::env(PARTITIONS)} {
      continue
    }
    lappend arrivals [late_arrival $pin]
  }
  return [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2.0}]
}

# The trunk's own delay, taken at the port, places the tap where it should
# be. The taps whose arrival lies nearest that place are then tried with each
# tap cell. If the port itself is too late, a buffer at the root of the top's
# tree delays the top's registers, and the taps are tried again.
set root_net NULL
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm getIoType] eq "INPUT" && $inst ne $tap} {
    set root_net [[$inst getFirstOutput] getNet]
  }
}
if {$root_net eq "NULL"} {
  utl::error FLW 1002 "No buffer on $::env(PARTITION_CLOCK_PORT) drives the top's tree."
}
set rule [$root_net getNonDefaultRule]
set aligned 0
while {1} {
  estimate_parasitics -placement
  set middle [top_middle]
  set target [expr {$middle - $insertion}]
  set taps [tree_taps]
  lassign [lindex $taps 0] net location arrival
  set delay [expr {[try_tap $net $location [lindex $::env(PARTITION_TAP_CELLS) 0]] - $arrival}]
  set wanted [expr {$target - $delay}]
  set nearest [lsort -real -index 1 [lmap item $taps {list $item [expr {abs([lindex $item 2] - $wanted)}]}]]
  set best {}
  set best_error 1e30
  foreach item [lrange $nearest 0 [expr {$::env(PARTITION_TAP_TRIALS) - 1}]] {
    lassign [lindex $item 0] net location
    foreach cell $::env(PARTITION_TAP_CELLS) {
      set arrival [try_tap $net $location $cell]
      if {abs($arrival - $target) < $best_error} {
        set best_error [expr {abs($arrival - $target)}]
        set best [list $net $location $cell $arrival]
      }
    }
  }
  lassign $best net location cell arrival
  if {$best_error <= $::env(PARTITION_CLOCK_TOLERANCE) || $arrival < $target \
      || $aligned >= $::env(PARTITION_ALIGN_LIMIT)} {
    break
  }

  # Root delay
  set driver [[$root_net getFirstOutput] getInst]
  lassign [$driver getLocation] x y
  set align [new_buffer partition_clock_align_$aligned $::env(PARTITION_ALIGN_CELL) $x $y]
  set delayed [odb::dbNet_create $block partition_clock_align_${aligned}_net]
  foreach iterm [$root_net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getInst] ne $tap} {
      $iterm disconnect
      $iterm connect $delayed
    }
  }
  [$align findITerm A] connect $root_net
  [$align getFirstOutput] connect $delayed
  lappend trunk_cells $align
  lappend trunk_nets $delayed
  set root_net $delayed
  incr aligned
}
try_tap $net $location $cell

# The trunk's nets are clock nets with the root net's rule, and its cells stay
foreach trunk_net $trunk_nets {
  $trunk_net setSigType CLOCK
  if {$rule ne "NULL"} {
    $trunk_net setNonDefaultRule $rule
  }
}
foreach inst $trunk_cells {
  $inst setDoNotTouch 1
}

if {$best_error > $::env(PARTITION_CLOCK_TOLERANCE)} {
  utl::error FLW 1000 [format "Partition clock pins at %.3f ns, wanted %.3f ns within %.3f ns." \
    $arrival $target $::env(PARTITION_CLOCK_TOLERANCE)]
}
utl::info FLW 1001 [format "Partition clock pins at %.3f ns (wanted %.3f: top registers' middle %.3f,\
  partition insertion %.3f), tap %s with %s, %d root delay buffers." \
  $arrival $target $middle $insertion [$net getName] $cell $aligned]
