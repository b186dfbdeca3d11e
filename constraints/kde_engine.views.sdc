# -----------------------------------------------------------------------------
# kde_engine.views.sdc : engine constraints for its timing views
# -----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
# The core clock's period, given once: 125 MHz at the slow corner. Every
# bound below that follows the core clock is derived from it; a bound set by
# another clock keeps that clock's period, with the reason beside it.
set core_period 8.000
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name sc_clk   -period 50.000 [get_ports sc_clk]

# The PHY generates the word clock itself, at 115 MHz + 100 ppm whatever the
# core's period. It starts at the macro's output pin and reaches the capture
# and FIFO write registers through the scan clock mux.
set phy_period 8.694
create_clock -name phy_clk  -period $phy_period [get_pins u_rx_phy/word_clk]

# The shorter of the core and PHY periods bounds their crossings
set short_period [expr {min($core_period, $phy_period)}]

set_clock_uncertainty -setup 0.30 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# -----------------------------------------------------------------------------
# Test mode
# -----------------------------------------------------------------------------
# Test mode is off in functional operation. The clock mux then passes the word
# clock, scan_clk stays behind it, and the reset synchronizers are in use.
set_case_analysis 0 [get_ports scan_mode]

# -----------------------------------------------------------------------------
# Loads
# -----------------------------------------------------------------------------
# Inputs get no driving cell here, because the view writer would count its
# delay into every arc of the view.
set_load 0.020 [all_outputs]

# -----------------------------------------------------------------------------
# Result link on core_clk
# -----------------------------------------------------------------------------
set outside [at_mean_arrival core_clk]

set_input_delay  {*}$outside -max 3.900 [get_ports res_ready]
set_input_delay  {*}$outside -min 0.000 [get_ports res_ready]
set_output_delay {*}$outside -max 3.500 [get_ports {res_data[*] res_valid}]
set_output_delay {*}$outside -min 0.000 [get_ports {res_data[*] res_valid}]

# -----------------------------------------------------------------------------
# Register port on sc_clk
# -----------------------------------------------------------------------------
set outside [at_mean_arrival sc_clk]

set_input_delay  {*}$outside -max 22.000 [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay  {*}$outside -min  0.000 [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$outside -max 22.000 [get_ports {cfg_ack cfg_rdata[*] cfg_err}]
set_output_delay {*}$outside -min  0.000 [get_ports {cfg_ack cfg_rdata[*] cfg_err}]

# -----------------------------------------------------------------------------
# PHY interface
# -----------------------------------------------------------------------------
# The received words and rx_enable are timed by the arcs of the PHY's own
# timing view. The serial lanes are analog, run straight to the PHY and carry
# no timing.

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------
# Each reset port is asynchronous. It reaches the synchronizer of its own
# domain, which releases it, and phy_rst_n also the PHY's own reset pin. The
# path is bounded by one period of that domain instead of being cut, and its
# hold is not checked. OpenSTA's form of a bound without clock latency is
# set_max_delay -ignore_clock_latency. phy_rst_n and sc_rst_n keep the periods
# of their own clocks, the PHY word clock (115 MHz + 100 ppm) and the
# slow-control clock (20 MHz), which do not change with the core's.
set_max_delay  $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay  $phy_period -ignore_clock_latency -from [get_ports phy_rst_n]
set_false_path -hold -from [get_ports phy_rst_n]
set_max_delay 50.000 -ignore_clock_latency -from [get_ports sc_rst_n]
set_false_path -hold -from [get_ports sc_rst_n]

# -----------------------------------------------------------------------------
# Crossings between phy_clk and core_clk
# -----------------------------------------------------------------------------
# Gray pointers and the dropped-word count of the hit FIFO, the synchronized
# resets and the running and rx_enable flags cross through synchronizers. A
# Gray pointer steps once in every cycle of its source clock, so a crossing is
# bounded by the shorter of the two periods in both directions
# and without clock latency (set_max_delay -ignore_clock_latency, OpenSTA's
# datapath-only form); bounded by the PHY's longer period, two bits of the
# commit pointer (u_hit_fifo, core_clk into phy_clk) could arrive a whole step
# apart. Hold is not checked.
set_max_delay  $short_period -ignore_clock_latency -from [get_clocks phy_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks phy_clk] -to [get_clocks core_clk]
set_max_delay  $short_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks phy_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks phy_clk]

# -----------------------------------------------------------------------------
# Crossings between sc_clk and core_clk
# -----------------------------------------------------------------------------
# The register port's request and acknowledge cross through synchronizers. The
# address, write data and response they qualify are held while they cross.
# They have no reset, so a reset of either side leaves them as they were.
# Each crossing is bounded by one period of the receiving clock without clock
# latency (set_max_delay -ignore_clock_latency, OpenSTA's datapath-only form),
# and its hold is not checked. Into sc_clk the bound is the slow-control
# clock's own period, since a handshake flag, unlike a Gray pointer, holds
# until it is answered.
set_max_delay  $core_period -ignore_clock_latency -from [get_clocks sc_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks sc_clk] -to [get_clocks core_clk]
set_max_delay 50.000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks sc_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks sc_clk]

# -----------------------------------------------------------------------------
# Scan ports
# -----------------------------------------------------------------------------
# Scan enable and the chain ends carry no data in functional operation and are
# timed in the shift mode. Here they are bounded like asynchronous ports by the
# shorter of the core and PHY periods, so that the enable tree is still built and kept
# short, and their hold is not checked.
set_max_delay  $short_period -ignore_clock_latency -from [get_ports {scan_en scan_in[*]}]
set_false_path -hold -from [get_ports {scan_en scan_in[*]}]
set_max_delay  $short_period -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]
