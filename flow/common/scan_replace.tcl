# ----------------------------------------------------------------------------
# scan_replace.tcl : swap every flop for its scan equivalent
# ----------------------------------------------------------------------------

# The stock scan_replace crashes on this kit once the power grid exists, so
# the swap is done on the database before the grid is built. Scan data pins
# stay open until the chains are stitched after the first placement.
set scan_equivalent {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set db    [ord::get_db]
set block [ord::get_db_block]

set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  utl::error FLW 931 "No scan_en port."
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_equivalent $master_name]} {
    continue
  }
  set scan_master [$db findMaster [dict get $scan_equivalent $master_name]]
  if {$scan_master eq "NULL"} {
    utl::error FLW 932 "No scan master [dict get $scan_equivalent $master_name] in the libraries."
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set dont_touch [$inst isDoNotTouch]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $enable_net
  $scan_inst setDoNotTouch $dont_touch
  incr swapped
}

# Every remaining sequential cell must be a scan flop, a clock gate or a macro
set leftover {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  if {[$master findMTerm SCD] eq "NULL" && [$master findMTerm GATE] eq "NULL"} {
    lappend leftover "[$inst getName] ([$master getName])"
  }
}
if {[llength $leftover] > 0} {
  utl::error FLW 933 "Sequential cells without a scan equivalent: [join [lrange $leftover 0 9] {, }]"
}
puts "Scan replace: $swapped flops swapped to scan flops"
