# ----------------------------------------------------------------------------
# gate_placed.tcl : faults that stop the flow after placement
# ----------------------------------------------------------------------------
# Reads the placed database, the level's own SDC and the libraries, and exits
# nonzero on an unconstrained endpoint, a constraint that matches nothing, an
# illegal placement or macro, or a supply pin on no supply net.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

set faults 0

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------
with_output_to_variable sdc_messages { read_sdc $::env(GATE_SDC) }
foreach line [split $sdc_messages "\n"] {
  if {[regexp {STA-[0-9]+.*not found} $line]} {
    puts "fault: $line"
    incr faults
  }
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------
with_output_to_variable setup_messages { check_setup -verbose -unconstrained_endpoints }
set unconstrained [string trim $setup_messages]
if {$unconstrained ne ""} {
  puts "fault: unconstrained endpoints\n$unconstrained"
  incr faults
}

# ----------------------------------------------------------------------------
# Placement and macros
# ----------------------------------------------------------------------------
if {[catch {check_placement -verbose} message]} {
  puts "fault: illegal placement: $message"
  incr faults
}

set block [ord::get_db_block]
set die   [$block getDieArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED COVER}
      || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
      || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    puts "fault: macro [$inst getName] is unplaced or outside the die"
    incr faults
  }
}

# ----------------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------------
set open_supplies 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$term getNet] eq "NULL"} {
      if {$open_supplies < 20} {
        puts "fault: supply pin [$inst getName]/[[$term getMTerm] getName] is on no net"
      }
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  puts "fault: $open_supplies supply pins on no net"
  incr faults
}

if {$faults > 0} {
  puts "Placement gate: $faults faults"
  exit 1
}
puts "Placement gate: passed"
