# ----------------------------------------------------------------------------
# pre_cts.tcl : clock gate held in place, banks off the tree
# ----------------------------------------------------------------------------
set block [ord::get_db_block]

# Clock gate
# The tree builder moves a clock gate to the centre of its registers, which
# would undo its place beside the clock and scan_en pins (pin_cells.tcl).
set gate [$block findInst $::env(CLOCK_GATE_CELL)]
if {$gate eq "NULL"} {
  utl::error FLW 915 "No clock gate $::env(CLOCK_GATE_CELL)."
}
$gate setPlacementStatus FIRM

# Bank clock pins
# The banks are clocked ahead of their capture registers by a branch of their
# own (bank_clock_lead.tcl), so the tree builder must not balance them with
# the registers. Their clock pins wait on a net without a driver meanwhile.
set net [odb::dbNet_create $block $::env(BANK_CLOCK_NET)]
set detached 0
foreach bank [$block getInsts] {
  if {[[$bank getMaster] getName] ne $::env(BANK_MASTER)} {
    continue
  }
  set iterm [$bank findITerm $::env(BANK_CLOCK_PIN)]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 918 "[$bank getName] has no clock on $::env(BANK_CLOCK_PIN)."
  }
  $iterm disconnect
  $iterm connect $net
  incr detached
}
if {$detached == 0} {
  utl::error FLW 919 "No $::env(BANK_MASTER) bank to clock ahead."
}
puts "Bank clock pins held off the tree: $detached"
