# ----------------------------------------------------------------------------
# path_classes.tcl : worst flat setup slack by path class
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] flat_design.tcl]

if {![info exists ::env(CLASS_RESULTS)] || $::env(CLASS_RESULTS) eq ""} {
  stop "CLASS_RESULTS is not set"
}
set results [open $::env(CLASS_RESULTS) w]
set partition [lindex $partitions 0]

# Worst setup slack of the paths that end at one of the pins, from an
# optional start; a class that finds no pin or no path stops the session.
proc class_slack { name to {from ""} } {
  global results mode corner
  set ends [get_pins -quiet $to]
  if {[llength $ends] == 0} {
    stop "class '$name': no pin matches $to"
  }
  set options [list -to $ends -path_delay max -sort_by_slack -group_path_count 1]
  if {$from ne ""} {
    set starts [get_ports -quiet $from]
    if {[llength $starts] == 0} {
      stop "class '$name': no port matches $from"
    }
    lappend options -from $starts
  }
  set paths [find_timing_paths {*}$options]
  if {[llength $paths] == 0} {
    stop "class '$name': no timed path"
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $results [join [list $mode $corner $name [format %.4f $slack] $start $end] \t]
  puts [format "%-6s %-5s %-44s %8.4f  %s -> %s" $mode $corner $name $slack $start $end]
}

# ----------------------------------------------------------------------------
# Pixel maps and the hit FIFO's read port
# ----------------------------------------------------------------------------
class_slack "pixel-map enable"          {u_dispatch.u_pixel_map_*.u_macro/A_MEN u_dispatch.u_pixel_map_*.u_macro/A_REN}
class_slack "pixel-map address"         {u_dispatch.u_pixel_map_*.u_macro/A_ADDR*}
class_slack "pixel-map write enable"    {u_dispatch.u_pixel_map_*.u_macro/A_WEN}
class_slack "hit FIFO read port"        {u_hit_fifo.u_ram.u_macro/B_*}

# ----------------------------------------------------------------------------
# Banks and the broadcast
# ----------------------------------------------------------------------------
class_slack "bank read into bank_data_q"  [list $partition/bank_data_q*/D]
class_slack "bank address and enable"    [list $partition/u_bank_*.u_macro/A_ADDR* $partition/u_bank_*.u_macro/A_MEN]
class_slack "broadcast into the last partition" [list [lindex $partitions end]/op_valid_q*/D [lindex $partitions end]/time_q*/D [lindex $partitions end]/offset_q*/D]
class_slack "commit pointer, core into phy_clk" {u_hit_fifo.g_commit_sync*stage_q[0]*/D}

# ----------------------------------------------------------------------------
# Clock-gate enables
# ----------------------------------------------------------------------------
class_slack "top clock-gate enables"    {u_dispatch.*gate*/GATE u_ranker.*gate*/GATE u_result_queue.*gate*/GATE u_regport_core.*gate*/GATE}
class_slack "res_ready into a gate"     {u_result_queue.u_output_gate.u_cell/GATE} res_ready
class_slack "partition sums into a gate" {u_ranker.u_sum_gate.u_cell/GATE}
class_slack "partition capture gate"    [list $partition/u_capture_gate.u_cell/GATE]
class_slack "partition datapath gate"   [list $partition/u_clock_gate.u_cell/GATE]
class_slack "partition test enables"    [list $partition/u_capture_gate.u_cell/SCE $partition/u_clock_gate.u_cell/SCE]

close $results
puts "SCRIPT FINISHED"
