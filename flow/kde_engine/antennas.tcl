# ----------------------------------------------------------------------------
# antennas.tcl : antenna repair of partition inputs in sign-off's terms
# ----------------------------------------------------------------------------

# The stock repair has judged the partitions by their abstract, which puts
# each input's gate on the layer where the block's own wiring reaches it.
# Sign-off counts that gate on every layer of the top's wiring, so the
# partitions take the copy in sign-off's terms for more rounds of repair,
# and their own master again for a last round against the abstract.
read_lef -library $::env(PARTITION_SIGNOFF_LEF)
set own     [[ord::get_db] findMaster $::env(PARTITION_MASTER)]
set signoff [[ord::get_db] findMaster $::env(PARTITION_MASTER)_signoff]

set partitions {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getMaster] eq $own} {
    lappend partitions $inst
  }
}

proc repair_rounds {} {
  set rounds 0
  while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$::all_args
    incr rounds
  }
}

foreach inst $partitions {
  $inst swapMaster $signoff
}
repair_rounds

foreach inst $partitions {
  $inst swapMaster $own
}
repair_rounds
