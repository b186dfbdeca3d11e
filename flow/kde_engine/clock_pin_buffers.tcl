# ----------------------------------------------------------------------------
# clock_pin_buffers.tcl : a buffer beside each named clock port's pin
# ----------------------------------------------------------------------------
# The timing views carry the net from a clock port to the tree's root as one
# capacitance driven from a sharp edge, where sign-off times it as an RC wire
# from the limits' driver, so the views clock the block's registers a few ps
# later than sign-off. A buffer beside the pin, after the tree is built,
# leaves that net a few um long; every register of the clock gets the same
# added delay, so the tree's balance is kept.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] .. common beside_pin.tcl]

set master [[ord::get_db] findMaster $::env(CLOCK_PIN_BUFFER)]
if {$master eq "NULL"} {
  utl::error FLW 992 "No cell $::env(CLOCK_PIN_BUFFER) for the clock pin buffers (CLOCK_PIN_BUFFER)."
}

foreach port $::env(CLOCK_PIN_BUFFERED_PORTS) {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 991 "Clock port $port has no net."
  }
  set net    [$bterm getNet]
  set rule   [$net getNonDefaultRule]
  lassign [location_beside_pin $bterm $master] x y
  set name clock_pin_$port
  set buffer [insert_buffer -net [get_nets $port] -buffer_cell $::env(CLOCK_PIN_BUFFER) \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name $name -net_name $name]
  # The root's wire keeps the tree's rule, and the buffer stays as built
  set inst [$block findInst [get_full_name $buffer]]
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      [$iterm getNet] setSigType CLOCK
      if {$rule ne "NULL"} {
        [$iterm getNet] setNonDefaultRule $rule
      }
    }
  }
  $inst setDoNotTouch 1
  puts "Clock pin buffer [$inst getName] ([$master getName]) on $port"
}
