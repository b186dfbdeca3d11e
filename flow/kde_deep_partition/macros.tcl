# ----------------------------------------------------------------------------
# macros.tcl : deep banks with their pin edges to the logic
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
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(BANK_MASTER)} {
    if {![regexp {u_bank_([0-3])} [$inst getName] -> index]} {
      utl::error FLW 911 "Bank macro [$inst getName] has no u_bank_N name."
    }
    dict set banks $index $inst
    set master [$inst getMaster]
  }
}
if {[dict size $banks] != 4} {
  utl::error FLW 912 "Found [dict size $banks] banks, expected 4."
}
set width  [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]

# Pins lie on the macro's bottom edge: R0 faces them south, MX north, R90
# east and R270 west. Each entry gives the lower-left corner and orientation.
# Banks are numbered round from the north-west in every arrangement.
switch $::env(BANK_ARRANGEMENT) {
  pinwheel {
    # Bank 0 along the north edge, bank 1 down the east edge, bank 2 along
    # the south edge and bank 3 up the west edge
    set places [list \
      0 [list $core_x0 [expr {$core_y1 - $height}] R0] \
      1 [list [expr {$core_x1 - $height}] [expr {$core_y1 - $width}] R270] \
      2 [list [expr {$core_x1 - $width}] $core_y0 MX] \
      3 [list $core_x0 $core_y0 R90]]
  }
  columns {
    # Flat in the corners, facing each other across a band in the middle
    set places [list \
      0 [list $core_x0 [expr {$core_y1 - $height}] R0] \
      1 [list [expr {$core_x1 - $width}] [expr {$core_y1 - $height}] R0] \
      2 [list [expr {$core_x1 - $width}] $core_y0 MX] \
      3 [list $core_x0 $core_y0 MX]]
  }
  spine {
    # Upright in the corners, facing each other across a spine that runs
    # from the south edge to the north edge
    set places [list \
      0 [list $core_x0 [expr {$core_y1 - $width}] R90] \
      1 [list [expr {$core_x1 - $height}] [expr {$core_y1 - $width}] R270] \
      2 [list [expr {$core_x1 - $height}] $core_y0 R270] \
      3 [list $core_x0 $core_y0 R90]]
  }
}

foreach {index place} $places {
  lassign $place x y orientation
  set inst [dict get $banks $index]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "  bank %d %-5s %.2f %.2f %.2f %.2f" $index $orientation [expr {double([$box xMin]) / $dbu}] \
    [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# Partial blockages in front of each pin edge leave room for the bank wiring
set halo  [lindex $::env(MACRO_PLACE_HALO) 0]
set mouth $::env(BANK_MOUTH)
foreach index {0 1 2 3} {
  set inst [dict get $banks $index]
  set box [$inst getBBox]
  set x0 [expr {double([$box xMin]) / $dbu}]
  set y0 [expr {double([$box yMin]) / $dbu}]
  set x1 [expr {double([$box xMax]) / $dbu}]
  set y1 [expr {double([$box yMax]) / $dbu}]
  switch [$inst getOrient] {
    R0   { set region [list $x0 [expr {$y0 - $halo - $mouth}] $x1 [expr {$y0 - $halo}]] }
    MX   { set region [list $x0 [expr {$y1 + $halo}] $x1 [expr {$y1 + $halo + $mouth}]] }
    R90  { set region [list [expr {$x1 + $halo}] $y0 [expr {$x1 + $halo + $mouth}] $y1] }
    R270 { set region [list [expr {$x0 - $halo - $mouth}] $y0 [expr {$x0 - $halo}] $y1] }
  }
  create_blockage -region $region -max_density 50
}
