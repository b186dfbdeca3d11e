# ----------------------------------------------------------------------------
# pin_cells.tcl : read capture and clock gate beside their pins
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] .. common beside_pin.tcl]

proc place_near { inst x y } {
  set master [$inst getMaster]
  $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Bank read capture
# ----------------------------------------------------------------------------
# A bank's data leave 6.4 ns after its clock at slow, so the read into
# bank_data_q has no time for a long wire. Each capture register stands in
# the mouth in front of the output that it takes.
set depth [expr {round($::env(BANK_CAPTURE_DEPTH) * $dbu)}]
set captured 0
set unbuffered 0
set banks [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq $::env(BANK_MASTER) ? $inst : [continue]}
}]
foreach bank $banks {
  set box [$bank getBBox]
  foreach iterm [$bank getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    set registers {}
    if {$net ne "NULL"} {
      foreach sink [$net getITerms] {
        if {[$sink getIoType] ne "INPUT"} {
          continue
        }
        set inst [$sink getInst]
        if {[string match $::env(BANK_CAPTURE_PATTERN) [$inst getName]]} {
          lappend registers $inst
          continue
        }
        # Buffers and inverter pairs that timing-driven placement put between
        # the bank and its register go, since the register now stands at the
        # pin
        set chain {}
        set inversions 0
        while {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName] -> kind]} {
          set output [[$inst getFirstOutput] getNet]
          set loads [lmap load [$output getITerms] {expr {[$load getIoType] eq "INPUT" ? $load : [continue]}}]
          if {[llength $loads] != 1} {
            break
          }
          lappend chain $inst $output
          incr inversions [expr {$kind eq "inv"}]
          set load [lindex $loads 0]
          set inst [$load getInst]
        }
        if {[llength $chain] > 0 && $inversions % 2 == 0 && [string match $::env(BANK_CAPTURE_PATTERN) [$inst getName]]} {
          $load disconnect
          $load connect $net
          foreach {buffer output} $chain {
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $output
            incr unbuffered
          }
          lappend registers $inst
        }
      }
    }
    if {[llength $registers] != 1} {
      set sinks [lmap sink [expr {$net eq "NULL" ? {} : [$net getITerms]}] {[$sink getInst] getName}]
      utl::error FLW 913 "[$bank getName]/[[$iterm getMTerm] getName] reaches [llength $registers] capture registers\
        (net sinks: [join $sinks {, }]), expected 1."
    }

    # Outward from the edge that holds the pin
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      utl::error FLW 914 "[$bank getName]/[[$iterm getMTerm] getName] has no pin shape."
    }
    set edges [list \
      [expr {$y - [$box yMin]}] 0 [expr {-$depth}] \
      [expr {[$box yMax] - $y}] 0 $depth \
      [expr {$x - [$box xMin]}] [expr {-$depth}] 0 \
      [expr {[$box xMax] - $x}] $depth 0]
    set best 1e30
    foreach {distance dx dy} $edges {
      if {$distance < $best} {
        set best $distance
        set step [list $dx $dy]
      }
    }
    place_near [lindex $registers 0] [expr {$x + [lindex $step 0]}] [expr {$y + [lindex $step 1]}]
    incr captured
  }
}
puts "Bank capture registers beside their outputs: $captured, buffers taken out: $unbuffered"

# ----------------------------------------------------------------------------
# Clock gate
# ----------------------------------------------------------------------------
# scan_en reaches the gate's test enable within 30% of the period, counted
# from the registers' mean clock arrival, while the gate itself is clocked
# near the root. The gate stands beside the clock pin and the cell that
# drives its test enable beside scan_en, so the enable's path is a few um
# long.
set gate [$block findInst $::env(CLOCK_GATE_CELL)]
if {$gate eq "NULL"} {
  utl::error FLW 915 "No clock gate $::env(CLOCK_GATE_CELL)."
}
set clock_pin [$block findBTerm $::env(CLOCK_GATE_CLOCK_PORT)]
set enable_pin [$block findBTerm $::env(CLOCK_GATE_ENABLE_PORT)]
if {$clock_pin eq "NULL" || $enable_pin eq "NULL"} {
  utl::error FLW 916 "No port $::env(CLOCK_GATE_CLOCK_PORT) or $::env(CLOCK_GATE_ENABLE_PORT) for the clock gate."
}
lassign [location_beside_pin $clock_pin [$gate getMaster]] x y
$gate setLocation $x $y
$gate setPlacementStatus PLACED

set enable_net [[$gate findITerm SCE] getNet]
set driver [expr {$enable_net eq "NULL" ? "NULL" : [$enable_net getFirstOutput]}]
if {$driver eq "NULL" || [[[$driver getInst] getMaster] getType] ne "CORE"} {
  utl::error FLW 917 "The test enable of $::env(CLOCK_GATE_CELL) has no driving cell."
}
lassign [location_beside_pin $enable_pin [[$driver getInst] getMaster]] x y
[$driver getInst] setLocation $x $y
[$driver getInst] setPlacementStatus PLACED
puts "Clock gate [$gate getName] beside $::env(CLOCK_GATE_CLOCK_PORT), [[$driver getInst] getName] beside $::env(CLOCK_GATE_ENABLE_PORT)"
