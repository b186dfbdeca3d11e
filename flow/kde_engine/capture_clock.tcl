# ----------------------------------------------------------------------------
# capture_clock.tcl : short phy_clk branch to the PHY capture flops
# ----------------------------------------------------------------------------

# The tree builder balances the capture flops with the FIFO's write side,
# which spreads over 500 um of the strip, so they saw the whole tree's
# insertion delay. The PHY's output hold is measured at their clock pins,
# so they get a branch of their own from the clock mux, which is moved up
# to the PHY's word_clk pin. The rest of phy_clk keeps its tree, and the
# capture-to-FIFO paths get their hold repair inside the domain.
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set phy       [$block findInst u_rx_phy]
set mux       [$block findInst u_phy_clock_mux.u_cell]
$mux setDoNotTouch 0
set phy_clock [[$mux findITerm X] getNet]

# Clock mux at the PHY's word_clk pin, outside the keep-out ring. Placement
# leaves it as the RTL's cell, sg13g2_mux2_2, and the tree step hands it over
# sized down to sg13g2_mux2_1 (the log line records the size that arrived).
# It goes back to sg13g2_mux2_2, because from here it drives both the tree's
# root and the capture branch.
set pin_box [[$phy findITerm word_clk] getBBox]
set mux_x   [expr {[$pin_box xMax] + int(($::env(PHY_RING) + 2) * $dbu)}]
set mux_y   [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
utl::info FLW 972 "Clock mux [$mux getName] arrives as [[$mux getMaster] getName]."
$mux swapMaster [$db findMaster sg13g2_mux2_2]
$mux setLocation $mux_x $mux_y
$mux setPlacementStatus PLACED

# The tree's root cell follows the mux and drives the longer net from there
# to the rest of the tree, so it is set to drive 8 whatever size the tree
# gave it (the log line records the cell that arrived).
foreach iterm [$phy_clock getITerms] {
  set inst [$iterm getInst]
  set master_name [[$inst getMaster] getName]
  if {[$iterm isInputSignal] && [regexp {^sg13g2_(inv|buf)_[0-9]+$} $master_name -> kind]} {
    utl::info FLW 973 "Tree root [$inst getName] arrives as $master_name."
    $inst swapMaster [$db findMaster sg13g2_${kind}_8]
    $inst setLocation [expr {$mux_x + int(8 * $dbu)}] $mux_y
    $inst setPlacementStatus PLACED
  }
}

# Capture flops by row order, at most seven on a leaf
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^u_capture\.word_(q|valid_q|error_q)} [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    lappend flops [list [lindex [$inst getLocation] 1] [lindex [$inst getLocation] 0] $inst]
  }
}
if {[llength $flops] != 34} {
  utl::error FLW 971 "Found [llength $flops] PHY capture flops, not 34."
}
set flops [lsort -integer -index 0 $flops]

# Branch root next to the mux, and one leaf buffer for each group. Nets and
# cells get names of their own, since a netlist cannot give both one name.
# The leaves are sg13g2_buf_8: with sg13g2_buf_4 a leaf took up to 0.21 ns
# at the slow corner, and the latest capture register saw phy_clk 4 ps
# inside the branch's 0.65 ns budget.
set root     [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] capture_clkbuf_root]
set root_net [odb::dbNet_create $block capture_clknet_root]
$root_net setSigType CLOCK
[$root findITerm A] connect $phy_clock
[$root findITerm X] connect $root_net
$root setLocation [expr {$mux_x + int(4 * $dbu)}] [expr {$mux_y + int(3.78 * $dbu)}]
$root setPlacementStatus PLACED

set groups [expr {([llength $flops] + 6) / 7}]
set per_group [expr {([llength $flops] + $groups - 1) / $groups}]
set emptied {}
for {set group 0} {$group < $groups} {incr group} {
  set members [lrange $flops [expr {$group * $per_group}] [expr {($group + 1) * $per_group - 1}]]
  set leaf     [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] capture_clkbuf_leaf_$group]
  set leaf_net [odb::dbNet_create $block capture_clknet_leaf_$group]
  $leaf_net setSigType CLOCK
  [$leaf findITerm A] connect $root_net
  [$leaf findITerm X] connect $leaf_net

  set sum_x 0
  set sum_y 0
  foreach member $members {
    set flop  [lindex $member 2]
    set clock [$flop findITerm CLK]
    lappend emptied [$clock getNet]
    $clock disconnect
    $clock connect $leaf_net
    incr sum_x [lindex $member 1]
    incr sum_y [lindex $member 0]
  }
  $leaf setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
  $leaf setPlacementStatus PLACED
}

# Leaf buffers of the old tree that lost every sink
foreach net [lsort -unique $emptied] {
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && $driver ne ""} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
}

global_connect
detailed_placement
estimate_parasitics -placement
