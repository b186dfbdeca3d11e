# ----------------------------------------------------------------------------
# results_saturate.tcl : RESULTS saturation on spare gates, metal only
# ----------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
read_sdc $::env(ECO_START_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

set block  [ord::get_db_block]
set report [open $::env(ECO_REPORT) w]

proc note {text} {
  puts $::report $text
  flush $::report
  puts "ECO: $text"
}

proc fail {text} {
  catch {close $::report}
  utl::error FLW 990 "ECO: $text"
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_net {inst} {
  set iterm [output_iterm $inst]
  return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc cluster_of {name} {
  return [regsub {_[0-9]+_[0-9]+$} [string range $name 6 end] {}]
}

proc is_buffer {inst} {
  return [string match "sg13g2_buf_*" [[$inst getMaster] getName]]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] \
               [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

proc distance {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

proc cell_line {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend pins "[[$iterm getMTerm] getName]=[$net getName]"
    }
  }
  return "[$inst getName] [[$inst getMaster] getName] [join [lsort $pins] { }]"
}

# ============================================================================
# The counter
# ============================================================================
set counter $::env(ECO_COUNTER)
set flops [dict create]
set pattern "^[string map {. \\.} $counter]\\\\?\\\[(\[0-9\]+)\\\\?\\\]"
foreach inst [$block getInsts] {
  if {[regexp $pattern [$inst getName] -> bit]} {
    dict set flops $bit $inst
  }
}
set width [dict size $flops]
if {$width != 16} {
  fail "$counter matches $width registers, not 16"
}

set count_nets {}
set points {}
for {set bit 0} {$bit < $width} {incr bit} {
  set flop [dict get $flops $bit]
  lappend count_nets [[$flop findITerm Q] getNet]
  lappend points [center $flop]
}
set middle [list [expr {[::tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / $width}] \
                 [expr {[::tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / $width}]]
note "counter: $width registers of $counter around ([format %.1f [lindex $middle 0]], [format %.1f [lindex $middle 1]]) um"

# The incrementer: every cell whose output reaches the counter's D pins and
# nothing else, grown back from the D pins
set flop_names [dict create]
dict for {bit flop} $flops {
  dict set flop_names [$flop getName] 1
}
set cone [dict create]
set grown 1
while {$grown} {
  set grown 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cone $name] || [[$inst getMaster] isSequential]} {
      continue
    }
    set net [output_net $inst]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set loads 0
    set inside 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr loads
      set owner [[$iterm getInst] getName]
      if {[dict exists $cone $owner]} {
        continue
      }
      if {![dict exists $flop_names $owner] || [[$iterm getMTerm] getName] ne "D"} {
        set inside 0
        break
      }
    }
    if {$loads > 0 && $inside} {
      dict set cone $name 1
      set grown 1
    }
  }
}
note "incrementer: [dict size $cone] cells reach only the counter's D pins"

# ============================================================================
# The enable
# ============================================================================
# Bit 0 toggles with the enable, so the gate at its D pin is an XNOR of the
# bit and an active-low enable.
set first [driver [[[dict get $flops 0] findITerm D] getNet]]
if {$first eq "NULL" || [[$first getMaster] getName] ni {sg13g2_xnor2_1 sg13g2_xnor2_2}} {
  fail "bit 0's D pin is not driven by an XNOR gate"
}
set enable NULL
foreach pin {A B} {
  set net [[$first findITerm $pin] getNet]
  if {$net ne [lindex $count_nets 0]} {
    set enable $net
  }
}
if {$enable eq "NULL"} {
  fail "bit 0's XNOR gate has no input besides the count bit"
}

# The enable's nets: its root and the buffers behind it
set root $enable
while {[set source [driver $root]] ne "NULL" && [is_buffer $source]} {
  set root [[$source findITerm A] getNet]
}
set enable_nets [list $root]
for {set i 0} {$i < [llength $enable_nets]} {incr i} {
  foreach iterm [[lindex $enable_nets $i] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [is_buffer $inst]} {
      lappend enable_nets [[$inst findITerm X] getNet]
    }
  }
}

set enable_pins {}
set other_loads {}
foreach net $enable_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [is_buffer $inst]} {
      continue
    }
    if {[dict exists $cone [$inst getName]]} {
      lappend enable_pins $iterm
    } else {
      lappend other_loads "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $enable_pins] == 0} {
  fail "the enable reaches no gate of the incrementer"
}
note "enable: root [$root getName] (driver [[driver $root] getName]),\
  nets [join [lmap net $enable_nets {$net getName}] {, }]"
note "enable pins in the incrementer: [join [lmap iterm $enable_pins {
  string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] = [[$iterm getNet] getName]}] {, }]"
note "enable loads kept: [join $other_loads {, }]"

# ============================================================================
# The patch
# ============================================================================
# The incrementer folds the enable into its carry chain, so its carry into
# the top bit already holds the enable and would close a loop through it.
# The full count is therefore decoded from the count bits alone, and ORed
# into the active-low enable of the incrementer's gates only. Loads outside
# the incrementer keep the enable as it was.
#   name class inputs (count bits by index, other terms by name)
set patch {
  low_0_1      NAND2 {0 1}
  low_2_3      NAND2 {2 3}
  low_4_5      NAND2 {4 5}
  low_6_7      NAND2 {6 7}
  low_8_9      NAND2 {8 9}
  low_10_11    NAND2 {10 11}
  low_12_13    NAND2 {12 13}
  low_14_15    NAND2 {14 15}
  high_0_3     NOR2  {low_0_1 low_2_3}
  high_4_7     NOR2  {low_4_5 low_6_7}
  high_8_11    NOR2  {low_8_9 low_10_11}
  high_12_15   NOR2  {low_12_13 low_14_15}
  low_0_7      NAND2 {high_0_3 high_4_7}
  low_8_15     NAND2 {high_8_11 high_12_15}
  full         NOR2  {low_0_7 low_8_15}
  enable_n     OR2   {enable full}
}

# Spare cells that serve each class, with the pins of each input. Inputs
# left out stay on their tie cell: a low B input makes an AOI a NAND, a low
# A2 makes o21ai a NAND, and a low C makes nor3 a NOR2. An AOI with both
# inputs of its AND on one net is a NOR2, and a mux whose select is also its
# A1 input gives A0 OR A1.
set serves {
  NAND2 {sg13g2_nand2_1 {A B} sg13g2_o21ai_1 {A1 B1} sg13g2_a21oi_1 {A1 A2} sg13g2_a22oi_1 {A1 A2}}
  NOR2  {sg13g2_nor2_1 {A B} sg13g2_nor3_1 {A B} sg13g2_a21oi_1 {{A1 A2} B1} sg13g2_a22oi_1 {{A1 A2} {B1 B2}}}
  OR2   {sg13g2_mux2_1 {A0 {A1 S}}}
}

# Free spare gates: every input on a tie cell and the output open
set tie_master sg13g2_tielo
set free [dict create]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  set usable 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        set usable 0
      }
    } elseif {[set tie [driver $net]] eq "NULL" || [[$tie getMaster] getName] ne $tie_master} {
      set usable 0
    }
  }
  if {$usable} {
    dict set free [$inst getName] $inst
  }
}

# ============================================================================
# Choice of spares
# ============================================================================
# Each gate of the patch takes the free spare that keeps the patch's wire
# shortest, measured as the sum of its nets' bounding boxes. The gates are
# first placed one by one from the count bits on, and then moved or swapped
# while that shortens the wire. Between equal choices the register-port
# clusters come first, then the spares nearest the counter.
set fixed [dict create enable [center [driver $enable]]]
for {set bit 0} {$bit < $width} {incr bit} {
  dict set fixed $bit [center [dict get $flops $bit]]
}
set load_points [lmap iterm $enable_pins {center [$iterm getInst]}]

# Nets of the patch: the gate that drives each, and the gates and fixed
# points that it reaches
set nets [dict create]
foreach {name class inputs} $patch {
  dict lappend nets $name gate:$name
  foreach input $inputs {
    dict lappend nets $input gate:$name
  }
}
dict for {term pins} $nets {
  if {[dict exists $fixed $term]} {
    dict set nets $term [linsert $pins 0 [dict get $fixed $term]]
  }
}
dict lappend nets enable_n {*}$load_points

proc patch_wire {place} {
  set total 0.0
  dict for {term pins} $::nets {
    set xs {}
    set ys {}
    foreach pin $pins {
      if {[string match gate:* $pin]} {
        set gate [string range $pin 5 end]
        if {![dict exists $place $gate]} {
          continue
        }
        set pin [dict get $::spot [dict get $place $gate]]
      }
      lappend xs [lindex $pin 0]
      lappend ys [lindex $pin 1]
    }
    if {[llength $xs] > 1} {
      set total [expr {$total + [::tcl::mathfunc::max {*}$xs] - [::tcl::mathfunc::min {*}$xs] \
                                + [::tcl::mathfunc::max {*}$ys] - [::tcl::mathfunc::min {*}$ys]}]
    }
  }
  return $total
}

set spot [dict create]
set rank [dict create]
dict for {name inst} $free {
  dict set spot $name [center $inst]
  dict set rank $name [list [expr {[cluster_of $name] eq $::env(ECO_CLUSTERS_FIRST) ? 0 : 1}] \
                            [distance [center $inst] $middle]]
}
proc serves_class {name class} {
  return [dict exists [dict get $::serves $class] [[[dict get $::free $name] getMaster] getName]]
}
# The rank is {cluster order, distance}, compared field by field
proc better {cost rank best best_rank} {
  if {abs($cost - $best) >= 0.001} {
    return [expr {$cost < $best}]
  }
  lassign $rank first reach
  lassign $best_rank best_first best_reach
  return [expr {$first < $best_first || ($first == $best_first && $reach < $best_reach)}]
}

set class_of [dict create]
foreach {name class inputs} $patch {
  dict set class_of $name $class
}
set place [dict create]
set taken [dict create]
foreach {name class inputs} $patch {
  set best {}
  dict for {candidate inst} $free {
    if {[dict exists $taken $candidate] || ![serves_class $candidate $class]} {
      continue
    }
    set cost [patch_wire [dict merge $place [dict create $name $candidate]]]
    if {$best eq {} || [better $cost [dict get $rank $candidate] $best_cost $best_rank]} {
      lassign [list $candidate $cost [dict get $rank $candidate]] best best_cost best_rank
    }
  }
  if {$best eq {}} {
    fail "no free spare cell serves $class for $name"
  }
  dict set place $name $best
  dict set taken $best $name
}
set first_wire [patch_wire $place]

set moved 1
for {set round 0} {$moved && $round < 20} {incr round} {
  set moved 0
  foreach {name class inputs} $patch {
    set cost [patch_wire $place]
    set best {}
    dict for {candidate inst} $free {
      if {$candidate eq [dict get $place $name] || ![serves_class $candidate $class]} {
        continue
      }
      set trial [dict replace $place $name $candidate]
      if {[dict exists $taken $candidate]} {
        set other [dict get $taken $candidate]
        if {![serves_class [dict get $place $name] [dict get $class_of $other]]} {
          continue
        }
        dict set trial $other [dict get $place $name]
      }
      set trial_cost [patch_wire $trial]
      if {$trial_cost < $cost - 0.001 && ($best eq {} || $trial_cost < $best_cost)} {
        lassign [list $trial $trial_cost] best best_cost
      }
    }
    if {$best ne {}} {
      set place $best
      set taken [dict create]
      dict for {gate candidate} $place {
        dict set taken $candidate $gate
      }
      set moved 1
    }
  }
}
note "spares chosen: patch wire [format %.0f $first_wire] um placed one by one,\
  [format %.0f [patch_wire $place]] um after $round rounds of moves"

set chosen [dict create]
foreach {name class inputs} $patch {
  set candidate [dict get $place $name]
  set inst [dict get $free $candidate]
  dict set chosen $name [list $inst [dict get [dict get $serves $class] [[$inst getMaster] getName]] \
                              [cluster_of $candidate] [distance [center $inst] $middle]]
}

# ============================================================================
# Netlist before the change
# ============================================================================
note "before:"
foreach iterm $enable_pins {
  note "  [cell_line [$iterm getInst]]"
}
foreach {name class inputs} $patch {
  note "  [cell_line [lindex [dict get $chosen $name] 0]]"
}

# ============================================================================
# Edits
# ============================================================================
global_route -start_incremental

set touched [dict create]
proc touch {net} {
  dict set ::touched [$net getName] $net
}

set terms [dict create enable $enable]
foreach {name class inputs} $patch {
  set net [odb::dbNet_create $block eco_results_$name]
  $net setSigType SIGNAL
  dict set terms $name $net
}

# Spares are dont_touch, so each is freed for its edit and kept after it
foreach {name class inputs} $patch {
  lassign [dict get $chosen $name] inst pins cluster reach
  $inst setDoNotTouch 0
  foreach input $inputs slot $pins {
    set net [expr {[string is integer $input] ? [lindex $count_nets $input] : [dict get $terms $input]}]
    foreach pin $slot {
      set iterm [$inst findITerm $pin]
      touch [$iterm getNet]
      $iterm disconnect
      $iterm connect $net
      touch $net
    }
  }
  [output_iterm $inst] connect [dict get $terms $name]
  $inst setDoNotTouch 1
}

# The incrementer's enable pins move to the new enable
foreach iterm $enable_pins {
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect [dict get $terms enable_n]
}
touch [dict get $terms enable_n]

# ============================================================================
# Netlist after the change
# ============================================================================
note "after:"
foreach iterm $enable_pins {
  note "  [cell_line [$iterm getInst]]"
}
foreach {name class inputs} $patch {
  lassign [dict get $chosen $name] inst pins cluster reach
  note "  [cell_line $inst]  ($class $name, cluster $cluster, [format %.1f $reach] um from the counter)"
}

# ============================================================================
# Routing
# ============================================================================
# Every net whose pins changed loses its wires and is routed anew; the tie
# nets lose the branches to the pins that left them.
set wire_before 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr wire_before [$wire getLength]
    odb::dbWire_destroy $wire
  }
}
note "nets rerouted: [dict size $touched] ([join [lsort [dict keys $touched]] {, }])"

global_route -end_incremental

set route_args [list -or_seed $::env(OR_SEED) -bridge_antennas -verbose 1 \
  -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt]
detailed_route {*}$route_args

set wire_after 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr wire_after [$wire getLength]
  }
}
note "wire of the rerouted nets: [format %.1f [expr {$wire_before / 1000.0}]] um before,\
  [format %.1f [expr {$wire_after / 1000.0}]] um after"

set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]
note "antenna violations after routing: $antenna_nets"

# ============================================================================
# Fill and supplies
# ============================================================================
global_connect

if {![design_is_routed]} {
  fail "the design has unrouted nets after the change"
}
close $report
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
