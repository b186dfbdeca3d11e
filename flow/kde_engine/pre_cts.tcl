# ----------------------------------------------------------------------------
# pre_cts.tcl : partitions' clock pins off the tree builder's net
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
