# ----------------------------------------------------------------------------
# port_buffers.tcl : port buffers beside their pins
# ----------------------------------------------------------------------------

# The timing views drive a port's net from a sharp edge as one capacitance,
# where sign-off drives it as RC from the limits' driver. With the register
# port above the pixel maps, the global placement had put its ports' buffers
# up to 450 um from their pins, and the views' budgets came out up to 12 ps
# from the netlist's. Each buffer of the named ports now stands beside its
# pin and drives the long wire itself.
set block [ord::get_db_block]
source [file join [file dirname [info script]] .. common beside_pin.tcl]

# The buffer that a port's net reaches alone, or none for an output that a
# tie cell holds at a constant
proc port_buffer { bterm } {
  set net [$bterm getNet]
  set iterms [expr {$net eq "NULL" ? {} : [$net getITerms]}]
  if {[llength $iterms] == 1} {
    set iterm  [lindex $iterms 0]
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match sg13g2_buf_* $master] && [$iterm getIoType] eq [$bterm getIoType]} {
      return [$iterm getInst]
    }
    if {[string match sg13g2_tie* $master] && [$bterm getIoType] eq "OUTPUT"} {
      return ""
    }
  }
  utl::error FLW 988 "Port [$bterm getName] has no buffer of its own."
}

set moved 0
foreach bterm [$block getBTerms] {
  set matched 0
  foreach pattern $::env(PIN_BUFFERED_PORTS) {
    if {[string match $pattern [$bterm getName]]} {
      set matched 1
    }
  }
  if {!$matched} {
    continue
  }
  set buffer [port_buffer $bterm]
  if {$buffer eq ""} {
    continue
  }
  lassign [location_beside_pin $bterm [$buffer getMaster]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr moved
}
puts "Port buffers beside their pins: $moved"

# Input cones
# res_ready reaches the result queue's load enable and pop in the same cycle,
# 3.9 ns after the clock, and on release 1.4's layout its path kept the
# margin by about 40 ps. The gates behind the port's buffer, up to
# PIN_CONE_DEPTH levels and short of any register, stand beside the pin too.
# A net of more than PIN_CONE_FANOUT loads fans out to the registers, so the
# gates that it reaches stay beside them.
set coned 0
foreach port $::env(PIN_CONE_PORTS) {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    utl::error FLW 989 "No port $port for its input cone."
  }
  set level [list [port_buffer $bterm]]
  for {set depth 1} {$depth <= $::env(PIN_CONE_DEPTH)} {incr depth} {
    set next {}
    foreach inst $level {
      set output [$inst getFirstOutput]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      set loads [[$output getNet] getITerms]
      if {[llength $loads] > $::env(PIN_CONE_FANOUT) + 1} {
        continue
      }
      foreach iterm $loads {
        set load [$iterm getInst]
        if {[$iterm getIoType] ne "INPUT" || [$load isFixed] || [[$load getMaster] isSequential]
            || [[$load getMaster] getType] ne "CORE" || $load in $next} {
          continue
        }
        lassign [location_beside_pin $bterm [$load getMaster]] x y
        $load setLocation $x $y
        $load setPlacementStatus PLACED
        lappend next $load
        incr coned
      }
    }
    set level $next
  }
}
puts "Input cone cells beside their pins: $coned"
