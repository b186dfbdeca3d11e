# ----------------------------------------------------------------------------
# bank_clock_lead.tcl : banks clocked ahead of their capture registers
# ----------------------------------------------------------------------------
# A bank's data leave 6.4 ns after its clock at slow, and the read into
# bank_data_q has no logic to remove and no cycle to spare, so the banks are
# clocked BANK_CLOCK_LEAD ns ahead of the capture registers. The time comes
# from the address and enable paths into the banks, which start at the
# registers' arrival. One buffer drives the four banks' clock pins from a
# tap on the gated tree, the net in the registers' polarity that gives the
# lead nearest the one asked for.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set target    $::env(BANK_CLOCK_LEAD)
set tolerance $::env(BANK_CLOCK_LEAD_TOLERANCE)

proc sta_pin { iterm } {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  return [get_pins [string map {[ \\[ ] \\]} $name]]
}

proc mean_arrival { iterms } {
  set sum 0.0
  foreach iterm $iterms {
    set arrival [get_property [sta_pin $iterm] arrival_max_rise]
    if {![string is double -strict $arrival]} {
      utl::error FLW 920 "No clock arrival at [[$iterm getInst] getName]."
    }
    set sum [expr {$sum + $arrival}]
  }
  return [expr {$sum / [llength $iterms]}]
}

proc input_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND}} {
      return $iterm
    }
  }
  return NULL
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------
set bank_net [$block findNet $::env(BANK_CLOCK_NET)]
if {$bank_net eq "NULL" || [$bank_net getFirstOutput] ne "NULL"} {
  utl::error FLW 921 "No undriven net $::env(BANK_CLOCK_NET) holds the banks' clock pins."
}
set bank_pins [$bank_net getITerms]

set capture_pins {}
foreach inst [$block getInsts] {
  if {[string match $::env(BANK_CAPTURE_PATTERN) [$inst getName]]} {
    set iterm [$inst findITerm CLK]
    if {$iterm ne "NULL"} {
      lappend capture_pins $iterm
    }
  }
}
if {[llength $capture_pins] == 0} {
  utl::error FLW 922 "No capture register matches $::env(BANK_CAPTURE_PATTERN)."
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
# From a capture register up to the clock gate. An inverter turns the edge,
# so only nets an even number of inverters below the gate can serve.
set taps {}
set net [[lindex $capture_pins 0] getNet]
set inversions 0
while {1} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    utl::error FLW 923 "Clock net [$net getName] has no driver."
  }
  lappend taps [list $net $driver $inversions]
  set inst [$driver getInst]
  if {[$inst getName] eq $::env(CLOCK_GATE_CELL)} {
    break
  }
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_inv_* $master]} {
    incr inversions
  } elseif {![string match sg13g2_buf_* $master]} {
    utl::error FLW 924 "Unexpected cell [$inst getName] ($master) in the gated tree."
  }
  set net [[input_iterm $inst] getNet]
}
set parity [expr {$inversions % 2}]

# ----------------------------------------------------------------------------
# Branch
# ----------------------------------------------------------------------------
# One buffer beside the tap's driver drives the four clock pins.
set master [[ord::get_db] findMaster $::env(BANK_CLOCK_CELL)]
if {$master eq "NULL"} {
  utl::error FLW 925 "No cell $::env(BANK_CLOCK_CELL) for the bank clock (BANK_CLOCK_CELL)."
}
set buffer [odb::dbInst_create $block $master bank_clock_buffer]
[$buffer getFirstOutput] connect $bank_net

# Each tap in turn, judged by the estimate with the tree's wire values. A
# tap high in the tree loads the gate's weak output and makes every gated
# register later, which the tree builder did not balance against the free
# registers, so such a tap does not count.
estimate_parasitics -placement
set settled [mean_arrival $capture_pins]
set best {}
set best_error 1e30
foreach tap $taps {
  lassign $tap net driver inversions
  if {($parity - $inversions) % 2 != 0} {
    continue
  }
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
  lassign [[$driver getInst] getLocation] dx dy
  $buffer setLocation $dx $dy
  $buffer setPlacementStatus PLACED
  estimate_parasitics -placement
  set registers [mean_arrival $capture_pins]
  set lead [expr {$registers - [mean_arrival $bank_pins]}]
  puts [format "  tap %-28s lead %.3f ns, registers moved %+.3f ns" [$net getName] $lead [expr {$registers - $settled}]]
  if {abs($registers - $settled) <= $::env(BANK_CLOCK_SHIFT_LIMIT) && abs($lead - $target) < $best_error} {
    set best_error [expr {abs($lead - $target)}]
    set best [list $net $driver $lead]
  }
}
if {$best eq {}} {
  utl::error FLW 926 "No tap on the gated tree in the registers' polarity leaves the registers in place."
}
lassign $best net driver lead
set input [$buffer findITerm A]
$input disconnect
$input connect $net
lassign [[$driver getInst] getLocation] dx dy
$buffer setLocation $dx $dy
estimate_parasitics -placement

# The branch's net is a clock net with the tree's rule, and its buffer stays
set rule NULL
foreach tap $taps {
  if {[[lindex $tap 0] getNonDefaultRule] ne "NULL"} {
    set rule [[lindex $tap 0] getNonDefaultRule]
  }
}
$bank_net setSigType CLOCK
if {$rule ne "NULL"} {
  $bank_net setNonDefaultRule $rule
}
$buffer setDoNotTouch 1

if {abs($lead - $target) > $tolerance} {
  utl::error FLW 927 [format "Bank clock lead %.3f ns, asked for %.3f ns within %.3f ns." $lead $target $tolerance]
}
utl::info FLW 928 [format "Bank clock lead %.3f ns (asked for %.3f ns) from tap %s, %d banks." \
  $lead $target [$net getName] [llength $bank_pins]]
