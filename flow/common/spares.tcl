# ----------------------------------------------------------------------------
# spares.tcl : spare-cell clusters for metal-only changes
# ----------------------------------------------------------------------------
# Runs after the first global placement and before the scan chains are
# stitched, so the spare flops join their domain's chains and the clock tree
# takes them as sinks. Every spare is named spare_<cluster>_<n>.
#
# SPARE_CLUSTERS  name:register patterns:clock domains, commas within a field
# SPARE_FLOP      spare flop, one for each domain of a cluster
# SPARE_DIODE     antenna diode, SPARE_DIODES of them in each cluster
# SPARE_MIX       master:count, the gates of a metal-only change
# SPARE_ORDER     other masters, one of each in every cluster
# SPARE_STEP      how far along SPARE_ORDER each cluster starts
# SPARE_REACH     largest distance in um from a logic cell to a cluster
# SPARE_SLACK     part of the reach that later placement may take

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set spare_reach  [expr {$::env(SPARE_REACH) - $::env(SPARE_SLACK)}]
set spare_tie    sg13g2_tielo
set tie_fanout   8

proc spare_master { name } {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 951 "No master $name for the spare cells."
  }
  return $master
}

proc um { value } {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# ----------------------------------------------------------------------------
# Logic cells
# ----------------------------------------------------------------------------
# The logic is every standard cell that no blockage covers. At the top the
# soft blockages are the channels, whose repeaters and bus gates are not where
# a late fix is made. Global placement can still leave a cell over a hard
# blockage, which legalization then moves, and a cluster drawn to it would
# find no free site.
set blocked_boxes {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc in_boxes { x y boxes } {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  lassign [$inst getLocation] x y
  set x [expr {$x + [$master getWidth] / 2}]
  set y [expr {$y + [$master getHeight] / 2}]
  if {[in_boxes $x $y $blocked_boxes]} {
    continue
  }
  lappend logic [list $x $y [$inst getName]]
}
if {[llength $logic] == 0} {
  utl::error FLW 952 "No logic cells to place spares beside."
}

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------
# Spares stand on free sites of the rows, which are cut round the macros and
# their halos, clear of every blockage (the PHY ring, the mouths in front of the banks' pin edges
# and the channels) and every fixed cell, and are fixed there.
set taken {}
foreach inst [$block getInsts] {
  set status [$inst getPlacementStatus]
  if {$status in {FIRM LOCKED COVER FIXED}} {
    set box [$inst getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set ::spare_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set ry0 [$box yMin]
  set ry1 [$box yMax]
  set used {}
  foreach item $taken {
    lassign $item bx0 by0 bx1 by1
    if {$by0 < $ry1 && $by1 > $ry0} {
      lappend used [list $bx0 $bx1]
    }
  }
  lappend ::spare_rows [list $ry0 $ry1 [$box xMin] [$box xMax] [$row getOrient] $used]
}
set ::spare_site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc span_free { x0 x1 used } {
  foreach span $used {
    if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} {
      return 0
    }
  }
  return 1
}

# The free site nearest a point for a cell of the given width
proc nearest_site { cx cy width } {
  upvar #0 spare_rows rows spare_site_width site_width
  set order {}
  set index 0
  foreach row $rows {
    lappend order [list $index [expr {abs(([lindex $row 0] + [lindex $row 1]) / 2.0 - $cy)}]]
    incr index
  }
  set best {}
  set best_d 1e30
  foreach item [lsort -real -index 1 $order] {
    lassign $item index dy
    if {$dy >= $best_d} {
      break
    }
    lassign [lindex $rows $index] ry0 ry1 rx0 rx1 orient used
    set start [expr {$rx0 + round(($cx - $width / 2.0 - $rx0) / $site_width) * $site_width}]
    for {set step 0} {$step * $site_width < $best_d} {incr step} {
      set found 0
      foreach x [list [expr {$start + $step * $site_width}] [expr {$start - $step * $site_width}]] {
        if {$x >= $rx0 && $x + $width <= $rx1 && [span_free $x [expr {$x + $width}] $used]} {
          set distance [expr {hypot($step * $site_width, $dy)}]
          if {$distance < $best_d} {
            set best [list $index $x]
            set best_d $distance
          }
          set found 1
          break
        }
      }
      if {$found || $step > 2000} {
        break
      }
    }
  }
  if {$best eq {}} {
    utl::error FLW 955 "No free site near [um $cx] [um $cy]."
  }
  return $best
}

proc site_centre { site width } {
  upvar #0 spare_rows rows
  lassign $site index x
  lassign [lindex $rows $index] ry0 ry1
  return [list [expr {$x + $width / 2.0}] [expr {($ry0 + $ry1) / 2.0}]]
}

# Places one cell on the free site nearest the cluster's centre and fixes it
proc place_spare { inst cx cy } {
  upvar #0 spare_rows rows
  set width [[$inst getMaster] getWidth]
  lassign [nearest_site $cx $cy $width] index x
  lassign [lindex $rows $index] ry0 ry1 rx0 rx1 orient used
  $inst setOrient $orient
  $inst setLocation $x $ry0
  $inst setPlacementStatus FIRM
  lappend used [list $x [expr {$x + $width}]]
  lset rows $index 5 $used
}

# ----------------------------------------------------------------------------
# Cluster centres
# ----------------------------------------------------------------------------
# Each named cluster starts at the centre of its unit's registers. Clusters
# are then added at the logic cell farthest from any, until every logic cell
# lies within the reach less the slack left for placement. A centre moves to
# the nearest free site wide enough for a spare flop, since a blockage or a
# macro may cover the centre of its registers.
set ::spare_flop_width [[spare_master $::env(SPARE_FLOP)] getWidth]
proc snap { cx cy } {
  upvar #0 spare_flop_width width
  return [site_centre [nearest_site $cx $cy $width] $width]
}
set clusters {}
foreach entry $::env(SPARE_CLUSTERS) {
  lassign [split $entry :] name patterns domains
  set patterns [split $patterns ,]
  set sx 0.0
  set sy 0.0
  set n 0
  foreach cell $logic {
    lassign $cell x y inst_name
    foreach pattern $patterns {
      if {[string match "${pattern}*" $inst_name]} {
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        incr n
        break
      }
    }
  }
  if {$n == 0} {
    utl::error FLW 953 "Cluster $name: no cell matches [join $patterns {, }]."
  }
  lassign [snap [expr {$sx / $n}] [expr {$sy / $n}]] cx cy
  lappend clusters [list "${name}_0" $cx $cy [split $domains ,] $patterns]
}

proc nearest_cluster { x y clusters } {
  set best -1
  set best_d 1e30
  set index 0
  foreach cluster $clusters {
    lassign $cluster name cx cy
    set d [expr {hypot($x - $cx, $y - $cy)}]
    if {$d < $best_d} {
      set best_d $d
      set best $index
    }
    incr index
  }
  return [list $best $best_d]
}

set limit [expr {$spare_reach * $dbu}]
while {1} {
  set far {}
  set far_d -1
  foreach cell $logic {
    lassign $cell x y
    set d [lindex [nearest_cluster $x $y $clusters] 1]
    if {$d > $far_d} {
      set far_d $d
      set far $cell
    }
  }
  if {$far_d <= $limit} {
    break
  }
  # A new cluster takes the name and domains of the unit whose register is
  # nearest the far cell, and stands at the centre of the logic within half
  # the reach of it.
  lassign $far fx fy
  set owner [lindex $clusters [lindex [nearest_cluster $fx $fy $clusters] 0]]
  set best_d 1e30
  foreach cluster $clusters {
    foreach cell $logic {
      lassign $cell x y inst_name
      foreach pattern [lindex $cluster 4] {
        if {[string match "${pattern}*" $inst_name]} {
          set d [expr {hypot($x - $fx, $y - $fy)}]
          if {$d < $best_d} {
            set best_d $d
            set owner $cluster
          }
          break
        }
      }
    }
  }
  set sx 0.0
  set sy 0.0
  set n 0
  foreach cell $logic {
    lassign $cell x y
    if {hypot($x - $fx, $y - $fy) <= $limit / 2} {
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      incr n
    }
  }
  set base [regsub {_[0-9]+$} [lindex $owner 0] {}]
  set count 0
  foreach cluster $clusters {
    if {[regsub {_[0-9]+$} [lindex $cluster 0] {}] eq $base} {
      incr count
    }
  }
  lassign [snap [expr {$sx / $n}] [expr {$sy / $n}]] cx cy
  lappend clusters [list "${base}_$count" $cx $cy [lindex $owner 3] [lindex $owner 4]]
  if {[llength $clusters] > 40} {
    utl::error FLW 954 "More than 40 spare clusters for a reach of $spare_reach um."
  }
}

# ----------------------------------------------------------------------------
# Domain nets
# ----------------------------------------------------------------------------
# Hook scripts run inside a procedure, so what the procedures below share
# lives in the global namespace.
#
# A domain's clock and reset are the nets that most of its registers' clock
# and reset pins sit on.
proc common_net { clock pin } {
  upvar #0 spare_domain_nets domain_nets
  if {[dict exists $domain_nets $clock $pin]} {
    return [dict get $domain_nets $clock $pin]
  }
  set counts [dict create]
  foreach cell [all_registers -clock $clock -edge_triggered] {
    set iterm [[sta::sta_to_db_inst $cell] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    dict incr counts [[$iterm getNet] getName]
  }
  if {[dict size $counts] == 0} {
    utl::error FLW 956 "No register of $clock has a $pin pin on a net."
  }
  set best [lindex [lsort -integer -decreasing -stride 2 -index 1 $counts] 0]
  set net [[ord::get_db_block] findNet $best]
  dict set domain_nets $clock $pin $net
  return $net
}
set ::spare_domain_nets [dict create]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 957 "scan_en has no net."
}

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------
# Every cluster holds a whole change's gates, so that each logic cell finds
# them in the one cluster nearest it. A cluster takes one flop of each of its
# domains, SPARE_DIODES diodes, SPARE_MIX and then SPARE_ORDER once, starting
# SPARE_STEP places further on than the cluster before, so that neighbouring
# clusters differ in the gates at their edges. The cells are placed outwards
# from the centre in that order. Gate inputs and flop data pins share tie
# cells, eight inputs to a tie.
proc signal_inputs { master } {
  set inputs {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
      lappend inputs [$mterm getName]
    }
  }
  return $inputs
}

proc tied_inputs { master } {
  if {[$master findMTerm SCD] ne "NULL"} {
    return {D}
  }
  if {[$master getType] ne "CORE"} {
    return {}
  }
  return [signal_inputs $master]
}

set mix {}
foreach entry $::env(SPARE_MIX) {
  lassign [split $entry :] master_name count
  if {![string is integer -strict $count] || $count < 1} {
    utl::error FLW 958 "Cannot read $entry of SPARE_MIX."
  }
  spare_master $master_name
  lappend mix {*}[lrepeat $count $master_name]
}

set standard 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    incr standard
  }
}

set total 0
set area 0
set index 0
foreach cluster $clusters {
  lassign $cluster name cx cy domains
  set serial 0
  set tie_net NULL
  set tie_loads $tie_fanout
  set domain_index 0
  set contents [dict create]

  set order $::env(SPARE_ORDER)
  set start [expr {($index * $::env(SPARE_STEP)) % [llength $order]}]
  set order [concat [lrange $order $start end] [lrange $order 0 [expr {$start - 1}]]]
  set queue [concat [lrepeat [llength $domains] $::env(SPARE_FLOP)] \
    [lrepeat $::env(SPARE_DIODES) $::env(SPARE_DIODE)] $mix $order]
  foreach master_name $queue {
    set master [spare_master $master_name]
    set inst [odb::dbInst_create $block $master "spare_${name}_$serial"]
    incr serial
    dict incr contents $master_name
    place_spare $inst $cx $cy
    if {[$master findMTerm SCD] ne "NULL"} {
      set domain [lindex $domains [expr {$domain_index % [llength $domains]}]]
      incr domain_index
      [$inst findITerm CLK] connect [common_net $domain CLK]
      [$inst findITerm RESET_B] connect [common_net $domain RESET_B]
      [$inst findITerm SCE] connect $scan_enable
    }
    foreach pin [tied_inputs $master] {
      if {$tie_loads == $tie_fanout} {
        set tie [odb::dbInst_create $block [spare_master $spare_tie] "spare_${name}_$serial"]
        incr serial
        dict incr contents $spare_tie
        place_spare $tie $cx $cy
        set tie_net [odb::dbNet_create $block "spare_${name}_tie_$serial"]
        [$tie findITerm L_LO] connect $tie_net
        $tie setDoNotTouch 1
        set tie_loads 0
      }
      [$inst findITerm $pin] connect $tie_net
      incr tie_loads
    }
    # Flops stay free, since the tree builder stops on a dont_touch sink
    if {[$master findMTerm SCD] eq "NULL"} {
      $inst setDoNotTouch 1
    }
  }
  incr total $serial
  dict for {master_name count} $contents {
    set master [spare_master $master_name]
    set area [expr {$area + $count * [$master getWidth] * [$master getHeight]}]
  }
  puts [format "Spare cluster %-16s at %8.2f %8.2f: %3d cells, domains %s" \
    $name [um $cx] [um $cy] $serial [join $domains {, }]]
  puts "  [join [lmap {k v} $contents {format %s=%d $k $v}] {, }]"
  incr index
}

# ----------------------------------------------------------------------------
# Reach at this placement
# ----------------------------------------------------------------------------
# Measured from each logic cell to the nearest spare gate or flop as placed
set targets {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match spare_* [$inst getName]] && [$master getType] eq "CORE"} {
    lassign [$inst getLocation] x y
    lappend targets [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
  }
}
set far_d 0
set far_name {}
foreach cell $logic {
  lassign $cell x y inst_name
  set d 1e30
  foreach target $targets {
    set d [expr {min($d, hypot($x - [lindex $target 0], $y - [lindex $target 1]))}]
  }
  if {$d > $far_d} {
    set far_d $d
    set far_name $inst_name
  }
}
puts [format "Spares: %d cells in %d clusters, %.2f%% of %d standard cells, %.1f um2; farthest of %d logic cells %.1f um from a spare (%s)" \
  $total [llength $clusters] [expr {100.0 * $total / $standard}] $standard [expr {$area / double($dbu) / $dbu}] \
  [llength $logic] [um $far_d] $far_name]
