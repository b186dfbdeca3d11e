# ----------------------------------------------------------------------------
# pin_cells.tcl : reset synchronizers beside their reset ports
# ----------------------------------------------------------------------------
# Global placement weighs a reset net of a thousand loads lightly. In the
# deep-bank strip it left the core reset synchronizer at the east end, 4 mm
# from its port on the south edge, where no spare site was in reach. Its cells
# are moved beside the port ahead of the spares, and detailed placement
# legalizes them there.
source [file join [file dirname [info script]] .. common beside_pin.tcl]

set block [ord::get_db_block]
foreach entry $::env(RESET_SYNC_BESIDE_PIN) {
  lassign [split $entry :] port pattern
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    utl::error FLW 1004 "No port $port for the cells $pattern."
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lassign [location_beside_pin $bterm [$inst getMaster]] x y
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr moved
    }
  }
  if {$moved == 0} {
    utl::error FLW 1005 "No cell matches $pattern."
  }
  puts "Reset synchronizer: $moved cells of $pattern beside $port"
}
