# ----------------------------------------------------------------------------
# check_spares.tcl : spare-cell clusters of a routed level
# ----------------------------------------------------------------------------
# Run by the spare-check target of scripts/checks.mk, which sets the SPARE_*
# variables below.

set failures 0

proc fail { message } {
  global failures
  puts "FAIL  $message"
  incr failures
}

proc check { condition message } {
  if {[uplevel 1 [list expr $condition]]} {
    puts "ok    $message"
  } else {
    fail $message
  }
}

proc stop { message } {
  puts "FAIL  $message"
  puts "FAIL  [expr {[info exists ::env(SPARE_LEVEL)] ? $::env(SPARE_LEVEL) : {level}}]: spare check cannot continue"
  exit 1
}

proc detail { message } {
  puts "      $message"
}

proc um { value } {
  return [expr {double($value) / $::dbu}]
}

proc first { items { count 5 } } {
  set text [join [lrange $items 0 [expr {$count - 1}]] {, }]
  if {[llength $items] > $count} {
    append text ", ..."
  }
  return $text
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
foreach name {SPARE_LEVEL SPARE_DB SPARE_CONFIG SPARE_SDC SPARE_TIE_LOADS
              SPARE_NEAR_GATES SPARE_NEAR_MIX SPARE_NEAR_DRIVE2} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set level $::env(SPARE_LEVEL)
foreach file [list $::env(SPARE_DB) $::env(SPARE_CONFIG) $::env(SPARE_SDC)] {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}

# Spare settings of the level, continuation lines joined, after those of
# the configuration it includes from beside it
proc read_settings { path } {
  set channel [open $path]
  set text [string map [list "\\\n" " "] [read $channel]]
  close $channel
  foreach line [split $text \n] {
    if {[regexp {^\s*include\s+\$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)(\S+)\s*$} $line -> included]} {
      read_settings [file join [file dirname $path] $included]
    } elseif {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[?:]?=\s*(.*?)\s*$} $line -> key value]} {
      dict set ::settings $key [regsub -all {\s+} $value " "]
    }
  }
}
set settings [dict create]
read_settings $::env(SPARE_CONFIG)
foreach key {SPARE_CLUSTERS SPARE_FLOP SPARE_DIODE SPARE_DIODES SPARE_MIX SPARE_ORDER SPARE_REACH} {
  if {![dict exists $settings $key] || [dict get $settings $key] eq ""} {
    stop "$::env(SPARE_CONFIG) sets no $key"
  }
}
set spare_flop   [dict get $settings SPARE_FLOP]
set spare_diode  [dict get $settings SPARE_DIODE]
set spare_order  [dict get $settings SPARE_ORDER]
set spare_mix    [dict create]
foreach entry [dict get $settings SPARE_MIX] {
  lassign [split $entry :] master count
  if {![string is integer -strict $count] || $count < 1} {
    stop "cannot read $entry of SPARE_MIX"
  }
  dict incr spare_mix $master $count
}
set spare_reach  [dict get $settings SPARE_REACH]
set spare_diodes [dict get $settings SPARE_DIODES]
set tie_loads    $::env(SPARE_TIE_LOADS)

set cluster_domains [dict create]
foreach entry [dict get $settings SPARE_CLUSTERS] {
  lassign [split $entry :] name patterns domains
  if {$name eq "" || $domains eq ""} {
    stop "cannot read the cluster $entry of SPARE_CLUSTERS"
  }
  dict set cluster_domains $name [split $domains ,]
}

# Clock sources of the level's constraints: a port, or a macro pin
set clock_sources [dict create]
set channel [open $::env(SPARE_SDC)]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*create_clock\s.*-name\s+(\S+)\s.*\[get_(?:ports|pins)\s+\{?([^\]\}]+?)\}?\s*\]} $line -> clock source]} {
    dict set clock_sources $clock [string trim $source]
  }
}
close $channel
foreach domains [dict values $cluster_domains] {
  foreach domain $domains {
    if {![dict exists $clock_sources $domain]} {
      stop "$::env(SPARE_SDC) creates no clock $domain"
    }
  }
}

if {[catch {read_db $::env(SPARE_DB)} message]} {
  stop "cannot read $::env(SPARE_DB): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "no design in $::env(SPARE_DB)"
}
set dbu [$block getDbUnitsPerMicron]
puts "Spare cells of $level, $::env(SPARE_DB)"

# ----------------------------------------------------------------------------
# Cell kinds
# ----------------------------------------------------------------------------
proc signal_pins { master direction } {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq $direction && [$mterm getSigType] ni {POWER GROUND}} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

# Buffers, inverters and delay cells: one signal input, one output, no state
proc is_repeater { master } {
  if {[$master isBlock] || [$master isSequential]} {
    return 0
  }
  return [expr {[llength [signal_pins $master INPUT]] == 1 && [llength [signal_pins $master OUTPUT]] == 1}]
}

proc is_flop { master } {
  return [expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm Q] ne "NULL"}]
}

proc is_tie { master } {
  return [expr {[$master getType] eq "CORE" && [llength [signal_pins $master INPUT]] == 0
                && [llength [signal_pins $master OUTPUT]] > 0}]
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc pin_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Spares by cluster, named spare_<cluster>_<serial>
set spares {}
set cluster_of [dict create]
set kind_of [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  if {![regexp {^spare_(.+_[0-9]+)_[0-9]+$} $name -> cluster]} {
    fail "$name is not named spare_<cluster>_<n>"
    continue
  }
  set master [$inst getMaster]
  if {[$master getName] eq $spare_flop} {
    set kind flop
  } elseif {[$master getName] eq $spare_diode} {
    set kind diode
  } elseif {[is_tie $master]} {
    set kind tie
  } elseif {[$master getName] in $spare_order || [dict exists $spare_mix [$master getName]]} {
    set kind gate
  } else {
    fail "$name is a [$master getName], which SPARE_ORDER does not list"
    continue
  }
  lappend spares $inst
  dict set cluster_of $name $cluster
  dict set kind_of $name $kind
}
if {[llength $spares] == 0} {
  stop "no spare cell (spare_*) in $::env(SPARE_DB)"
}

# ----------------------------------------------------------------------------
# A net's drivers ({port BTERM} or {pin ITERM}) and its load count
proc net_drivers { net } {
  set drivers {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      lappend drivers [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      lappend drivers [list pin $iterm]
    }
  }
  return $drivers
}

proc net_loads { net } {
  set loads 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {OUTPUT INOUT}} {
      incr loads
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      incr loads
    }
  }
  return $loads
}

proc spares_of { kinds } {
  set found {}
  foreach inst $::spares {
    if {[dict get $::kind_of [$inst getName]] in $kinds} {
      lappend found $inst
    }
  }
  return $found
}

# A gate is used once its output drives a net with loads. Its cell still
# counts in the cluster.
set used [dict create]
foreach inst [spares_of {gate}] {
  foreach pin [signal_pins [$inst getMaster] OUTPUT] {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[net_loads $net] > 0} {
      dict set used [$inst getName] $net
    }
  }
}

# ----------------------------------------------------------------------------
# Net tracing
# ----------------------------------------------------------------------------
# The driver of a net, through repeaters: {port NAME}, {pin INST/PIN ITERM},
# {none NET} or {several NET}, with the inversions and the repeaters passed
proc trace_back { net } {
  set inverted 0
  set passed {}
  for {set depth 0} {$depth < 100} {incr depth} {
    set drivers {}
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] in {INPUT INOUT}} {
        lappend drivers [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        lappend drivers [list pin $iterm]
      }
    }
    if {[llength $drivers] != 1} {
      set kind [expr {[llength $drivers] ? "several" : "none"}]
      return [list $kind [$net getName] $inverted $passed NULL]
    }
    lassign [lindex $drivers 0] kind driver
    if {$kind eq "port"} {
      return [list port $driver $inverted $passed NULL]
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {![is_repeater $master]} {
      return [list pin [pin_name $driver] $inverted $passed $driver]
    }
    set input [$inst findITerm [lindex [signal_pins $master INPUT] 0]]
    if {[$input getNet] eq "NULL"} {
      return [list none [pin_name $input] $inverted $passed NULL]
    }
    if {[string match *inv* [$master getName]]} {
      set inverted [expr {!$inverted}]
    }
    lappend passed $inst
    set net [$input getNet]
  }
  return [list several [$net getName] $inverted $passed NULL]
}

# Clock roots of a net: back through repeaters, clock gates (CLK) and the
# clock mux (A0 and A1) to ports and macro pins. The repeaters passed are
# the clock tree's cells.
set clock_cells [dict create]
set clock_memo [dict create]
proc clock_roots { net } {
  set key [$net getName]
  if {[dict exists $::clock_memo $key]} {
    return [dict get $::clock_memo $key]
  }
  dict set ::clock_memo $key {}
  lassign [trace_back $net] kind root inverted passed driver
  foreach inst $passed {
    dict set ::clock_cells [$inst getName] 1
  }
  set roots {}
  if {$kind eq "pin"} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    set through {}
    if {[$master isBlock]} {
      set through {}
    } elseif {[$master findMTerm A0] ne "NULL" && [$master findMTerm A1] ne "NULL"} {
      set through {A0 A1}
    } elseif {[$master findMTerm CLK] ne "NULL" && [[$driver getMTerm] getName] ni {Q Q_N}} {
      set through {CLK}
    }
    foreach pin $through {
      set next [[$inst findITerm $pin] getNet]
      if {$next eq "NULL"} {
        lappend roots "none [$inst getName]/$pin"
      } else {
        lappend roots {*}[clock_roots $next]
      }
    }
    if {[llength $through] == 0} {
      lappend roots $root
    }
  } elseif {$kind eq "port"} {
    lappend roots $root
  } else {
    lappend roots "$kind $root"
  }
  set roots [lsort -unique $roots]
  dict set ::clock_memo $key $roots
  return $roots
}

# The clocks of the constraints whose source is among the roots
proc domains_of { roots } {
  set found {}
  dict for {clock source} $::clock_sources {
    if {$source in $roots} {
      lappend found $clock
    }
  }
  return $found
}

# Loads of a net, through repeaters: {pin INST/PIN ITERM} and {port NAME}
proc trace_forward { net } {
  set loads {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend loads [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[is_repeater $master]} {
        set output [$inst findITerm [lindex [signal_pins $master OUTPUT] 0]]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } else {
        lappend loads [list pin [pin_name $iterm] $iterm]
      }
    }
  }
  return $loads
}

# Scan-chain sinks of a flop's Q: the next scan flop, or the scan output
proc chain_next { inst } {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set next {}
  foreach load [trace_forward $net] {
    lassign $load kind name iterm
    if {$kind eq "port" && [string match {scan_out\[*\]} $name]} {
      lappend next $load
    } elseif {$kind eq "pin" && [[$iterm getMTerm] getName] eq "SCD"} {
      lappend next $load
    }
  }
  return $next
}

# The scan output at the end of a flop's chain
proc chain_of { inst } {
  for {set step 0} {$step < 10000} {incr step} {
    set next [chain_next $inst]
    if {[llength $next] != 1} {
      return ""
    }
    lassign [lindex $next 0] kind name iterm
    if {$kind eq "port"} {
      regexp {\[([0-9]+)\]} $name -> index
      return $index
    }
    set inst [$iterm getInst]
  }
  return ""
}

# ----------------------------------------------------------------------------
# Clock domains of every flop
# ----------------------------------------------------------------------------
set flop_domain [dict create]
set domain_flops [dict create]
set domain_roots [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_flop $master]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set roots [expr {$net eq "NULL" ? {} : [clock_roots $net]}]
  set domains [domains_of $roots]
  dict set flop_domain [$inst getName] [list $domains $roots]
  if {[llength $domains] == 1} {
    dict incr domain_flops [lindex $domains 0]
    dict lappend domain_roots [lindex $domains 0] {*}$roots
  }
}

# ----------------------------------------------------------------------------
# Counts
# ----------------------------------------------------------------------------
puts "Counts"
set standard 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    incr standard
  }
}
set by_master [dict create]
set clusters [dict create]
set cluster_kinds [dict create]
set cluster_masters [dict create]
foreach inst $spares {
  set name [$inst getName]
  dict incr by_master [[$inst getMaster] getName]
  dict incr cluster_masters "[dict get $cluster_of $name] [[$inst getMaster] getName]"
  dict incr clusters [dict get $cluster_of $name]
  dict incr cluster_kinds "[dict get $cluster_of $name] [dict get $kind_of $name]"
  if {[dict exists $used $name]} {
    dict incr cluster_kinds "[dict get $cluster_of $name] used"
  }
}

# Cluster names run in the order of the configuration
proc cluster_base { cluster } {
  return [regsub {_[0-9]+$} $cluster {}]
}
set ordered {}
foreach base [dict keys $cluster_domains] {
  set members {}
  foreach cluster [dict keys $clusters] {
    if {[cluster_base $cluster] eq $base} {
      lappend members $cluster
    }
  }
  lappend ordered {*}[lsort -dictionary $members]
  check {[llength $members] > 0} "clusters of $base: [expr {[llength $members] ? [first $members 12] : {none}}]"
}
foreach cluster [dict keys $clusters] {
  if {![dict exists $cluster_domains [cluster_base $cluster]]} {
    fail "cluster $cluster is not one of SPARE_CLUSTERS"
  }
}

# Every cluster holds one flop of each domain, the diodes, SPARE_MIX and one
# of each SPARE_ORDER master, and a tie for every eight of their inputs. A
# used gate still counts in its cluster.
proc contents_of { cluster } {
  set wanted [dict create $::spare_flop [llength [dict get $::cluster_domains [cluster_base $cluster]]] \
    $::spare_diode $::spare_diodes]
  dict for {master count} $::spare_mix {
    dict incr wanted $master $count
  }
  foreach master $::spare_order {
    dict incr wanted $master
  }
  set inputs 0
  dict for {master count} $wanted {
    set object [[ord::get_db] findMaster $master]
    if {$object eq "NULL"} {
      stop "no master $master in the libraries"
    }
    if {[is_flop $object]} {
      incr inputs $count
    } elseif {$master ne $::spare_diode} {
      incr inputs [expr {$count * [llength [signal_pins $object INPUT]]}]
    }
  }
  return [list $wanted [expr {($inputs + $::tie_loads - 1) / $::tie_loads}]]
}

set expected 0
foreach cluster $ordered {
  lassign [contents_of $cluster] wanted wanted_ties
  incr expected [expr {[tcl::mathop::+ {*}[dict values $wanted]] + $wanted_ties}]
  set counts {}
  foreach kind {flop diode tie gate used} {
    set key "$cluster $kind"
    lappend counts [expr {[dict exists $cluster_kinds $key] ? [dict get $cluster_kinds $key] : 0}]
  }
  lassign $counts flops diodes ties gates used_gates
  set total [dict get $clusters $cluster]
  set problems {}
  if {$diodes < $spare_diodes} {
    lappend problems "fewer than $spare_diodes diodes"
  }
  if {$flops < [llength [dict get $cluster_domains [cluster_base $cluster]]]} {
    lappend problems "fewer flops than domains"
  }
  set short {}
  dict for {master count} $wanted {
    set key "$cluster $master"
    set have [expr {[dict exists $cluster_masters $key] ? [dict get $cluster_masters $key] : 0}]
    if {$have < $count} {
      lappend short "[expr {$count - $have}] [regsub {^sg13g2_} $master {}]"
    }
  }
  if {[llength $short] > 0} {
    lappend problems "short of [first $short 4]"
  }
  if {$ties < $wanted_ties} {
    lappend problems "fewer than $wanted_ties ties"
  }
  check {[llength $problems] == 0} [format "%-18s %3d cells: flops %d, diodes %d, ties %d, gates %2d, used %d%s" \
    $cluster $total $flops $diodes $ties $gates $used_gates [expr {[llength $problems] ? ", [join $problems {, }]" : ""}]]
}

foreach master [lsort [dict keys $by_master]] {
  detail [format "%-20s %4d" $master [dict get $by_master $master]]
}
set area 0.0
foreach inst $spares {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
check {[llength $spares] == $expected} [format \
  "%d spares in %d clusters, as their contents give %d: %.2f%% of %d standard cells (class CORE), %.0f um2" \
  [llength $spares] [dict size $clusters] $expected [expr {100.0 * [llength $spares] / $standard}] $standard $area]

# ----------------------------------------------------------------------------
# Ties and open outputs
# ----------------------------------------------------------------------------
puts "Ties and outputs"
set tied 0
set untied {}
set tie_nets [dict create]
foreach inst [spares_of {flop gate}] {
  if {[dict exists $used [$inst getName]]} {
    continue
  }
  set master [$inst getMaster]
  set pins [expr {[dict get $kind_of [$inst getName]] eq "flop" ? {D} : [signal_pins $master INPUT]}]
  foreach pin $pins {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      lappend untied "[$inst getName]/$pin untied"
      continue
    }
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        lappend drivers [$iterm getInst]
      }
    }
    set driver [lindex $drivers 0]
    if {[llength $drivers] != 1 || [llength [$net getBTerms]] > 0
        || ![dict exists $kind_of [$driver getName]] || [dict get $kind_of [$driver getName]] ne "tie"} {
      lappend untied "[$inst getName]/$pin on [$net getName], not driven by a spare tie alone"
      continue
    }
    incr tied
    dict set tie_nets [$net getName] $net
  }
}
check {$tied > 0 && [llength $untied] == 0} \
  "$tied inputs of free spare gates and flop D pins tied by spare ties[expr {[llength $untied] ? ", [llength $untied] not: [first $untied]" : ""}]"

# Used gates: each input on a functional net or on its own cluster's tie
set functional 0
set kept 0
set misused {}
dict for {name output} $used {
  set inst [$block findInst $name]
  set cluster [dict get $cluster_of $name]
  set driven 0
  foreach pin [signal_pins [$inst getMaster] INPUT] {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      lappend misused "$name/$pin open"
      continue
    }
    set drivers [net_drivers $net]
    lassign [lindex $drivers 0] kind driver
    if {$kind eq "pin"} {
      set driver [$driver getInst]
    }
    if {[llength $drivers] != 1} {
      lappend misused "$name/$pin on [$net getName], driven by [llength $drivers] pins"
    } elseif {$kind eq "port" || ![is_tie [$driver getMaster]]} {
      incr functional
      incr driven
    } elseif {[dict exists $kind_of [$driver getName]] && [dict get $kind_of [$driver getName]] eq "tie"
              && [dict get $cluster_of [$driver getName]] eq $cluster} {
      incr kept
      dict set tie_nets [$net getName] $net
    } else {
      lappend misused "$name/$pin on [$net getName], tied by [$driver getName], not its cluster's spare tie"
    }
  }
  # A gate on ties alone drives a constant, which no change asks of a spare
  if {$driven == 0} {
    lappend misused "$name drives [$output getName] from ties alone"
  }
  set output_drivers [llength [net_drivers $output]]
  if {$output_drivers != 1} {
    lappend misused "[$output getName] of $name has $output_drivers drivers"
  }
}
if {[dict size $used] > 0} {
  check {[llength $misused] == 0} [format "%d used spare gates: %d inputs on functional nets, %d on their cluster's tie%s" \
    [dict size $used] $functional $kept [expr {[llength $misused] ? ", [llength $misused] wrong: [first $misused]" : ""}]]
} else {
  detail "no spare gate drives a net with loads"
}

set most 0
set foreign {}
dict for {name net} $tie_nets {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    incr loads
    if {![dict exists $kind_of [[$iterm getInst] getName]]} {
      lappend foreign "[pin_name $iterm] on $name"
    }
  }
  set most [expr {max($most, $loads)}]
}
check {[llength $foreign] == 0} \
  "spare tie nets load spare pins only[expr {[llength $foreign] ? ": [first $foreign]" : ""}]"
check {$most <= $tie_loads} "a spare tie drives at most $most inputs (limit $tie_loads)"

set open 0
set connected {}
foreach inst [spares_of {gate}] {
  if {[dict exists $used [$inst getName]]} {
    continue
  }
  foreach pin [signal_pins [$inst getMaster] OUTPUT] {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      incr open
    } else {
      lappend connected "[$inst getName]/$pin on [$net getName]"
    }
  }
}
check {$open > 0 && [llength $connected] == 0} \
  "$open outputs of free spare gates open[expr {[llength $connected] ? ", [llength $connected] connected: [first $connected]" : ""}]"

set free 0
set diode_nets {}
foreach inst [spares_of {diode}] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm getNet] eq "NULL"} {
      incr free
    } else {
      lappend diode_nets "[pin_name $iterm] on [[$iterm getNet] getName]"
    }
  }
}
check {$free > 0 && [llength $diode_nets] == 0} \
  "$free spare diode pins unconnected[expr {[llength $diode_nets] ? ", [llength $diode_nets] connected: [first $diode_nets]" : ""}]"

set touchable {}
foreach inst [spares_of {gate tie}] {
  if {![$inst isDoNotTouch]} {
    lappend touchable [$inst getName]
  }
}
check {[llength $touchable] == 0} \
  "spare gates and ties are dont_touch[expr {[llength $touchable] ? ", [llength $touchable] not: [first $touchable]" : ""}]"

# ----------------------------------------------------------------------------
# Flops: clock, reset, scan
# ----------------------------------------------------------------------------
puts "Flops"

# A domain's reset is the driver that most of its other flops' RESET_B
# pins reach through repeaters. Flops whose RESET_B is tied have no reset
# and are left out.
set reset_roots [dict create]
set reset_tied [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $flop_domain $name] || [dict exists $kind_of $name]} {
    continue
  }
  set domains [lindex [dict get $flop_domain $name] 0]
  set iterm [$inst findITerm RESET_B]
  if {[llength $domains] != 1 || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  lassign [trace_back [$iterm getNet]] kind root inverted passed driver
  if {$kind eq "pin" && [is_tie [[$driver getInst] getMaster]]} {
    dict incr reset_tied [lindex $domains 0]
    continue
  }
  dict incr reset_roots [list [lindex $domains 0] $kind $root $inverted]
}
set domain_reset [dict create]
foreach {key count} [lsort -integer -decreasing -stride 2 -index 1 $reset_roots] {
  lassign $key domain kind root inverted
  if {![dict exists $domain_reset $domain]} {
    dict set domain_reset $domain [list $kind $root $inverted]
    detail [format "%-8s %5d flops, clock from %s, reset from %s%s (%d of them, %d with RESET_B tied)" \
      $domain [dict get $domain_flops $domain] [join [lsort -unique [dict get $domain_roots $domain]] " and "] $root \
      [expr {$inverted ? ", inverted" : ""}] $count \
      [expr {[dict exists $reset_tied $domain] ? [dict get $reset_tied $domain] : 0}]]
  }
}

set flops [spares_of {flop}]
set flop_rows [dict create]
set cluster_flop_domains [dict create]
foreach inst $flops {
  set name [$inst getName]
  set cluster [dict get $cluster_of $name]
  lassign [dict get $flop_domain $name] domains roots
  set clock_net [[$inst findITerm CLK] getNet]
  set problems {}

  # Clock
  if {[llength $domains] != 1} {
    lappend problems "clock reaches [expr {[llength $roots] ? [join $roots {, }] : {nothing}}]"
    set domain -
  } else {
    set domain [lindex $domains 0]
    if {$domain ni [dict get $cluster_domains [cluster_base $cluster]]} {
      lappend problems "domain $domain is not one of $cluster's"
    }
    dict lappend cluster_flop_domains $cluster $domain
  }

  # Reset
  set iterm [$inst findITerm RESET_B]
  if {[$iterm getNet] eq "NULL"} {
    lappend problems "RESET_B open"
  } elseif {$domain ne "-"} {
    lassign [trace_back [$iterm getNet]] kind root inverted
    if {![dict exists $domain_reset $domain] || [list $kind $root $inverted] ne [dict get $domain_reset $domain]} {
      lappend problems "RESET_B from $root, not the domain's reset"
    }
  }

  # Scan enable
  set net [[$inst findITerm SCE] getNet]
  if {$net eq "NULL"} {
    lappend problems "SCE open"
  } else {
    lassign [trace_back $net] kind root inverted
    if {$kind ne "port" || $root ne "scan_en" || $inverted} {
      lappend problems "SCE from $root, not scan_en"
    }
  }

  # Chain in and out
  set net [[$inst findITerm SCD] getNet]
  if {$net eq "NULL"} {
    lappend problems "SCD open"
  } else {
    lassign [trace_back $net] kind root inverted passed driver
    set from_flop [expr {$kind eq "pin" && [is_flop [[$driver getInst] getMaster]]
                         && [[$driver getMTerm] getName] eq "Q"}]
    if {$inverted || !($from_flop || ($kind eq "port" && [string match {scan_in\[*\]} $root]))} {
      lappend problems "SCD from $root, not a flop's Q or scan_in"
    }
  }
  set next [chain_next $inst]
  set chain [chain_of $inst]
  if {[llength $next] != 1 || $chain eq ""} {
    lappend problems "Q reaches [expr {[llength $next] ? [join [lmap load $next {lindex $load 1}] {, }] : {no scan input}}]"
    set chain -
  }

  check {[llength $problems] == 0} [format "%-26s %-8s chain %-3s clock net %s%s" $name $domain $chain \
    [expr {$clock_net eq "NULL" ? "-" : [$clock_net getName]}] \
    [expr {[llength $problems] ? ", [join $problems {, }]" : ""}]]
  dict set flop_rows $name [list $domain $chain]
}
check {[llength $flops] > 0} "[llength $flops] spare flops checked"

set missing {}
foreach cluster $ordered {
  set have [expr {[dict exists $cluster_flop_domains $cluster] ? [dict get $cluster_flop_domains $cluster] : {}}]
  foreach domain [dict get $cluster_domains [cluster_base $cluster]] {
    if {$domain ni $have} {
      lappend missing "$cluster on $domain"
    }
  }
}
check {[llength $missing] == 0} \
  "every cluster has a spare flop in each of its domains[expr {[llength $missing] ? ", not: [first $missing]" : ""}]"

# ----------------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------------
# Logic is every standard cell that is no tie, spare, clock-tree cell or
# repeater inserted by repair. A cell in a soft blockage (the channels)
# is reported apart and not judged. Distances run centre to centre to the
# nearest spare gate or flop. The reach to the free gates alone is only
# reported, as the measure for the clusters of the next base change.
puts "Reach"
set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage isSoft]} {
    set kind soft
  } elseif {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    set kind partial
  } else {
    set kind hard
  }
  lappend blockages [list $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc in_soft { x y } {
  foreach item $::blockages {
    lassign $item kind x0 y0 x1 y1
    if {$kind eq "soft" && $x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

set targets {}
set free_targets {}
foreach inst [spares_of {flop gate}] {
  lappend targets [list {*}[centre $inst] [$inst getName]]
  if {[dict get $kind_of [$inst getName]] eq "gate" && ![dict exists $used [$inst getName]]} {
    lappend free_targets [lindex $targets end]
  }
}

proc nearest { x y targets } {
  set best {}
  set best_d 1e30
  foreach target $targets {
    lassign $target tx ty name
    set d [expr {hypot($x - $tx, $y - $ty)}]
    if {$d < $best_d} {
      set best_d $d
      set best $target
    }
  }
  return [list $best_d {*}$best]
}

set reach [dict create logic {0 {} {} 0} channel {0 {} {} 0}]
set counted [dict create logic 0 channel 0]
set beyond {}
set free_reach {0 {}}
set free_beyond 0
set logic_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [is_tie $master] || [dict exists $kind_of $name]
      || [dict exists $clock_cells $name] || ([$inst getSourceType] eq "TIMING" && [is_repeater $master])} {
    continue
  }
  lassign [centre $inst] x y
  set group [expr {[in_soft $x $y] ? "channel" : "logic"}]
  dict incr counted $group
  if {$group eq "logic"} {
    lappend logic_cells [list $x $y $name]
  }
  lassign [nearest $x $y $targets] d tx ty target
  if {$group eq "logic" && [um $d] > $spare_reach} {
    lappend beyond [list [um $d] $name $target]
  }
  if {$group eq "logic" && [llength $free_targets] > 0} {
    lassign [nearest $x $y $free_targets] free_d free_x free_y free_target
    if {[um $free_d] > $spare_reach} {
      incr free_beyond
    }
    if {$free_d > [lindex $free_reach 0]} {
      set free_reach [list $free_d $name $free_target]
    }
  }
  if {$d > [lindex [dict get $reach $group] 0]} {
    dict set reach $group [list $d $name $target [expr {abs($x - $tx) + abs($y - $ty)}]]
  }
}
lassign [dict get $reach logic] d name target manhattan
check {[dict get $counted logic] > 0 && [llength $beyond] == 0} [format \
  "%d logic cells, %d farther than %g um from a spare gate or flop: farthest %s, %.1f um from %s (%.1f um along x and y)" \
  [dict get $counted logic] [llength $beyond] $spare_reach $name [um $d] $target [um $manhattan]]
foreach item [lrange [lsort -real -decreasing -index 0 $beyond] 1 4] {
  detail [format "also %s, %.1f um from %s" [lindex $item 1] [lindex $item 0] [lindex $item 2]]
}
if {[llength $free_targets] > 0} {
  lassign $free_reach d name target
  detail [format "to the %d free spare gates alone, reported and not judged: %d logic cells farther than %g um, farthest %s, %.1f um from %s" \
    [llength $free_targets] $free_beyond $spare_reach $name [um $d] $target]
} else {
  detail "no free spare gate left, so no reach to the free gates (reported and not judged)"
}
lassign [dict get $reach channel] d name target manhattan
if {[dict get $counted channel] > 0} {
  detail [format "%d cells in soft blockages, not judged: farthest %s, %.1f um from %s" \
    [dict get $counted channel] $name [um $d] $target]
}
detail "[dict size $clock_cells] clock-tree cells and the repeaters inserted by repair are not counted"

# ----------------------------------------------------------------------------
# Free gates near the logic
# ----------------------------------------------------------------------------
# A metal-only change must find all its gates within the reach of the logic
# it mends. Each logic cell of the reach rule counts the free spare gates
# within the reach, centre to centre, and the forms among them that a
# change of the size of release 1.3's decode needs. A gate serves as a
# two-input NAND or NOR with its other inputs left on their tie, as that
# change used them, and takes one form at a time.
puts "Free gates near the logic"
set form_of {nand2 nand o21ai nand a21oi either a22oi either nor2 nor nor3 nor mux2 mux}
set form_names {nand NAND2 nor NOR2 mux MUX2}
set pools {nand_1 nand_2 nor_1 nor_2 either_1 either_2 mux other}

set near_gates $::env(SPARE_NEAR_GATES)
set near_mix $::env(SPARE_NEAR_MIX)
set near_strong $::env(SPARE_NEAR_DRIVE2)
if {![string is integer -strict $near_gates] || [catch {dict keys $near_mix}] || [catch {dict keys $near_strong}]
    || [lsort [dict keys $near_mix]] ne {mux nand nor} || [lsort [dict keys $near_strong]] ne {nand nor}} {
  stop "cannot read SPARE_NEAR_GATES, SPARE_NEAR_MIX ($near_mix) or SPARE_NEAR_DRIVE2 ($near_strong)"
}
dict for {form count} $near_strong {
  if {$count > [dict get $near_mix $form]} {
    stop "SPARE_NEAR_DRIVE2 asks more $form gates than SPARE_NEAR_MIX"
  }
}

proc pool_of { master } {
  if {![regexp {^sg13g2_([a-z0-9]+)_([0-9]+)$} $master -> function drive]
      || ![dict exists $::form_of $function]} {
    return other
  }
  set form [dict get $::form_of $function]
  if {$form eq "mux"} {
    return mux
  }
  return "${form}_[expr {$drive >= 2 ? 2 : 1}]"
}

# Free gates in a grid of reach-sized squares
set cell_size [expr {$spare_reach * $dbu}]
set grid [dict create]
foreach target $free_targets {
  lassign $target x y name
  set pool [pool_of [[[$block findInst $name] getMaster] getName]]
  dict lappend grid "[expr {int(floor($x / $cell_size))}] [expr {int(floor($y / $cell_size))}]" [list $x $y $pool]
}

# The roles of the change left unfilled by the gates of each pool. The
# drive-2 roles go first, and each role takes the gates that serve one form
# before those that serve both, so no other order fills more.
proc unfilled { counts } {
  foreach pool $::pools value $counts {
    set have($pool) $value
  }
  set missing {}
  foreach form {nor nand} {
    set need [dict get $::near_strong $form]
    foreach pool [list ${form}_2 either_2] {
      set take [expr {min($need, $have($pool))}]
      incr have($pool) -$take
      incr need -$take
    }
    if {$need > 0} {
      lappend missing "$need [dict get $::form_names $form] of drive 2"
    }
  }
  foreach form {nand nor} {
    set need [expr {[dict get $::near_mix $form] - [dict get $::near_strong $form]}]
    foreach pool [list ${form}_1 ${form}_2 either_1 either_2] {
      set take [expr {min($need, $have($pool))}]
      incr have($pool) -$take
      incr need -$take
    }
    if {$need > 0} {
      lappend missing "$need [dict get $::form_names $form]"
    }
  }
  if {$have(mux) < [dict get $::near_mix mux]} {
    lappend missing "[expr {[dict get $::near_mix mux] - $have(mux)}] MUX2"
  }
  return $missing
}

proc describe { counts } {
  foreach pool $::pools value $counts {
    set have($pool) $value
  }
  return [format "NAND2 %d, NOR2 %d, either %d, MUX2 %d, drive 2 %d, other %d" \
    [expr {$have(nand_1) + $have(nand_2)}] [expr {$have(nor_1) + $have(nor_2)}] \
    [expr {$have(either_1) + $have(either_2)}] $have(mux) \
    [expr {$have(nand_2) + $have(nor_2) + $have(either_2)}] $have(other)]
}

set limit [expr {$spare_reach * $dbu}]
set memo [dict create]
set fewest {}
set totals {}
set short_count 0
set short_mix 0
set worst_mix {}
foreach cell $logic_cells {
  lassign $cell x y name
  set i [expr {int(floor($x / $cell_size))}]
  set j [expr {int(floor($y / $cell_size))}]
  foreach pool $pools {
    set near($pool) 0
  }
  foreach di {-1 0 1} {
    foreach dj {-1 0 1} {
      set key "[expr {$i + $di}] [expr {$j + $dj}]"
      if {![dict exists $grid $key]} {
        continue
      }
      foreach gate [dict get $grid $key] {
        lassign $gate gx gy pool
        if {hypot($x - $gx, $y - $gy) <= $limit} {
          incr near($pool)
        }
      }
    }
  }
  set counts [lmap pool $pools {set near($pool)}]
  set total [tcl::mathop::+ {*}$counts]
  lappend totals $total
  if {$total < $near_gates} {
    incr short_count
  }
  if {$fewest eq {} || $total < [lindex $fewest 0]} {
    set fewest [list $total $name $counts]
  }
  if {![dict exists $memo $counts]} {
    dict set memo $counts [unfilled $counts]
  }
  set missing [dict get $memo $counts]
  if {[llength $missing] > 0} {
    incr short_mix
    if {$worst_mix eq {} || [llength $missing] > [llength [lindex $worst_mix 2]]} {
      set worst_mix [list $name $counts $missing]
    }
  }
}

set cells [llength $logic_cells]
lassign $fewest total name counts
check {$cells > 0 && $short_count == 0} [format \
  "%d logic cells, %d with fewer than %d free spare gates within %g um: fewest %d at %s (%s)" \
  $cells $short_count $near_gates $spare_reach $total $name [describe $counts]]
set mix_text [format "%d NAND2 (%d of drive 2), %d NOR2 (%d of drive 2) and %d MUX2" \
  [dict get $near_mix nand] [dict get $near_strong nand] [dict get $near_mix nor] \
  [dict get $near_strong nor] [dict get $near_mix mux]]
if {$short_mix == 0} {
  check {$cells > 0} "every logic cell has $mix_text among them"
} else {
  lassign $worst_mix name counts missing
  fail [format "%d logic cells lack %s among them: %s has %s, short of %s" \
    $short_mix $mix_text $name [describe $counts] [join $missing {, }]]
}
if {$cells > 0} {
  set sorted [lsort -integer $totals]
  detail [format "free spare gates within %g um of a logic cell: fewest %d, median %d, most %d, of %d free gates" \
    $spare_reach [lindex $sorted 0] [lindex $sorted [expr {$cells / 2}]] [lindex $sorted end] [llength $free_targets]]
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The hard blockage is the PHY's keep-out ring, the partial ones the mouths
# in front of the banks' pin edges, the soft ones the channels and halos.
puts "Placement"
set kinds [dict create hard 0 partial 0 soft 0]
foreach item $blockages {
  dict incr kinds [lindex $item 0]
}
check {[llength $blockages] > 0} \
  "[llength $blockages] blockages read: [join [lmap {kind count} $kinds {string cat "$count $kind"}] {, }]"

set unplaced {}
set inside [dict create hard {} partial {} soft {}]
foreach inst $spares {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced [$inst getName]
    continue
  }
  set box [$inst getBBox]
  foreach item $blockages {
    lassign $item kind x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      dict lappend inside $kind [$inst getName]
    }
  }
}
check {[llength $unplaced] == 0} "every spare is placed[expr {[llength $unplaced] ? ", not: [first $unplaced]" : ""}]"
foreach {kind what} {hard "the keep-out (hard blockages)" partial "the bank mouths (partial blockages)"
                     soft "the channels and halos (soft blockages)"} {
  set found [lsort -unique [dict get $inside $kind]]
  check {[llength $found] == 0} \
    "no spare in $what[expr {[llength $found] ? ", [llength $found] found: [first $found]" : ""}]"
}

# ----------------------------------------------------------------------------
# List for the tables
# ----------------------------------------------------------------------------
if {[info exists ::env(SPARE_LIST)] && $::env(SPARE_LIST) ne ""} {
  set channel [open $::env(SPARE_LIST) w]
  puts $channel [join {instance cluster master kind x_um y_um domain chain used} \t]
  set rows {}
  foreach inst $spares {
    regexp {_([0-9]+)$} [$inst getName] -> serial
    lappend rows [list [lsearch $ordered [dict get $cluster_of [$inst getName]]] $serial $inst]
  }
  foreach row [lsort -integer -index 1 [lsort -integer -index 0 $rows]] {
    set inst [lindex $row 2]
    set name [$inst getName]
    lassign [centre $inst] x y
    lassign [expr {[dict exists $flop_rows $name] ? [dict get $flop_rows $name] : {- -}}] domain chain
    set output [expr {[dict exists $used $name] ? [[dict get $used $name] getName] : "-"}]
    puts $channel [join [list $name [dict get $cluster_of $name] [[$inst getMaster] getName] \
      [dict get $kind_of $name] [format %.2f [um $x]] [format %.2f [um $y]] $domain $chain $output] \t]
  }
  close $channel
}

# ----------------------------------------------------------------------------
# Used and free gates
# ----------------------------------------------------------------------------
set names {}
foreach cluster $ordered {
  foreach name [lsort -dictionary [dict keys $used]] {
    if {[dict get $cluster_of $name] eq $cluster} {
      lappend names "$name ([[[$block findInst $name] getMaster] getName])"
    }
  }
}
puts "Used  [dict size $used] spare gates[expr {[dict size $used] ? ": [join $names {, }]" : ""}]"
set free_masters [dict create]
foreach inst [spares_of {gate}] {
  if {![dict exists $used [$inst getName]]} {
    dict incr free_masters [[$inst getMaster] getName]
  }
}
set names {}
foreach master [lsort [dict keys $free_masters]] {
  lappend names "[dict get $free_masters $master] $master"
}
puts "Free  [llength $free_targets] of [llength [spares_of {gate}]] spare gates left[expr {[llength $names] ? ": [join $names {, }]" : ""}]"

if {$failures > 0} {
  puts "FAIL  $level: spare cells, $failures failed"
  exit 1
}
puts "PASS  $level: spare cells"
exit 0
