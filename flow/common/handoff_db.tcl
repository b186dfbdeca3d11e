# ----------------------------------------------------------------------------
# handoff_db.tcl : read-back of a routed database of the hand-off set
# ----------------------------------------------------------------------------
# Reads the database as the chip's team would and writes its DEF, which the
# hand-off's make rules compare with the signed-off layout's DEF. The flow
# writes that DEF without the routing obstructions that the database keeps
# (over and around the PHY at the top), so they are counted and taken out of
# this session before the DEF is written; the database is not written back.
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $::env(DESIGN_NAME)} {
  utl::error FLW 981 "$::env(HANDOFF_DB) holds no block named $::env(DESIGN_NAME)."
}
set obstructions [$block getObstructions]
utl::info FLW 982 "[$block getName]: [llength [$block getInsts]] instances,\
  [llength [$block getNets]] nets, [llength $obstructions] routing obstructions."
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
write_def $::env(HANDOFF_DB_DEF)
