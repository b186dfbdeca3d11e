# ----------------------------------------------------------------------------
# repeaters.tcl : bus repeaters along the north and south channels
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set repeater_master [[ord::get_db] findMaster $::env(CHANNEL_REPEATER)]
if {$repeater_master eq "NULL"} {
  utl::error FLW 984 "No cell $::env(CHANNEL_REPEATER) for the channel repeaters."
}
set pitch [expr {round($::env(CHANNEL_REPEATER_PITCH) * $dbu)}]
set row_height [[$repeater_master getSite] getHeight]
set repeater_width [$repeater_master getWidth]

proc middle_of { box } {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(PARTITION_MASTER)} {
    lappend partitions $inst
  }
}
if {[llength $partitions] == 0} {
  utl::error FLW 985 "No partition to repeat the buses of."
}
set row_x0 1e12
set row_y0 1e12
set row_y1 -1e12
foreach inst $partitions {
  set box [$inst getBBox]
  set row_x0 [expr {min($row_x0, [$box xMin])}]
  set row_y0 [expr {min($row_y0, [$box yMin])}]
  set row_y1 [expr {max($row_y1, [$box yMax])}]
}
set ::channels [dict create \
  north [list $row_y1 [$core yMax]] \
  south [list [$core yMin] $row_y0]]

# ----------------------------------------------------------------------------
# Bus nets
# ----------------------------------------------------------------------------
# Every net on a partition pin that matches CHANNEL_BUSES, taken once, in the
# order of the pins' names so that the result does not depend on the database.
set bus_nets [dict create]
foreach inst $partitions {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach pattern $::env(CHANNEL_BUSES) {
      if {[string match $pattern [[$iterm getMTerm] getName]]} {
        dict set bus_nets [$net getName] $net
        break
      }
    }
  }
}

# Pins of a net as {x y iterm-or-bterm}, driver first
proc net_pins { net } {
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    set pin [concat [middle_of [$iterm getBBox]] $iterm]
    if {[$iterm getIoType] eq "OUTPUT"} {
      lappend driver $pin
    } else {
      lappend loads $pin
    }
  }
  foreach bterm [$net getBTerms] {
    set pin [concat [middle_of [$bterm getBBox]] $bterm]
    if {[$bterm getIoType] eq "INPUT"} {
      lappend driver $pin
    } else {
      lappend loads $pin
    }
  }
  if {[llength $driver] != 1} {
    utl::error FLW 986 "Bus net [$net getName] has [llength $driver] drivers."
  }
  return [concat $driver $loads]
}

# The channel of a bus is the one beside its partition pin's edge
proc channel_of { net } {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $::env(PARTITION_MASTER)} {
      lassign [middle_of [$iterm getBBox]] x y
      lassign [middle_of [$inst getBBox]] center_x center_y
      return [expr {$y > $center_y ? "north" : "south"}]
    }
  }
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
# A net driven from a partition gets its first repeater beside the pin. A
# net driven from the top region gets one beside its driver, for the way
# down past the pixel maps, and the next at the channels' west end. The
# chain then runs one pitch at a time toward the farthest load, until that
# load is within a pitch. Each load hangs on the last channel repeater that
# the chain has passed, or stays on the driver's net before the first.
set added 0
set chained 0
set index 0
foreach name [lsort [dict keys $bus_nets]] {
  set net [dict get $bus_nets $name]
  set pins [net_pins $net]
  lassign [lindex $pins 0] driver_x driver_y driver
  set loads [lrange $pins 1 end]
  if {[llength $loads] == 0} {
    continue
  }

  set channel [channel_of $net]
  lassign [dict get $::channels $channel] channel_y0 channel_y1
  set start_x $driver_x
  set from_top [expr {[$driver getIoType] ne "OUTPUT" || [[[$driver getInst] getMaster] getName] ne $::env(PARTITION_MASTER)}]
  if {$from_top} {
    set start_x $row_x0
  }

  set far_x $start_x
  foreach load $loads {
    if {abs([lindex $load 0] - $start_x) > abs($far_x - $start_x)} {
      set far_x [lindex $load 0]
    }
  }
  if {$start_x == $driver_x && abs($far_x - $driver_x) <= $pitch} {
    continue
  }
  set direction [expr {$far_x >= $start_x ? 1 : -1}]
  set positions [list $start_x]
  while {abs($far_x - [lindex $positions end]) > $pitch} {
    lappend positions [expr {[lindex $positions end] + $direction * $pitch}]
  }

  # Rows of the channel in turn, and a cell width apart along it, so that
  # the repeaters of neighbouring bits do not pile up on one site
  set rows [expr {max(1, ($channel_y1 - $channel_y0) / $row_height - 1)}]
  set y [expr {$channel_y0 + ($index % $rows) * $row_height + $row_height / 2}]
  set shift [expr {($index / $rows) * $repeater_width}]
  incr index

  set sites {}
  if {$from_top} {
    lappend sites [list $driver_x $driver_y]
  }
  foreach x $positions {
    lappend sites [list [expr {$x + $direction * $shift}] $y]
  }
  set chain {}
  foreach site $sites {
    lassign $site x y
    set inst [odb::dbInst_create $block $repeater_master "chan_repeater_$added"]
    $inst setLocation [expr {$x - $repeater_width / 2}] [expr {$y - $row_height / 2}]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block "chan_repeater_${added}_x"]
    [$inst findITerm X] connect $output
    lappend chain [list $inst $output]
    incr added
  }
  set repeaters {}
  foreach x $positions link [lrange $chain [expr {[llength $chain] - [llength $positions]}] end] {
    lappend repeaters [concat $x $link]
  }

  # The driver feeds the first repeater and each repeater the next. Loads
  # short of the first channel repeater, the chain's own scan port buffer
  # among them, stay on the driver's net.
  set feed $net
  foreach link $chain {
    lassign $link inst output
    [$inst findITerm A] connect $feed
    set feed $output
  }
  foreach load $loads {
    lassign $load x y term
    set hang $net
    foreach repeater $repeaters {
      if {($x - [lindex $repeater 0]) * $direction >= 0} {
        set hang [lindex $repeater 2]
      }
    }
    if {$hang ne $net} {
      $term disconnect
      $term connect $hang
    }
  }

  # Repair keeps the chain as derived, and its nets until global routing
  foreach link $chain {
    lassign $link inst output
    $inst setDoNotTouch 1
    $output setDoNotTouch 1
  }
  incr chained
}

puts [format "Channel repeaters: %d %s on %d bus nets, %.0f um apart" \
  $added $::env(CHANNEL_REPEATER) $chained $::env(CHANNEL_REPEATER_PITCH)]
