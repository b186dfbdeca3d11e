# -----------------------------------------------------------------------------
# kde_engine.shift.sdc : engine constraints, scan shift mode
# -----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
# The tester drives every clock at 25 MHz, each from its own pin, with no
# phase relation promised between them.
create_clock -name core_clk -period 40.000 [get_ports core_clk]
create_clock -name sc_clk   -period 40.000 [get_ports sc_clk]
create_clock -name scan_clk -period 40.000 [get_ports scan_clk]

# The word clock still starts at the PHY's output pin and times its rx_enable
# input, but the clock mux gives the PHY domain scan_clk in test mode.
create_clock -name phy_clk  -period 40.000 [get_pins u_rx_phy/word_clk]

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
# Scan mode is held on by the tester in shift and capture. The clock mux then
# passes scan_clk, and the reset synchronizers are bypassed. scan_en is left
# free, so that shift and capture are both timed.
set_case_analysis 1 [get_ports scan_mode]

# The timer still carries the word clock through the clock mux under case
# analysis, so every PHY-domain register would see phy_clk beside scan_clk.
# The mux's word clock arc is disabled to leave them on scan_clk alone.
set_disable_timing -from A0 -to X [get_cells {u_phy_clock_mux.u_cell}]

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {core_clk sc_clk scan_clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {core_rst_n phy_rst_n sc_rst_n}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {res_ready cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {scan_en scan_mode scan_in[*]}]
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
# Scan ports: 40% of the period outside
# -----------------------------------------------------------------------------
# Chain 16 is the PHY domain on scan_clk, chain 17 the register port on
# sc_clk, and all others run on core_clk.
set core_in  {}
set core_out {}
foreach chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 18 19 20 21 22 23} {
  lappend core_in  "scan_in\[$chain\]"
  lappend core_out "scan_out\[$chain\]"
}

set outside [at_mean_arrival core_clk]

set_input_delay  {*}$outside -max 16.000 [get_ports $core_in]
set_input_delay  {*}$outside -min  0.000 [get_ports $core_in]
set_output_delay {*}$outside -max 16.000 [get_ports $core_out]
set_output_delay {*}$outside -min  0.000 [get_ports $core_out]
set_input_delay  {*}$outside -max 16.000 [get_ports scan_en]
set_input_delay  {*}$outside -min  0.000 [get_ports scan_en]

set outside [at_mean_arrival scan_clk]

set_input_delay  {*}$outside -max 16.000 [get_ports {scan_in[16]}]
set_input_delay  {*}$outside -min  0.000 [get_ports {scan_in[16]}]
set_output_delay {*}$outside -max 16.000 [get_ports {scan_out[16]}]
set_output_delay {*}$outside -min  0.000 [get_ports {scan_out[16]}]
set_input_delay  {*}$outside -max 16.000 -add_delay [get_ports scan_en]
set_input_delay  {*}$outside -min  0.000 -add_delay [get_ports scan_en]

set outside [at_mean_arrival sc_clk]

set_input_delay  {*}$outside -max 16.000 [get_ports {scan_in[17]}]
set_input_delay  {*}$outside -min  0.000 [get_ports {scan_in[17]}]
set_output_delay {*}$outside -max 16.000 [get_ports {scan_out[17]}]
set_output_delay {*}$outside -min  0.000 [get_ports {scan_out[17]}]
set_input_delay  {*}$outside -max 16.000 -add_delay [get_ports scan_en]
set_input_delay  {*}$outside -min  0.000 -add_delay [get_ports scan_en]

# -----------------------------------------------------------------------------
# PHY interface
# -----------------------------------------------------------------------------
# The received words and rx_enable are timed by the arcs of the PHY's own
# timing view. The serial lanes are analog, run straight to the PHY and carry
# no timing.

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------
# In scan mode each reset port drives the asynchronous clears of its domain
# directly, and phy_rst_n also the PHY's own reset pin. The path is bounded by
# one period instead of being cut, and its hold is not checked. OpenSTA's form
# of a bound without clock latency is set_max_delay -ignore_clock_latency.
set_max_delay 40.000 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 40.000 -ignore_clock_latency -from [get_ports phy_rst_n]
set_false_path -hold -from [get_ports phy_rst_n]
set_max_delay 40.000 -ignore_clock_latency -from [get_ports sc_rst_n]
set_false_path -hold -from [get_ports sc_rst_n]

# -----------------------------------------------------------------------------
# Crossings between scan_clk and core_clk
# -----------------------------------------------------------------------------
# In test mode the PHY domain runs on scan_clk, so the FIFO pointers, the
# synchronized resets and the running and rx_enable flags cross between
# scan_clk and core_clk through their synchronizers. Each crossing is bounded
# by one period of the receiving clock without clock latency (set_max_delay
# -ignore_clock_latency, OpenSTA's datapath-only form), and its hold is not
# checked.
set_max_delay 40.000 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks core_clk]
set_max_delay 40.000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks scan_clk]

# -----------------------------------------------------------------------------
# Crossings between sc_clk and core_clk
# -----------------------------------------------------------------------------
# The register port's request and acknowledge cross through synchronizers. The
# address, write data and response they qualify are held while they cross.
# They have no reset, so a reset of either side leaves them as they were.
# Each crossing is bounded by one period of the receiving clock without clock
# latency (set_max_delay -ignore_clock_latency, OpenSTA's datapath-only form),
# and its hold is not checked.
set_max_delay 40.000 -ignore_clock_latency -from [get_clocks sc_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks sc_clk] -to [get_clocks core_clk]
set_max_delay 40.000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks sc_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks sc_clk]

# -----------------------------------------------------------------------------
# Crossings between the PHY and scan_clk
# -----------------------------------------------------------------------------
# The PHY does not run during scan test, but its outputs still reach the
# capture registers on scan_clk and the rx_enable register on scan_clk still
# reaches its input. Both are bounded by one period without clock latency
# (set_max_delay -ignore_clock_latency, OpenSTA's datapath-only form), and
# their hold is not checked.
set_max_delay 40.000 -ignore_clock_latency -from [get_clocks phy_clk] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks phy_clk] -to [get_clocks scan_clk]
set_max_delay 40.000 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks phy_clk]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks phy_clk]
