# ----------------------------------------------------------------------------
# flat_design.tcl : both routed levels linked, extracted, constrained
# ----------------------------------------------------------------------------
# Sourced by flat_timing.tcl and clock_spread.tcl, which the FLAT_* variables
# of scripts/checks.mk point at the layout.

proc stop { message } {
  puts "FAIL  $message"
  exit 1
}

foreach name {FLAT_MODE FLAT_CORNER FLAT_LIBS FLAT_SDC FLAT_TOP_NAME FLAT_PARTITION_NAME FLAT_TOP_NETLIST FLAT_TOP_DEF FLAT_TOP_SPEF
              FLAT_PARTITION_NETLIST FLAT_PARTITION_DEF FLAT_PARTITION_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
foreach file [concat $::env(FLAT_LIBS) [list $::env(FLAT_SDC)] \
                [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_DEF) $::env(FLAT_TOP_SPEF)] \
                [list $::env(FLAT_PARTITION_NETLIST) $::env(FLAT_PARTITION_DEF) $::env(FLAT_PARTITION_SPEF)]] {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}

# Parasitics extracted before the layout was last written belong to an
# older layout, so they are refused rather than partly annotated.
foreach level {TOP PARTITION} {
  if {[file mtime $::env(FLAT_${level}_SPEF)] < [file mtime $::env(FLAT_${level}_NETLIST)]} {
    stop "$::env(FLAT_${level}_SPEF) is older than $::env(FLAT_${level}_NETLIST)"
  }
}

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------
foreach lib $::env(FLAT_LIBS) {
  if {[catch {read_liberty $lib} message]} {
    stop "cannot read $lib: $message"
  }
}
if {[catch {
  read_verilog $::env(FLAT_PARTITION_NETLIST)
  read_verilog $::env(FLAT_TOP_NETLIST)
  link_design $::env(FLAT_TOP_NAME)
} message]} {
  stop "cannot link $::env(FLAT_TOP_NAME): $message"
}

set partitions [lsort [lmap cell [get_cells -filter "ref_name == $::env(FLAT_PARTITION_NAME)" *] {get_full_name $cell}]]
if {[llength $partitions] != 4} {
  stop "expected four $::env(FLAT_PARTITION_NAME) instances, found [llength $partitions]"
}

# ----------------------------------------------------------------------------
# Antenna diodes
# ----------------------------------------------------------------------------
# The routed netlists leave out the antenna diodes that the layout and its
# parasitics hold. They are put back from the DEF, so that their pin load
# is counted and the extracted networks reach every node.
proc add_diodes { def_file prefixes } {
  set diodes [dict create]
  set nets [dict create]
  set section ""
  set net ""
  set channel [open $def_file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^(COMPONENTS|NETS|END) } $line -> section]} {
      continue
    }
    if {$section eq "COMPONENTS" && [regexp {^\s*-\s+(\S+)\s+sg13g2_antenna} $line -> name]} {
      dict set diodes $name 1
    } elseif {$section eq "NETS"} {
      regexp {^\s*-\s+(\S+)} $line -> net
      foreach {match name pin} [regexp -all -inline {\(\s+(\S+)\s+(\S+)\s+\)} $line] {
        if {[dict exists $diodes $name]} {
          dict set nets $name [string map {\\ {}} $net]
        }
      }
    }
  }
  close $channel
  # Only spare diodes stand open, waiting for a metal-only change
  set open {}
  foreach name [dict keys $diodes] {
    if {![dict exists $nets $name] && ![string match spare_* $name]} {
      lappend open $name
    }
  }
  if {[llength $open] > 0} {
    stop "$def_file: [llength $open] antenna diodes on no net that are not spares, such as [lindex $open 0]"
  }
  foreach prefix $prefixes {
    dict for {name net} $nets {
      make_instance $prefix$name sg13g2_antennanp
      connect_pin $prefix$net $prefix$name/A
    }
  }
  return [dict size $nets]
}

set diodes [add_diodes $::env(FLAT_TOP_DEF) {""}]
set diodes_per_partition [add_diodes $::env(FLAT_PARTITION_DEF) [lmap instance $partitions {string cat $instance /}]]
puts "antenna diodes: $diodes at the top, $diodes_per_partition in each partition"

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
read_spef $::env(FLAT_TOP_SPEF)
foreach instance $partitions {
  read_spef -path $instance $::env(FLAT_PARTITION_SPEF)
}

# Only a driver whose net has no load may stay without parasitics (unused
# SRAM outputs).
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
foreach line [split $annotation \n] {
  if {[regexp {^\s+(\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      puts "FAIL  no parasitics on $name"
      incr unannotated
    }
  }
}
if {$unannotated > 0} {
  stop "$unannotated loaded nets without parasitics"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The port budgets of the SDC then count from the built tree.
set ::clock_tree_built 1
if {[catch {read_sdc $::env(FLAT_SDC)} message]} {
  stop "cannot read $::env(FLAT_SDC): $message"
}
set_propagated_clock [all_clocks]
