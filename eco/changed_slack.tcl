# ----------------------------------------------------------------------------
# changed_slack.tcl : slack of the paths that the change touches
# ----------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SLACK_DB)
read_sdc $::env(SLACK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(SLACK_SPEF)

# Setup at slow and hold at fast into the counter, and through the
# enable's root, which also serves the dispatcher's credit count
set counter [get_cells $::env(ECO_COUNTER)*]
set ends [lsearch -all -inline -glob [lmap pin [get_pins -of_objects $counter] {get_full_name $pin}] */D]
set channel [open $::env(SLACK_OUT) w]
set labels [list counter [list -to [get_pins $ends]] \
                enable  [list -through [get_nets $::env(ECO_ENABLE_ROOT)]]]
set decoder [get_nets -quiet eco_results_full]
if {[llength $decoder]} {
  lappend labels decoder [list -through $decoder]
} else {
  puts $channel "decoder  none in this layout"
}
foreach {label options} $labels {
  foreach {corner delay check} {slow max setup fast min hold} {
    set paths [find_timing_paths {*}$options -path_delay $delay -corner $corner -group_path_count 1]
    if {[llength $paths] == 0} {
      close $channel
      utl::error FLW 991 "no $check path $label at $corner"
    }
    set path [lindex $paths 0]
    puts $channel [format "%-8s %-5s %-5s %7.3f  %s -> %s" $label $corner $check [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $channel
