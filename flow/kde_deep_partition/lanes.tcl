# ----------------------------------------------------------------------------
# lanes.tcl : kernel lanes in front of the bank they read
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set halo  [lindex $::env(MACRO_PLACE_HALO) 0]
set mouth $::env(BANK_MOUTH)
set fill  [expr {$::env(LANE_FILL) / 100.0}]

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [$site getWidth]
set row_height [$site getHeight]

proc is_register { inst } {
  regexp {^sg13g2_(s?df|dl|s?lgcp)} [[$inst getMaster] getName]
}

# ----------------------------------------------------------------------------
# Lane registers
# ----------------------------------------------------------------------------
set lane_registers {}
foreach inst [$block getInsts] {
  if {[regexp "^$::env(LANE_NAME)\\\\?\\\[(\[0-9\]+)\\\\?\\\]\\." [$inst getName] -> lane]
      && [is_register $inst]} {
    dict lappend lane_registers $lane $inst
  }
}
if {[dict size $lane_registers] == 0} {
  utl::error FLW 935 "No registers named $::env(LANE_NAME)\[N\].*."
}

# ----------------------------------------------------------------------------
# Lane logic
# ----------------------------------------------------------------------------
# Synthesis keeps the lane's name on its registers only. A gate belongs to a
# lane when it lies in the fan-in of that lane's registers alone. Gates that
# several lanes share, such as those on the broadcast base and shift, join no
# lane. The scan and reset inputs of a register are not followed.
set owners  {}
set sources {}
dict for {lane registers} $lane_registers {
  set queue $registers
  set seen  {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue inst]
    set sequential [is_register $inst]
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne "INPUT" || [$iterm isClocked]} {
        continue
      }
      if {$sequential && [[$iterm getMTerm] getName] ne "D"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set source [$driver getInst]
      if {[string match $::env(BANK_CAPTURE_PATTERN) [$source getName]]} {
        dict set sources $lane $source 1
        continue
      }
      if {[is_register $source] || [[$source getMaster] isBlock] || [dict exists $seen $source]} {
        continue
      }
      dict set seen $source 1
      dict lappend owners $source $lane
      lappend queue $source
    }
  }
}

# Each lane reads one bank through its capture registers
set lane_bank {}
set bank_pins {}
dict for {lane registers} $lane_registers {
  set banks {}
  foreach capture [expr {[dict exists $sources $lane] ? [dict keys [dict get $sources $lane]] : {}}] {
    set net [[$capture findITerm D] getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL" || [[$driver getInst] getMaster] ne [[ord::get_db] findMaster $::env(BANK_MASTER)]} {
      continue
    }
    set bank [$driver getInst]
    dict set banks $bank 1
    dict lappend bank_pins $bank $driver
  }
  if {[dict size $banks] != 1} {
    utl::error FLW 936 "Lane $lane reads [dict size $banks] banks through $::env(BANK_CAPTURE_PATTERN), expected 1."
  }
  dict set lane_bank $lane [lindex [dict keys $banks] 0]
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
# One region for the lanes of each bank, across the span of the outputs that
# they read and beyond the mouth that holds the capture registers. Its depth
# gives the lanes' cells the fill set by LANE_FILL. The region is inclusive,
# so other logic can still be placed in it.
proc align { value origin step direction } {
  set steps [expr {double($value - $origin) / $step}]
  set steps [expr {$direction eq "down" ? floor($steps + 1e-6) : ceil($steps - 1e-6)}]
  return [expr {$origin + int($steps) * $step}]
}

set core [$block getCoreArea]
foreach bank [lsort -unique [dict values $lane_bank]] {
  set lanes [lsort -integer [dict keys [dict filter $lane_bank value $bank]]]
  set members {}
  foreach lane $lanes {
    foreach inst [dict get $lane_registers $lane] {
      dict set members $inst 1
    }
  }
  dict for {inst lanes_of} $owners {
    set own 1
    foreach lane [lsort -unique $lanes_of] {
      if {[dict get $lane_bank $lane] ne $bank} {
        set own 0
      }
    }
    if {$own} {
      dict set members $inst 1
    }
  }
  set area 0.0
  dict for {inst _} $members {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }

  # Span of the outputs read, along the pin edge
  set orient [$bank getOrient]
  set along {}
  foreach pin [dict get $bank_pins $bank] {
    lassign [$pin getAvgXY] found x y
    lappend along [expr {$orient in {R0 MX} ? $x : $y}]
  }
  set low   [tcl::mathfunc::min {*}$along]
  set high  [tcl::mathfunc::max {*}$along]
  set depth [expr {$area / $fill / ($high - $low)}]
  if {[info exists ::env(LANE_DEPTH)]} {
    set depth [expr {$::env(LANE_DEPTH) * $dbu}]
    set length [expr {$area / $fill / $depth}]
    set box [$bank getBBox]
    if {$orient in {R0 MX}} {
      set e0 [$box xMin]; set e1 [$box xMax]; set centre [expr {([$core xMin] + [$core xMax]) / 2.0}]
    } else {
      set e0 [$box yMin]; set e1 [$box yMax]; set centre [expr {([$core yMin] + [$core yMax]) / 2.0}]
    }
    set high_inner [expr {abs($e1 - $centre) < abs($e0 - $centre)}]
    if {($::env(LANE_ANCHOR) eq "inner") == $high_inner} {
      set high $e1; set low [expr {$e1 - $length}]
    } else {
      set low $e0; set high [expr {$e0 + $length}]
    }
  }
  set box   [$bank getBBox]
  set clear [expr {round(($halo + $mouth) * $dbu)}]
  set x_origin [$core xMin]
  set y_origin [$core yMin]
  if {$orient in {R0 MX}} {
    set x0 [align $low $x_origin $site_width down]
    set x1 [align $high $x_origin $site_width up]
  } else {
    set y0 [align $low $y_origin $row_height down]
    set y1 [align $high $y_origin $row_height up]
  }
  switch $orient {
    R0 {
      set y1 [align [expr {[$box yMin] - $clear}] $y_origin $row_height down]
      set y0 [align [expr {$y1 - $depth}] $y_origin $row_height down]
    }
    MX {
      set y0 [align [expr {[$box yMax] + $clear}] $y_origin $row_height up]
      set y1 [align [expr {$y0 + $depth}] $y_origin $row_height up]
    }
    R90 {
      set x0 [align [expr {[$box xMax] + $clear}] $x_origin $site_width up]
      set x1 [align [expr {$x0 + $depth}] $x_origin $site_width up]
    }
    R270 {
      set x1 [align [expr {[$box xMin] - $clear}] $x_origin $site_width down]
      set x0 [align [expr {$x1 - $depth}] $x_origin $site_width down]
    }
    default {
      utl::error FLW 937 "Bank [$bank getName] has orientation $orient."
    }
  }

  regexp {u_bank_([0-9]+)} [$bank getName] -> index
  set name lane_region_$index
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region lane_group_$index]
  dict for {inst _} $members {
    $group addInst $inst
  }
  set region_area [expr {double($x1 - $x0) * ($y1 - $y0)}]
  puts [format "  lanes %-5s of bank %s: %4d cells, %8.1f um2 in %.2f %.2f %.2f %.2f (%.1f%%)" \
    [join $lanes ,] $index [dict size $members] [expr {$area / ($dbu * $dbu)}] \
    [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] \
    [expr {100.0 * $area / $region_area}]]
}
