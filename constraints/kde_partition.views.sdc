# -----------------------------------------------------------------------------
# kde_partition.views.sdc : partition constraints for its timing views
# -----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------
# The core clock's period, given once: 125 MHz at the slow corner. Every
# bound below that follows the core clock is derived from it.
set core_period 8.000
create_clock -name core_clk -period $core_period [get_ports clk]

set_clock_uncertainty -setup 0.30 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# -----------------------------------------------------------------------------
# Static inputs
# -----------------------------------------------------------------------------
# Test mode is off in functional operation.
set_case_analysis 0 [get_ports scan_mode]

# part_id is tied at the top and never switches. It loads only the part_id
# register, so the value held here leaves every other path as it is.
set_case_analysis 0 [get_ports {part_id[*]}]

# -----------------------------------------------------------------------------
# Loads
# -----------------------------------------------------------------------------
# Inputs get no driving cell here, because the view writer would count its
# delay into every arc of the view.
set_load 0.020 [all_outputs]

# -----------------------------------------------------------------------------
# Ports on core_clk: 70% of the period outside the partition
# -----------------------------------------------------------------------------
set outside [at_mean_arrival core_clk]

# Broadcast, reset and scan inputs
set_input_delay  {*}$outside -max [expr {0.7 * $core_period}] [get_ports {rst_n bc_* scan_en scan_in[*]}]
set_input_delay  {*}$outside -min 0.000 [get_ports {rst_n bc_* scan_en scan_in[*]}]

# Results and scan outputs
set_output_delay {*}$outside -max [expr {0.7 * $core_period}] [get_ports {out_* scan_out[*]}]
set_output_delay {*}$outside -min 0.000 [get_ports {out_* scan_out[*]}]
