# ----------------------------------------------------------------------------
# macros.tcl : support-point banks in the partition corners
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# ----------------------------------------------------------------------------
# Bank placement
# ----------------------------------------------------------------------------
# Banks 0 and 1 form the north pair and 2 and 3 the south pair, even numbers
# on the west side. Pins lie on the macro's bottom edge, so the north pair
# stays in R0 and the south pair is mirrored (MX) to face the logic band.
set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne $::env(BANK_MASTER)} {
    continue
  }
  if {![regexp {u_bank_([0-3])} [$inst getName] -> index]} {
    utl::error FLW 911 "Bank macro [$inst getName] has no u_bank_N name."
  }
  set width  [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]

  if {$index % 2 == 0} {
    set x $core_x0
  } else {
    set x [expr {$core_x1 - $width}]
  }
  if {$index < 2} {
    set y [expr {$core_y1 - $height}]
    set orientation R0
  } else {
    set y $core_y0
    set orientation MX
  }

  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  incr placed
}
if {$placed != 4} {
  utl::error FLW 912 "Placed $placed banks, expected 4."
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# The spine between the bank columns carries the port wiring. Soft
# blockages keep the global placer from filling it, and partial blockages in
# front of each pin edge leave room for the bank wiring.
set halo       [lindex $::env(MACRO_PLACE_HALO) 0]
set mouth      $::env(BANK_MOUTH)
set west_edge  [expr {$core_x0 + $width + $halo}]
set east_edge  [expr {$core_x1 - $width - $halo}]
set north_foot [expr {$core_y1 - $height - $halo}]
set south_top  [expr {$core_y0 + $height + $halo}]

create_blockage -region [list $west_edge $north_foot $east_edge $core_y1] -soft
create_blockage -region [list $west_edge $core_y0 $east_edge $south_top] -soft

create_blockage -region [list $core_x0 [expr {$north_foot - $mouth}] [expr {$west_edge - $halo}] $north_foot] -max_density 50
create_blockage -region [list [expr {$east_edge + $halo}] [expr {$north_foot - $mouth}] $core_x1 $north_foot] -max_density 50
create_blockage -region [list $core_x0 $south_top [expr {$west_edge - $halo}] [expr {$south_top + $mouth}]] -max_density 50
create_blockage -region [list [expr {$east_edge + $halo}] $south_top $core_x1 [expr {$south_top + $mouth}]] -max_density 50
