# ----------------------------------------------------------------------------
# check_floorplan.tcl : placed layout against floorplan and scan targets
# ----------------------------------------------------------------------------
# Run by flow/flow.mk (LEVEL-check), which sets the LAYOUT_* variables.

set failures 0

proc fail { message } {
  global failures
  puts "FAIL  $message"
  incr failures
}

proc check { condition message } {
  if {[uplevel 1 [list expr $condition]]} {
    puts "ok    $message"
  } else {
    fail $message
  }
}

proc stop { message } {
  puts "FAIL  $message"
  puts "Floorplan check: cannot continue"
  exit 1
}

proc um { value } {
  return [expr {double($value) / $::dbu}]
}

proc box_um { box } {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
foreach name {LAYOUT_LEVEL LAYOUT_ROLE LAYOUT_PARTITION LAYOUT_CONFIG LAYOUT_SCRIPTS LAYOUT_DEF LAYOUT_SDC LAYOUT_NETLIST LAYOUT_CHAINS TECH_LEF SC_LEF SLOW_LIB_FILES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set level     $::env(LAYOUT_LEVEL)
set role      $::env(LAYOUT_ROLE)
set partition $::env(LAYOUT_PARTITION)
foreach file [list $::env(LAYOUT_CONFIG) $::env(LAYOUT_DEF) $::env(LAYOUT_SDC) $::env(LAYOUT_NETLIST)] {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}

# Flow settings, as written in the level's configuration and the one it
# includes from beside it
proc read_settings { path } {
  set config [open $path]
  foreach line [split [read $config] \n] {
    if {[regexp {^\s*include\s+\$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)(\S+)\s*$} $line -> included]} {
      read_settings [file join [file dirname $path] $included]
    } elseif {[regexp {^\s*(?:override\s+)?(?:export\s+)?([A-Z_0-9]+)\s*[?:]?=\s*(.*?)\s*$} $line -> key value]} {
      dict set ::settings $key $value
    }
  }
  close $config
}
set settings [dict create]
read_settings $::env(LAYOUT_CONFIG)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef [expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : ""}] {
  read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
if {[catch {read_def $::env(LAYOUT_DEF)} message]} {
  stop "cannot read $::env(LAYOUT_DEF): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "no design in $::env(LAYOUT_DEF)"
}
if {[catch {read_sdc $::env(LAYOUT_SDC)} message]} {
  stop "cannot read $::env(LAYOUT_SDC): $message"
}
set dbu  [$block getDbUnitsPerMicron]
lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
puts [format "Layout %s: die %.2f x %.2f um" $level [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}]]

proc instance { name } {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    stop "no instance $name"
  }
  return $inst
}

proc macros_of { master_name } {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------
set top_layer [expr {$role eq "partition" ? "Metal5" : "TopMetal1"}]
check {[dict exists $settings MAX_ROUTING_LAYER] && [dict get $settings MAX_ROUTING_LAYER] eq $top_layer} \
  "signal routing ends on $top_layer"
check {[dict exists $settings MIN_ROUTING_LAYER] && [dict get $settings MIN_ROUTING_LAYER] eq "Metal2"} \
  "signal routing starts on Metal2"
check {[dict exists $settings CORNERS] && [dict get $settings CORNERS] eq "slow fast"} \
  "flow repairs the slow and fast corners"
check {[dict exists $settings FILL_CELLS] && ![string match *decap* [dict get $settings FILL_CELLS]]} \
  "fill cells hold no decap"
check {[dict exists $settings OR_SEED]} "flow is seeded"

# ----------------------------------------------------------------------------
# Placement and utilization
# ----------------------------------------------------------------------------
set unplaced {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    check {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "macro [$inst getName] is fixed"
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
check {[llength $unplaced] == 0} "every instance is placed ([llength $unplaced] not)"
set free_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - $macro_area}]

# Starting utilization: the synthesized standard cells over the core less the macros
set synth_area 0.0
set netlist [open $::env(LAYOUT_NETLIST)]
foreach line [split [read $netlist] \n] {
  if {[regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\S+\s*\($} $line -> cell]} {
    set master [[ord::get_db] findMaster $cell]
    if {$master ne "NULL" && ![$master isBlock]} {
      set synth_area [expr {$synth_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
}
close $netlist
check {$synth_area > 0} "synthesized netlist holds standard cells"
set start_utilization [expr {100.0 * $synth_area / $free_area}]
set placed_utilization [expr {100.0 * $cell_area / $free_area}]
puts [format "      utilization %.2f %% at the start, %.2f %% placed" $start_utilization $placed_utilization]
if {$role eq "partition"} {
  check {abs($start_utilization - 52.0) <= 1.0} [format "starting utilization %.2f %% is 52 %% within 1 point" $start_utilization]
}

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------
proc pin_side { bterm } {
  set sides {}
  foreach bpin [$bterm getBPins] {
    lassign [box_um [$bpin getBBox]] x0 y0 x1 y1
    set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
    if {$y0 <= $::die_y0 + 0.01} {
      lappend sides [list south [expr {($x0 + $x1) / 2}] [$layer getName]]
    } elseif {$y1 >= $::die_y1 - 0.01} {
      lappend sides [list north [expr {($x0 + $x1) / 2}] [$layer getName]]
    } elseif {$x0 <= $::die_x0 + 0.01} {
      lappend sides [list west [expr {($y0 + $y1) / 2}] [$layer getName]]
    } elseif {$x1 >= $::die_x1 - 0.01} {
      lappend sides [list east [expr {($y0 + $y1) / 2}] [$layer getName]]
    } else {
      lappend sides [list inside 0 [$layer getName]]
    }
  }
  return $sides
}

# Ports matching a pattern lie on one side, between two coordinates, on given layers
proc check_pins { patterns side low high layers } {
  set count 0
  set wrong {}
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr count
    set placed [pin_side $bterm]
    if {[llength $placed] == 0} {
      lappend wrong "$name unplaced"
      continue
    }
    foreach item $placed {
      lassign $item where position layer
      if {$where ne $side || $position < $low || $position > $high || $layer ni $layers} {
        lappend wrong [format "%s on %s at %.1f on %s" $name $where $position $layer]
      }
    }
  }
  check {$count > 0 && [llength $wrong] == 0} \
    [format "%d ports %s on the %s edge between %.1f and %.1f um on %s%s" $count $patterns $side $low $high \
      [join $layers /] [expr {[llength $wrong] ? ": [join [lrange $wrong 0 4] {, }]" : ""}]]
}

# Every signal port must belong to a checked group
proc check_all_grouped { groups } {
  set loose {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set matched 0
    foreach pattern [concat {*}$groups] {
      if {[string match $pattern [$bterm getName]]} {
        set matched 1
      }
    }
    if {!$matched} {
      lappend loose [$bterm getName]
    }
  }
  check {[llength $loose] == 0} "every port has a side ([join [lrange $loose 0 4] {, }])"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
proc is_scan_flop { inst } {
  return [expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}]
}

# Buffers and inverters: one signal input, one output, no state
proc is_repeater { inst } {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT  { incr inputs }
      OUTPUT { incr outputs }
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

proc output_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

# Sinks of a net through repeaters: scan data pins, scan outputs and
# scan inputs of blocks
proc scan_sinks { net } {
  set sinks {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    if {[dict exists $seen $current]} {
      continue
    }
    dict set seen $current 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*} [$bterm getName]]} {
        lappend sinks [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[$inst isBlock]} {
        if {[string match {scan_in\[*} $pin]} {
          lappend sinks [list block $inst $pin]
        }
      } elseif {$pin eq "SCD"} {
        lappend sinks [list flop $inst]
      } elseif {[is_repeater $inst]} {
        set out [output_iterm $inst]
        if {$out ne "NULL"} {
          lappend pending [$out getNet]
        }
      }
    }
  }
  return $sinks
}

# Follows a chain from a net; returns the flops in order and where it ends
proc trace_chain { net } {
  set flops {}
  set seen [dict create]
  while 1 {
    set sinks [scan_sinks $net]
    set next {}
    set ends {}
    foreach sink $sinks {
      switch [lindex $sink 0] {
        flop  { lappend next [lindex $sink 1] }
        port  { lappend ends "port [lindex $sink 1]" }
        block { lappend ends "block [[lindex $sink 1] getName]/[lindex $sink 2]" }
      }
    }
    if {[llength $next] + [llength $ends] != 1} {
      return [list $flops "branch of [llength $next] flops and [llength $ends] ends"]
    }
    if {[llength $ends] == 1} {
      return [list $flops [lindex $ends 0]]
    }
    set flop [lindex $next 0]
    if {[dict exists $seen [$flop getName]]} {
      return [list $flops "loop at [$flop getName]"]
    }
    dict set seen [$flop getName] 1
    lappend flops $flop
    set q [$flop findITerm Q]
    if {[$q getNet] eq "NULL"} {
      return [list $flops "open Q at [$flop getName]"]
    }
    set net [$q getNet]
  }
}

proc chain_input_net { index } {
  set port [$::block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    return NULL
  }
  return [$port getNet]
}

# Stitched chains of this level, with their clock domains
proc check_own_chains { indices clock } {
  set lengths {}
  set first_stage {stage_q\\?\[0\\?\]}
  set domain [dict create]
  foreach cell [all_registers -clock $clock -edge_triggered] {
    dict set domain [[sta::sta_to_db_inst $cell] getName] 1
  }
  foreach index $indices {
    set net [chain_input_net $index]
    if {$net eq "NULL"} {
      fail "scan_in\[$index\] drives nothing"
      continue
    }
    lassign [trace_chain $net] flops end
    set length [llength $flops]
    lappend lengths $length
    check {$end eq "port scan_out\[$index\]" && $length > 0} \
      "chain $index runs from scan_in\[$index\] through $length flops to $end"
    if {$length > 0} {
      set last [[lindex $flops end] getName]
      check {![regexp $first_stage $last]} "chain $index does not end on a synchronizer first stage ($last)"
    }
    set foreign 0
    foreach flop $flops {
      dict incr ::chained [$flop getName]
      if {![dict exists $domain [$flop getName]]} {
        incr foreign
      }
    }
    check {$foreign == 0} "chain $index holds only $clock flops ($foreign others)"
  }
  return $lengths
}

proc check_balance { lengths label } {
  if {[llength $lengths] == 0} {
    fail "no $label chains"
    return
  }
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  check {$longest <= 1.02 * $shortest + 0.5} "$label chains of $shortest to $longest flops agree within 2 %"
}

proc check_scan_coverage { } {
  set missing 0
  set twice 0
  set plain {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} {
      continue
    }
    if {[is_scan_flop $inst]} {
      set count [expr {[dict exists $::chained [$inst getName]] ? [dict get $::chained [$inst getName]] : 0}]
      if {$count == 0} {
        incr missing
      } elseif {$count > 1} {
        incr twice
      }
    } elseif {[$master findMTerm GATE] eq "NULL"} {
      lappend plain [$inst getName]
    }
  }
  check {[llength $plain] == 0} "every flop is a scan flop ([llength $plain] are not)"
  check {$missing == 0 && $twice == 0} "every scan flop is on exactly one chain ($missing missing, $twice twice)"
}

# Scan enable reaches every scan flop through a buffer tree
proc check_scan_enable { } {
  set port [$::block findBTerm scan_en]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "scan_en drives nothing"
    return
  }
  set reached [dict create]
  set widest 0
  set pending [list [$port getNet]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCE" && [is_scan_flop $inst]} {
        dict set reached [$inst getName] 1
      } elseif {[is_repeater $inst]} {
        set out [output_iterm $inst]
        if {$out ne "NULL"} {
          lappend pending [$out getNet]
        }
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  set flops 0
  foreach inst [$::block getInsts] {
    if {[is_scan_flop $inst]} {
      incr flops
    }
  }
  check {[dict size $reached] == $flops} "scan_en reaches [dict size $reached] of $flops scan enables"
  check {$widest <= 16} "scan_en buffer tree drives at most $widest loads a net"

  # Clock gates keep a live test enable
  set tied {}
  foreach inst [$::block getInsts] {
    set gate [$inst findITerm GATE]
    if {$gate eq "NULL"} {
      continue
    }
    set enable [$inst findITerm SCE]
    set net [expr {$enable eq "NULL" ? "NULL" : [$enable getNet]}]
    set driver_ok 0
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        set driver [[[$iterm getInst] getMaster] getName]
        if {[$iterm getIoType] eq "OUTPUT" && ![string match *tie* $driver]} {
          set driver_ok 1
        }
      }
    }
    if {!$driver_ok} {
      lappend tied [$inst getName]
    }
  }
  check {[llength $tied] == 0} "clock gates keep their test enable ([llength $tied] tied or open)"
}

set chained [dict create]
set summary [open $::env(LAYOUT_CHAINS) w]

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------
if {$role eq "partition"} {
  set banks [macros_of [dict get $settings BANK_MASTER]]
  check {[llength $banks] == 4} "four support-point banks ([llength $banks] found)"
  set middle_x [expr {($core_x0 + $core_x1) / 2}]
  set middle_y [expr {($core_y0 + $core_y1) / 2}]

  # One bank in each corner, its pin edge facing the middle. Pins lie on the
  # macro's bottom edge: R0 faces them south, MX north, R90 east, R270 west.
  # Going round from the north-west, the banks alternate between lying along
  # the north or south edge and standing along the east or west edge.
  set expected {
    northwest {R0 south flat}
    northeast {R270 west upright}
    southeast {MX north flat}
    southwest {R90 east upright}
  }
  set corners {}
  set south_stretch [list $core_x0 $core_x1]
  set north_stretch [list $core_x0 $core_x1]
  foreach bank $banks {
    set name [$bank getName]
    lassign [box_um [$bank getBBox]] x0 y0 x1 y1
    check {[regexp {^u_bank_[0-3]\.} $name] || [regexp {^u_bank_[0-3]/} $name]} "bank $name is named u_bank_N"
    set row    [expr {($y0 + $y1) / 2 > $middle_y ? "north" : "south"}]
    set column [expr {($x0 + $x1) / 2 > $middle_x ? "east" : "west"}]
    set corner $row$column
    lappend corners $corner
    lassign [dict get $expected $corner] orientation facing shape
    check {[$bank getOrient] eq $orientation} "$corner bank $name is $orientation, pins facing $facing ([$bank getOrient])"
    check {($shape eq "flat") == ($x1 - $x0 > $y1 - $y0)} "$corner bank $name lies $shape"
    set flush_x [expr {$column eq "west" ? abs($x0 - $core_x0) : abs($x1 - $core_x1)}]
    set flush_y [expr {$row eq "south" ? abs($y0 - $core_y0) : abs($y1 - $core_y1)}]
    check {$flush_x < 0.5 && $flush_y < 0.5} "$corner bank $name is flush with the core's corner"

    # Open stretches of the south and north edges between the banks
    if {$row eq "south"} {
      if {$column eq "west"} { lset south_stretch 0 $x1 } else { lset south_stretch 1 $x0 }
    } else {
      if {$column eq "west"} { lset north_stretch 0 $x1 } else { lset north_stretch 1 $x0 }
    }
  }
  check {[llength [lsort -unique $corners]] == 4} "one bank in each corner ([lsort $corners])"
  set side [expr {max($core_x1 - $core_x0, $core_y1 - $core_y0) / min($core_x1 - $core_x0, $core_y1 - $core_y0)}]
  check {$side <= 1.02} [format "core is square within 2 %% (%.3f)" $side]

  # Keep-outs round the banks and in front of their pin edges
  set halo [lindex [dict get $settings MACRO_PLACE_HALO] 0]
  set crowded 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    foreach bank $banks {
      lassign [box_um [$bank getBBox]] bx0 by0 bx1 by1
      if {$x1 > $bx0 - $halo + 0.01 && $x0 < $bx1 + $halo - 0.01 && $y1 > $by0 - $halo + 0.01 && $y0 < $by1 + $halo - 0.01} {
        incr crowded
      }
    }
  }
  check {$crowded == 0} "no cell within the $halo um halo of a bank ($crowded found)"
  set mouths 0
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
      incr mouths
    }
  }
  check {$mouths == 4} "a partial blockage in front of each bank's pin edge ($mouths)"

  # Ports on the open stretches between the banks
  set south_ports {clk rst_n part_id* bc_* scan_en scan_mode scan_in* scan_out*}
  set north_ports {out_*}
  check_pins $south_ports south {*}$south_stretch {Metal2 Metal4}
  check_pins $north_ports north {*}$north_stretch {Metal2 Metal4}
  check_all_grouped [list $south_ports $north_ports]

  # Four equal chains on core_clk
  set lengths [check_own_chains {0 1 2 3} core_clk]
  check_balance $lengths partition
  check_scan_coverage
  check_scan_enable
  foreach index {0 1 2 3} length $lengths {
    puts $summary "chain $index $length"
  }
}

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
# Share of a region that obstructions on one layer cover, on a 2 um grid
proc obstructed_share { layer_name region } {
  lassign $region rx0 ry0 rx1 ry1
  set boxes {}
  foreach obstruction [$::block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer_name} {
      lappend boxes [box_um $box]
    }
  }
  set inside 0
  set total 0
  for {set x [expr {$rx0 + 1.0}]} {$x < $rx1} {set x [expr {$x + 2.0}]} {
    for {set y [expr {$ry0 + 1.0}]} {$y < $ry1} {set y [expr {$y + 2.0}]} {
      incr total
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          incr inside
          break
        }
      }
    }
  }
  return [expr {$total ? double($inside) / $total : 0.0}]
}

if {$role eq "top"} {
  # PHY at the west end and its ring
  set phy [instance u_rx_phy]
  lassign [box_um [$phy getBBox]] px0 py0 px1 py1
  check {[$phy getOrient] eq "R0"} "PHY is R0, serial pins facing west"
  check {$px0 - $die_x0 >= 40.0 - 0.01 && $px0 - $die_x0 <= 60.0} [format "PHY sits %.1f um from the west edge" [expr {$px0 - $die_x0}]]
  set ring [list [expr {max($die_x0, $px0 - 40)}] [expr {max($die_y0, $py0 - 40)}] \
    [expr {min($die_x1, $px1 + 40)}] [expr {min($die_y1, $py1 + 40)}]]
  lassign $ring rx0 ry0 rx1 ry1
  set intruders 0
  foreach inst [$block getInsts] {
    if {$inst eq $phy} {
      continue
    }
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    if {$x1 > $rx0 + 0.01 && $x0 < $rx1 - 0.01 && $y1 > $ry0 + 0.01 && $y0 < $ry1 - 0.01} {
      incr intruders
    }
  }
  check {$intruders == 0} "no cell in the PHY and its 40 um ring ($intruders found)"
  set covered 0
  foreach blockage [$block getBlockages] {
    lassign [box_um [$blockage getBBox]] x0 y0 x1 y1
    if {![$blockage isSoft] && $x0 <= $rx0 + 0.01 && $y0 <= $ry0 + 0.01 && $x1 >= $rx1 - 0.01 && $y1 >= $ry1 - 0.01} {
      set covered 1
    }
  }
  check {$covered} "a placement blockage covers the PHY and its ring"
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    set share [obstructed_share $layer $ring]
    check {$share >= 0.95} [format "%s is blocked over %.1f %% of the PHY and its ring" $layer [expr {100 * $share}]]
  }
  # Wires in the ring are judged on the routed layout (ring-routes)

  # Digital supply off the keep-out, and TopMetal2 spacing (TM2.bR)
  set digital 0
  set thick {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        lassign [box_um $box] x0 y0 x1 y1
        set overlap_x [expr {min($x1, $rx1) - max($x0, $rx0)}]
        set overlap_y [expr {min($y1, $ry1) - max($y0, $ry0)}]
        if {[$net getName] in {VDD VSS} && $overlap_x > 1.0 && $overlap_y > 1.0} {
          incr digital
        }
        if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2" && min($x1 - $x0, $y1 - $y0) > 5.0} {
          lappend thick [list $x0 $y0 $x1 $y1]
        }
      }
    }
  }
  check {$digital == 0} "no VDD or VSS shape reaches over 1 um into the PHY and its ring ($digital found)"
  set close 0
  foreach first $thick {
    lassign $first ax0 ay0 ax1 ay1
    foreach second $thick {
      lassign $second bx0 by0 bx1 by1
      if {$first eq $second} {
        continue
      }
      set run_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
      set run_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
      set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
      set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
      if {($run_x > 50.0 && $gap_y > 0 && $gap_y < 5.0) || ($run_y > 50.0 && $gap_x > 0 && $gap_x < 5.0)} {
        incr close
      }
    }
  }
  check {[llength $thick] > 0 && $close == 0} \
    "TopMetal2 lines wider than 5 um keep 5 um apart beside each other over 50 um ([expr {$close / 2}] pairs closer)"

  # Partitions in a row
  set partitions {}
  foreach name {u_electron u_pion u_kaon u_proton} {
    set inst [instance $name]
    check {[[$inst getMaster] getName] eq $partition} "$name is a $partition"
    check {[$inst getOrient] eq "R0"} "$name is R0"
    lappend partitions $inst
  }
  lassign [box_um [[lindex $partitions 0] getBBox]] first_x0 row_y0 - row_y1
  set previous_x1 {}
  foreach inst $partitions {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    check {abs($y0 - $row_y0) < 0.01} "[$inst getName] lines up with the row"
    if {$previous_x1 ne ""} {
      set channel [expr {$x0 - $previous_x1}]
      check {$channel >= 19.9 && $channel <= 30.0} [format "channel west of %s is %.2f um (20, at most 30)" [$inst getName] $channel]
    }
    set previous_x1 $x1
  }
  set north_channel [expr {$core_y1 - $row_y1}]
  set south_channel [expr {$row_y0 - $core_y0}]
  source [file join $::env(LAYOUT_SCRIPTS) channels.tcl]
  check {abs($north_channel - $north) < 0.01} \
    [format "north channel is %.2f um, as derived for %d wires (%.2f)" $north_channel $north_wires $north]
  check {abs($south_channel - $south) < 0.01} \
    [format "south channel is %.2f um, as derived for %d wires (%.2f)" $south_channel $south_wires $south]

  # FIFO above the pixel maps, east of the ring and west of the partitions
  set fifo [macros_of RM_IHPSG13_2P_256x32_c2_bm_bist]
  set maps [macros_of RM_IHPSG13_1P_512x32_c2_bm_bist]
  check {[llength $fifo] == 1 && [llength $maps] == 2} "one FIFO macro and two pixel-map macros"
  foreach inst $fifo {
    check {[$inst getOrient] eq "R0"} "FIFO [$inst getName] is R0, pins facing south"
  }
  foreach inst $maps {
    check {[$inst getOrient] eq "MX"} "pixel map [$inst getName] is MX, pins facing north"
  }
  foreach inst [concat $fifo $maps] {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    check {$x0 >= $rx1 - 0.01 && $x1 <= $first_x0} "[$inst getName] lies between the ring and u_electron"
    foreach other $maps {
      if {$inst in $fifo} {
        lassign [box_um [$other getBBox]] - - - map_y1
        check {$y0 >= $map_y1} "FIFO lies above [$other getName]"
      }
    }
  }

  # Ports
  set middle_x [expr {($die_x0 + $die_x1) / 2}]
  set west_ports {cfg_* sc_clk scan_clk scan_en scan_mode scan_in* scan_out* core_rst_n phy_rst_n sc_rst_n}
  check_pins {res_*} north $rx1 $first_x0 {Metal2 Metal4 TopMetal1}
  check_pins $west_ports south $die_x0 $first_x0 {Metal2 Metal4 TopMetal1}
  check_pins {core_clk} south [expr {$middle_x - 100}] [expr {$middle_x + 100}] {Metal2 Metal4 TopMetal1}
  check_pins {lane_*} west $py0 $py1 {Metal3}
  check_all_grouped [list res_* $west_ports core_clk lane_*]

  # Chains through the partitions
  foreach inst $partitions part {0 1 2 3} {
    for {set chain 0} {$chain < 4} {incr chain} {
      set index [expr {4 * $part + $chain}]
      set net [chain_input_net $index]
      if {$net eq "NULL"} {
        fail "scan_in\[$index\] drives nothing"
        continue
      }
      lassign [trace_chain $net] flops end
      check {[llength $flops] == 0 && $end eq "block [$inst getName]/scan_in\[$chain\]"} \
        "scan_in\[$index\] enters [$inst getName] chain $chain ($end)"
      set out [$inst findITerm "scan_out\[$chain\]"]
      if {$out eq "NULL" || [$out getNet] eq "NULL"} {
        fail "[$inst getName] scan_out\[$chain\] is open"
        continue
      }
      lassign [trace_chain [$out getNet]] flops end
      check {[llength $flops] == 0 && $end eq "port scan_out\[$index\]"} \
        "[$inst getName] chain $chain leaves on scan_out\[$index\] ($end)"
    }
  }

  # The top's own chains, one domain each, none longer than a partition's
  set lengths [check_own_chains {16} phy_clk]
  lappend lengths {*}[check_own_chains {17} sc_clk]
  set core_lengths [check_own_chains {18 19 20 21 22 23} core_clk]
  lappend lengths {*}$core_lengths
  check_balance $core_lengths "core-domain"
  check_scan_coverage
  check_scan_enable
  if {![info exists ::env(PARTITION_CHAINS)] || ![file readable $::env(PARTITION_CHAINS)]} {
    fail "cannot read the partition's chain lengths"
  } else {
    set partition_longest 0
    set file [open $::env(PARTITION_CHAINS)]
    foreach line [split [read $file] \n] {
      if {[regexp {^chain \d+ (\d+)$} $line -> length]} {
        set partition_longest [expr {max($partition_longest, $length)}]
      }
    }
    close $file
    set top_longest [tcl::mathfunc::max 0 {*}$lengths]
    check {$partition_longest > 0 && $top_longest <= $partition_longest} \
      "longest top chain of $top_longest flops is no longer than a partition's $partition_longest"
  }
  foreach index {16 17 18 19 20 21 22 23} length $lengths {
    puts $summary "chain $index $length"
  }
}

if {$role ni {partition top}} {
  fail "unknown role $role of $level"
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
close $summary
if {$failures > 0} {
  puts "Floorplan check: $failures failed"
  exit 1
}
puts "Floorplan check: passed"
exit 0
