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

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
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
# Slack of the changed paths
# ============================================================================
# Setup at slow and hold at fast, into the counter and through the enable's
# root, which also serves loads outside the incrementer
proc changed_slack {when} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set ends [get_pins -of_objects [get_cells $::env(ECO_COUNTER)*] -filter "direction == input"]
  set ends [lsearch -all -inline -glob [lmap pin $ends {get_full_name $pin}] */D]
  foreach {label options} [list counter [list -to [get_pins $ends]] \
                                enable  [list -through [get_nets [$::root getName]]]] {
    foreach {corner delay} {slow max fast min} {
      set path [find_timing_paths {*}$options -path_delay $delay -corner $corner -group_path_count 1]
      if {[llength $path] == 0} {
        fail "no $delay path $label at $corner"
      }
      set slack [format %.3f [get_property [lindex $path 0] slack]]
      set end [get_full_name [get_property [lindex $path 0] endpoint]]
      note "slack $when: $label, $corner [expr {$delay eq {max} ? {setup} : {hold}}] $slack ns at $end"
    }
  }
}

changed_slack before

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
  high_0_5     NOR3  {low_0_1 low_2_3 low_4_5}
  high_6_11    NOR3  {low_6_7 low_8_9 low_10_11}
  low_0_11     NAND2 {high_0_5 high_6_11}
  full         NOR3  {low_0_11 low_12_13 low_14_15}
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
  NOR3  {sg13g2_nor3_1 {A B C}}
  OR2   {sg13g2_mux2_1 {A0 {A1 S}}}
}

# Free spare gates: every input on a tie cell and the output open
set tie_master sg13g2_tielo
set free {}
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
    set cluster [regsub {_[0-9]+_[0-9]+$} [string range [$inst getName] 6 end] {}]
    set first [expr {$cluster eq $::env(ECO_CLUSTERS_FIRST) ? 0 : 1}]
    lappend free [list $first [distance [center $inst] $middle] $inst $cluster]
  }
}
set free [lsort -real -index 1 $free]
set free [lsort -integer -index 0 $free]

# Scarce classes take their cells first
set chosen [dict create]
set used [dict create]
foreach class {NOR3 OR2 NOR2 NAND2} {
  foreach {name gate_class inputs} $patch {
    if {$gate_class ne $class} {
      continue
    }
    set found 0
    foreach candidate $free {
      lassign $candidate first reach inst cluster
      set master [[$inst getMaster] getName]
      if {[dict exists $used [$inst getName]] || ![dict exists [dict get $serves $class] $master]} {
        continue
      }
      dict set used [$inst getName] 1
      dict set chosen $name [list $inst [dict get [dict get $serves $class] $master] $cluster $reach]
      set found 1
      break
    }
    if {!$found} {
      fail "no free spare cell serves $class for $name"
    }
  }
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

changed_slack after

if {![design_is_routed]} {
  fail "the design has unrouted nets after the change"
}
close $report
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
