# ----------------------------------------------------------------------------
# spare_choice.tcl : dry run of the spare choice on a routed top
# ----------------------------------------------------------------------------
source $::env(ECO_LIB)
read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set reach $::env(ECO_REACH)
eco::open_report $::env(SPARE_REPORT)
eco::note "database: $::env(SPARE_DB)"

# ============================================================================
# The counter
# ============================================================================
set counter $::env(ECO_COUNTER)
set flops [eco::registers $block $counter]
set width [dict size $flops]
if {$width != 16} {
  eco::fail "$counter matches $width registers, not 16"
}

set points {}
for {set bit 0} {$bit < $width} {incr bit} {
  lappend points [eco::center [dict get $flops $bit]]
}
set middle [eco::middle $points]
eco::note "counter: $width registers of $counter around ([format %.1f [lindex $middle 0]], [format %.1f [lindex $middle 1]]) um"

set cone [eco::input_cone $block $flops]
eco::note "incrementer: [dict size $cone] cells reach only the counter's D pins"
set found [eco::counter_enable $flops $cone]
eco::note "enable gate at bit 0: [[dict get $found gate] getName] [[[dict get $found gate] getMaster] getName]"

# ============================================================================
# Release 1.3's decode tree
# ============================================================================
# The full count decoded from the count bits and ORed into the enable at
# the incrementer's enable pins, gate by gate as release 1.3 built it. Only
# the places count here, so the enable's polarity does not matter.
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

set sources [dict create enable [list [eco::center [eco::driver [dict get $found net]]]]]
for {set bit 0} {$bit < $width} {incr bit} {
  dict set sources $bit [list [eco::center [dict get $flops $bit]]]
}
set loads [dict create enable_n [lmap iterm [dict get $found pins] {eco::center [$iterm getInst]}]]

# ============================================================================
# Choice
# ============================================================================
# Spares are named spare_<cluster>_<n>, and a cluster <unit>_<n>
proc cluster_name {spare} {
  return [regsub {_[0-9]+$} [string range $spare 6 end] {}]
}

set free [eco::free_spares $block]
set gates [dict filter $free script {name inst} {expr {[eco::output_iterm $inst] ne "NULL"}}]
set free_clusters [lsort -unique [lmap name [dict keys $gates] {cluster_name $name}]]
eco::note "free spare gates: [dict size $gates] in [llength $free_clusters] clusters"

set choice [eco::choose_spares $patch $sources $loads $free $middle $::env(ECO_CLUSTERS_FIRST) $reach]
set nets [dict get $choice nets]
set spot [dict get $choice spot]
set place [dict get $choice place]

# The farthest pin that each gate wires to, from the netlist or the patch
proc farthest_pin {gate} {
  set here [dict get $::spot [dict get $::place $gate]]
  set far 0.0
  dict for {term pins} $::nets {
    if {"gate:$gate" ni $pins} {
      continue
    }
    foreach pin $pins {
      if {$pin eq "gate:$gate"} {
        continue
      }
      if {[string match gate:* $pin]} {
        set pin [dict get $::spot [dict get $::place [string range $pin 5 end]]]
      }
      set far [expr {max($far, [eco::distance $here $pin])}]
    }
  }
  return $far
}

# ============================================================================
# Report
# ============================================================================
eco::note [format "%-11s %-6s %-26s %-15s %-16s %9s %9s" gate class spare cell cluster counter "wired to"]
set clusters {}
set farthest {}
foreach {name class inputs} $patch {
  lassign [dict get [dict get $choice gates] $name] inst pins unit distance
  set cluster [cluster_name [$inst getName]]
  lappend clusters $cluster
  eco::note [format "%-11s %-6s %-26s %-15s %-16s %6.1f um %6.1f um" $name $class [$inst getName] \
    [[$inst getMaster] getName] $cluster $distance [farthest_pin $name]]
  if {$farthest eq {} || $distance > [lindex $farthest 1]} {
    set farthest [list $name $distance [$inst getName]]
  }
}
set clusters [lsort -unique $clusters]
eco::note "clusters used: [llength $clusters] ([join $clusters {, }])"
lassign $farthest name distance spare
eco::note "farthest gate: $name on $spare, [format %.1f $distance] um from the counter"

if {$distance > $reach} {
  eco::fail "farthest gate [format %.1f $distance] um from the counter, over the reach of $reach um"
}
eco::note "PASS  farthest gate [format %.1f $distance] um from the counter, within the reach of $reach um"
eco::close_report
