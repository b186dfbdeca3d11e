# ----------------------------------------------------------------------------
# pre_cts.tcl : partitions off the tree, clock mux held
# ----------------------------------------------------------------------------
# The partitions are clocked by a trunk of their own (partition_clock.tcl),
# balanced against their registers' extracted insertion delay, so the tree
# builder must not balance them by its own estimate. Their clock pins wait on
# a net without a driver meanwhile.
set block [ord::get_db_block]
set net   [odb::dbNet_create $block $::env(PARTITION_CLOCK_NET)]
set detached 0
foreach name $::env(PARTITIONS) {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 993 "No partition $name."
  }
  set iterm [$inst findITerm $::env(PARTITION_CLOCK_PIN)]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 994 "$name has no clock on $::env(PARTITION_CLOCK_PIN)."
  }
  $iterm disconnect
  $iterm connect $net
  incr detached
}
puts "Partition clock pins held off the tree: $detached"

# Clock mux
# Given its way, the tree builder copied the scan clock mux four times across
# the PHY domain and put two inverters between word_clk and the mux, which
# made the capture branch 0.16 ns later (capture_clock.tcl). The mux stays as
# it is through the tree.
set mux [$block findInst $::env(PHY_CLOCK_MUX)]
if {$mux eq "NULL"} {
  utl::error FLW 1003 "No clock mux $::env(PHY_CLOCK_MUX)."
}
$mux setDoNotTouch 1
