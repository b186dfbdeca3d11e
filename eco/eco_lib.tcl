# ----------------------------------------------------------------------------
# eco_lib.tcl : procedures of a metal-only change on spares
# ----------------------------------------------------------------------------
namespace eval eco {
  variable report {}
  variable touched [dict create]
  variable tie_master sg13g2_tielo

  # Spare cells that serve each class, with the pins of each input. Inputs
  # left out stay on their tie cell: a low B input makes an AOI a NAND, a low
  # A2 makes o21ai a NAND, and a low C makes nor3 a NOR2. An AOI with both
  # inputs of its AND on one net is a NOR2, and a mux whose select is also
  # its A1 input gives A0 OR A1.
  variable serves {
    NAND2 {sg13g2_nand2_1 {A B} sg13g2_nand2_2 {A B} sg13g2_o21ai_1 {A1 B1} sg13g2_a21oi_1 {A1 A2}
           sg13g2_a22oi_1 {A1 A2}}
    NOR2  {sg13g2_nor2_1 {A B} sg13g2_nor2_2 {A B} sg13g2_nor3_1 {A B} sg13g2_a21oi_1 {{A1 A2} B1}
           sg13g2_a22oi_1 {{A1 A2} {B1 B2}}}
    OR2   {sg13g2_mux2_1 {A0 {A1 S}}}
  }
}

# ============================================================================
# Report
# ============================================================================
proc eco::open_report {path} {
  variable report
  set report [open $path w]
}

proc eco::note {text} {
  variable report
  if {$report ne ""} {
    puts $report $text
    flush $report
  }
  puts "ECO: $text"
}

proc eco::close_report {} {
  variable report
  if {$report ne ""} {
    close $report
    set report {}
  }
}

# The report keeps the failure's line, and the error stops the session
proc eco::fail {text} {
  variable report
  if {$report ne ""} {
    puts $report "FAIL  $text"
  }
  close_report
  utl::error FLW 990 "ECO: $text"
}

# ============================================================================
# Start database
# ============================================================================
proc eco::read_start {odb sdc} {
  uplevel #0 [list source $::env(SCRIPTS_DIR)/load.tcl]
  uplevel #0 [list source $::env(SCRIPTS_DIR)/read_liberty.tcl]
  read_db $odb
  read_sdc $sdc
  uplevel #0 [list source $::env(PLATFORM_DIR)/setRC.tcl]
  set_propagated_clock [all_clocks]
}

# ============================================================================
# Cells, pins and places
# ============================================================================
proc eco::output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc eco::output_net {inst} {
  set iterm [output_iterm $inst]
  return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

proc eco::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc eco::is_buffer {inst} {
  return [string match "sg13g2_buf_*" [[$inst getMaster] getName]]
}

proc eco::center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] \
               [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

proc eco::distance {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

proc eco::middle {points} {
  set count [llength $points]
  return [list [expr {[::tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / $count}] \
               [expr {[::tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / $count}]]
}

proc eco::cell_line {inst} {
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
# Registers and counters
# ============================================================================
# The registers of a bus by their names in the netlist (NAME[3]$_DFF..., or
# with escaped brackets), as a dict of bit and instance
proc eco::registers {block name} {
  set flops [dict create]
  set pattern "^[string map {. \\.} $name]\\\\?\\\[(\[0-9\]+)\\\\?\\\]"
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName] -> bit]} {
      dict set flops $bit $inst
    }
  }
  return $flops
}

# Every cell whose output reaches the registers' D pins and nothing else,
# grown back from the D pins
proc eco::input_cone {block flops} {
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
  return $cone
}

# Synthesis can also build bit 0 from AND-OR gates, with no XOR. The enable is
# then the one net, not a count bit, that enters the incrementer from outside
# it, behind any buffers.
proc eco::boundary_enable {flops cone} {
  set block [[dict get $flops 0] getBlock]
  set count_nets [dict create]
  dict for {bit flop} $flops {
    dict set count_nets [[[$flop findITerm Q] getNet] getName] 1
  }
  set roots [dict create]
  dict for {name unused} $cone {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set source [driver $net]
      if {($source ne "NULL" && [dict exists $cone [$source getName]])
          || [dict exists $count_nets [$net getName]]} {
        continue
      }
      while {$source ne "NULL" && [is_buffer $source]} {
        set net [[$source findITerm A] getNet]
        set source [driver $net]
      }
      dict set roots [$net getName] $net
    }
  }
  if {[dict size $roots] != 1} {
    fail "bit 0's D pin is not driven by an XOR or XNOR gate, and [dict size $roots]\
      nets enter the incrementer from outside it ([join [dict keys $roots] {, }])"
  }
  return [lindex [dict values $roots] 0]
}

# The enable of a counter whose bit 0 toggles with it: the gate at bit 0's
# D pin, behind any buffers that the slew repair put there, is an XOR or XNOR
# of the bit and the enable. Returned as a dict of the gate, the net at the
# gate, its root behind buffers, the root's nets, their pins in the cone and
# their other loads.
proc eco::counter_enable {flops cone} {
  set bit_net [[[dict get $flops 0] findITerm Q] getNet]
  set gate [driver [[[dict get $flops 0] findITerm D] getNet]]
  while {$gate ne "NULL" && [is_buffer $gate]} {
    set gate [driver [[$gate findITerm A] getNet]]
  }
  if {$gate eq "NULL"} {
    fail "bit 0's D pin has no driver"
  }
  set enable NULL
  if {[regexp {^sg13g2_x(n)?or2_} [[$gate getMaster] getName]]} {
    foreach pin {A B} {
      set net [[$gate findITerm $pin] getNet]
      if {$net ne $bit_net} {
        set enable $net
      }
    }
    if {$enable eq "NULL"} {
      fail "bit 0's gate has no input besides the count bit"
    }
  } else {
    set enable [boundary_enable $flops $cone]
  }

  set root $enable
  while {[set source [driver $root]] ne "NULL" && [is_buffer $source]} {
    set root [[$source findITerm A] getNet]
  }
  set nets [list $root]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [is_buffer $inst]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }

  set pins {}
  set others {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || [is_buffer $inst]} {
        continue
      }
      if {[dict exists $cone [$inst getName]]} {
        lappend pins $iterm
      } else {
        lappend others "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $pins] == 0} {
    fail "the enable reaches no gate of the incrementer"
  }
  note "enable: root [$root getName] (driver [[driver $root] getName]),\
    nets [join [lmap net $nets {$net getName}] {, }]"
  note "enable pins in the incrementer: [join [lmap iterm $pins {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] = [[$iterm getNet] getName]}] {, }]"
  note "enable loads kept: [expr {[llength $others] ? [join $others {, }] : "none"}]"
  return [dict create gate $gate net $enable root $root nets $nets pins $pins others $others]
}

# ============================================================================
# Free spares
# ============================================================================
# Spares are named spare_<cluster>_<n>_<m>. A free spare gate has every input
# on a tie cell and its output open.
proc eco::cluster_of {name} {
  return [regsub {_[0-9]+_[0-9]+$} [string range $name 6 end] {}]
}

proc eco::free_spares {block} {
  variable tie_master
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
  return $free
}

# ============================================================================
# Choice of spares
# ============================================================================
# Sum of the patch's net boxes, with the gates placed so far
proc eco::patch_wire {nets spot place} {
  set total 0.0
  dict for {term pins} $nets {
    set xs {}
    set ys {}
    foreach pin $pins {
      if {[string match gate:* $pin]} {
        set gate [string range $pin 5 end]
        if {![dict exists $place $gate]} {
          continue
        }
        set pin [dict get $spot [dict get $place $gate]]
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

proc eco::serves_class {inst class} {
  variable serves
  return [dict exists [dict get $serves $class] [[$inst getMaster] getName]]
}

# The rank is {cluster order, distance}, compared field by field
proc eco::better {cost rank best best_rank} {
  if {abs($cost - $best) >= 0.001} {
    return [expr {$cost < $best}]
  }
  lassign $rank first reach
  lassign $best_rank best_first best_reach
  return [expr {$first < $best_first || ($first == $best_first && $reach < $best_reach)}]
}

# The patch is a list of gates, each as name, class and inputs. An input is
# another gate of the patch or a term of the netlist. Each gate takes the
# free spare that keeps the patch's wire shortest, measured as the sum of its
# nets' bounding boxes. The gates are first placed one by one in the patch's
# order, and then moved or swapped while that shortens the wire. Between
# equal choices the cluster named first comes first, then the spares nearest
# the origin. Only spares within reach of the origin are taken: where a term
# comes from far away, the patch's gate would otherwise follow it out of the
# reach, and the wire to the term is as long either way.
#   sources  term -> points of the netlist's pins on an input term
#   loads    gate -> points of the netlist's pins that its output takes over
# Returns a dict: place (gate -> spare), gates (gate -> spare instance, its
# pins by input, cluster, distance from the origin), nets and spot (the
# patch's nets and the spares' places), and the wire figures.
proc eco::choose_spares {patch sources loads free origin first_cluster reach} {
  variable serves

  set free [dict filter $free script {name inst} {
    expr {[distance [center $inst] $origin] <= $reach}
  }]

  # Nets of the patch
  set nets [dict create]
  foreach {name class inputs} $patch {
    dict lappend nets $name gate:$name
    foreach input $inputs {
      dict lappend nets $input gate:$name
    }
  }
  dict for {term pins} $nets {
    if {[dict exists $sources $term]} {
      dict set nets $term [linsert $pins 0 {*}[dict get $sources $term]]
    }
  }
  dict for {gate points} $loads {
    dict lappend nets $gate {*}$points
  }

  set spot [dict create]
  set rank [dict create]
  dict for {name inst} $free {
    dict set spot $name [center $inst]
    dict set rank $name [list [expr {[cluster_of $name] eq $first_cluster ? 0 : 1}] \
                              [distance [center $inst] $origin]]
  }
  set class_of [dict create]
  foreach {name class inputs} $patch {
    dict set class_of $name $class
  }

  # One by one
  set place [dict create]
  set taken [dict create]
  foreach {name class inputs} $patch {
    set best {}
    dict for {candidate inst} $free {
      if {[dict exists $taken $candidate] || ![serves_class $inst $class]} {
        continue
      }
      set cost [patch_wire $nets $spot [dict merge $place [dict create $name $candidate]]]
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
  set first_wire [patch_wire $nets $spot $place]

  # Moves and swaps
  set moved 1
  for {set round 0} {$moved && $round < 20} {incr round} {
    set moved 0
    foreach {name class inputs} $patch {
      set cost [patch_wire $nets $spot $place]
      set best {}
      dict for {candidate inst} $free {
        if {$candidate eq [dict get $place $name] || ![serves_class $inst $class]} {
          continue
        }
        set trial [dict replace $place $name $candidate]
        if {[dict exists $taken $candidate]} {
          set other [dict get $taken $candidate]
          if {![serves_class [dict get $free [dict get $place $name]] [dict get $class_of $other]]} {
            continue
          }
          dict set trial $other [dict get $place $name]
        }
        set trial_cost [patch_wire $nets $spot $trial]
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
  set wire [patch_wire $nets $spot $place]
  note "spares chosen: patch wire [format %.0f $first_wire] um placed one by one,\
    [format %.0f $wire] um after $round rounds of moves"

  set gates [dict create]
  foreach {name class inputs} $patch {
    set candidate [dict get $place $name]
    set inst [dict get $free $candidate]
    dict set gates $name [list $inst [dict get [dict get $serves $class] [[$inst getMaster] getName]] \
                               [cluster_of $candidate] [distance [center $inst] $origin]]
  }
  return [dict create place $place gates $gates nets $nets spot $spot \
                      first_wire $first_wire wire $wire rounds $round]
}

# ============================================================================
# Edits
# ============================================================================
# Every net whose pins change is kept, so that it can be routed anew. The
# edits go between start_edits and reroute.
proc eco::start_edits {} {
  global_route -start_incremental
}

proc eco::touch {net} {
  variable touched
  dict set touched [$net getName] $net
}

# The change's own nets are named eco_<name>, so that the slack report can
# find them
proc eco::new_net {block name} {
  set net [odb::dbNet_create $block eco_$name]
  $net setSigType SIGNAL
  return $net
}

# A spare's inputs move from their tie to the given nets, one net for each
# slot of pins, and its output drives the given net. Spares are dont_touch,
# so each is freed for its edit and kept after it.
proc eco::wire_spare {inst slots nets output} {
  $inst setDoNotTouch 0
  foreach slot $slots net $nets {
    foreach pin $slot {
      set iterm [$inst findITerm $pin]
      touch [$iterm getNet]
      $iterm disconnect
      $iterm connect $net
      touch $net
    }
  }
  [output_iterm $inst] connect $output
  $inst setDoNotTouch 1
}

proc eco::move_pins {iterms net} {
  foreach iterm $iterms {
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
  }
  touch $net
}

# Paths whose slack the stage reports before and after the change, into the
# D pins of the cells that a pattern names or through a net
proc eco::watch {kind object} {
  if {$kind ni {into through}} {
    fail "unknown kind of watched path: $kind"
  }
  note "watch: $kind $object"
}

# ============================================================================
# Routing
# ============================================================================
# Every touched net loses its wires and is routed anew; a tie net loses the
# branches to the pins that left it. Antenna faults are mended by jumpers,
# so the router adds no cell.
proc eco::reroute {} {
  variable touched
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
}

# ============================================================================
# Changed layout
# ============================================================================
# Written as the fill stage of the flow's variant, from which the flow's
# final report and GDS merge follow
proc eco::write_variant {} {
  global_connect
  if {![design_is_routed]} {
    fail "the design has unrouted nets after the change"
  }
  close_report
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
}
