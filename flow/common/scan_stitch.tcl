# ----------------------------------------------------------------------------
# scan_stitch.tcl : stitch scan chains by placement
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# A chain must never end on a synchronizer stage that feeds a later stage,
# the first of two or either of the first two of three, because the scan
# output would then fan out from a node that can still be settling.
set stage_pattern {^(.*stage_q\\?\[)([0-9]+)(\\?\].*)$}
set strip_height 25.0

proc scan_port { block name } {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 941 "No port $name for a scan chain."
  }
  return $bterm
}

proc output_net { inst pin } {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_scan_[string tolower $pin]"]
    $iterm connect $net
  }
  return $net
}

# Removes the cells that only fed a net which lost its last load
proc remove_dead_driver { net } {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm getIoType] eq "OUTPUT"} {
        if {$other ne $net} {
          return
        }
      } else {
        lappend inputs $other
      }
    }
    puts "  removed [$inst getName] ([[$inst getMaster] getName]), which drove [$net getName]"
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead_driver $input
    }
  }
  odb::dbNet_destroy $net
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# The ports were buffered before the chains existed. A scan output keeps its
# buffer, which takes the chain's last flop in place of the tie, and a scan
# input, which had no load then, gets a buffer of its own at its pin.
set ::port_buffer sg13g2_buf_2

proc is_buffer { inst } {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc new_port_buffer { block port } {
  set master [[ord::get_db] findMaster $::port_buffer]
  set inst [odb::dbInst_create $block $master "[string map {[ _ ] {}} [$port getName]]_buffer"]
  set box [$port getBBox]
  $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Timing repair would take a new buffer out again, as it has no work to do
proc keep_buffer { buffer } {
  $buffer setDoNotTouch 1
}

# The net that the chain's first flop takes
proc chain_input { block port } {
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$port getName]]
    $port connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    return [output_net [[lindex $loads 0] getInst] X]
  }
  if {[llength $loads] > 0} {
    utl::error FLW 946 "[$port getName] already drives [llength $loads] pins."
  }
  set buffer [new_port_buffer $block $port]
  [$buffer findITerm A] connect $net
  set chain_net [output_net $buffer X]
  keep_buffer $buffer
  return $chain_net
}

# Connects the chain's last flop to the output port
proc chain_output { block port last } {
  set net [$port getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && [is_buffer [$iterm getInst]]} {
        set input [[$iterm getInst] findITerm A]
        set tie_net [$input getNet]
        $input disconnect
        $input connect $last
        if {$tie_net ne "NULL"} {
          remove_dead_driver $tie_net
        }
        return
      }
    }
    $port disconnect
    remove_dead_driver $net
  }
  set buffer [new_port_buffer $block $port]
  [$buffer findITerm A] connect $last
  set net [odb::dbNet_create $block [$port getName]]
  $port connect $net
  [$buffer findITerm X] connect $net
  keep_buffer $buffer
}

# ----------------------------------------------------------------------------
# Flops by clock domain
# ----------------------------------------------------------------------------
set assigned [dict create]
set groups {}
foreach {clock first count} $::env(SCAN_CHAINS) {
  if {[llength [get_clocks -quiet $clock]] == 0} {
    utl::error FLW 942 "Scan chain clock $clock is not defined."
  }
  set flops {}
  foreach cell [all_registers -clock $clock -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm SCD] eq "NULL" || [dict exists $assigned [$inst getName]]} {
      continue
    }
    dict set assigned [$inst getName] $clock
    lappend flops $inst
  }
  lappend groups $clock $first $count $flops
}

set unassigned {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && ![dict exists $assigned [$inst getName]]} {
    lappend unassigned [$inst getName]
  }
}
if {[llength $unassigned] > 0} {
  utl::error FLW 943 "[llength $unassigned] scan flops in no chain's clock domain, such as [lindex $unassigned 0]."
}

# Synchronizer stages by name, without their flop suffix
set stages [dict create]
foreach inst [$block getInsts] {
  if {[regexp $stage_pattern [$inst getName] -> head stage tail]} {
    dict set stages "$head$stage[lindex [split $tail {$}] 0]" 1
  }
}

proc feeds_stage { inst } {
  upvar stages stages stage_pattern stage_pattern
  if {![regexp $stage_pattern [$inst getName] -> head stage tail]} {
    return 0
  }
  return [dict exists $stages "$head[expr {$stage + 1}][lindex [split $tail {$}] 0]"]
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
# Each domain's flops are ordered in a serpentine over horizontal strips and
# cut into equal runs, so each chain covers a compact band.
foreach {clock first count flops} $groups {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set strip [expr {int($y / ($strip_height * $dbu))}]
    set key [expr {$strip % 2 == 0 ? $x : -$x}]
    lappend keyed [list $strip $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }

  set total [llength $ordered]
  if {$total < $count} {
    utl::error FLW 944 "Clock $clock has $total scan flops for $count chains."
  }
  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set length [expr {$total / $count + ($chain < $total % $count ? 1 : 0)}]
    set members [lrange $ordered $start [expr {$start + $length - 1}]]
    incr start $length

    for {set last [expr {$length - 1}]} {$last >= 0} {incr last -1} {
      if {![feeds_stage [lindex $members $last]]} {
        break
      }
    }
    if {$last < 0} {
      utl::error FLW 945 "Chain [expr {$first + $chain}] holds only synchronizer stages that feed later ones."
    }
    set tail [lindex $members $last]
    set members [lreplace $members $last $last]
    lappend members $tail

    set index [expr {$first + $chain}]
    set previous [chain_input $block [scan_port $block "scan_in\[$index\]"]]
    foreach inst $members {
      [$inst findITerm SCD] connect $previous
      set previous [output_net $inst Q]
    }
    chain_output $block [scan_port $block "scan_out\[$index\]"] $previous
    puts [format "Scan chain %2d: %-10s %5d flops, %s to %s" $index $clock $length \
      [[lindex $members 0] getName] [[lindex $members end] getName]]
  }
}
