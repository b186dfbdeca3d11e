# Likelihood engine top: limits from the statement of work
kind = "block"
kit = "ihp-sg13g2"
cells = 10000                      # twice the top's own synthesized 4,870 cells; the check allows 1.5 times this

[limits]
ir_drop_pct = 1.0                  # half of the 2% shared with the partitions

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# Clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0                   # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "sc_clk"
modes = ["func"]
period_ns = 50.0                   # slow-control clock, 20 MHz
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "scan_clk"
modes = ["func"]
period_ns = 40.0                   # scan clock, if the functional SDC declares it
optional = true

[[timing.clock]]
name = "phy_clk"
modes = ["func"]
period_ns = 8.694                  # PHY word clock, 115 MHz + 100 ppm
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 8.695                  # core clock, 115 MHz
uncertainty_ns = [0.05, 0.3]

# Result link, north edge
[[timing.port]]
name = "res_ready"
modes = ["func"]
input_ns = [0.0, 3.9]

[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [0.0, 3.5]

# Register port, south edge
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 22.0]
output_ns = [0.0, 22.0]

# On-chip neighbours
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# Sustained throughput against the lane count
[[goal]]
figure = "lane_efficiency_pct"
value = "bench_evals_per_kcycle / bench_lanes / 10"
min = 95

# Area no larger than the outline at RTL freeze (5,121.12 x 805.14 um) and 1%
[[goal]]
figure = "die_area_um2"
max = 4164000

# Strip of about 5:1
[[goal]]
figure = "strip_aspect"
value = "die_width_um / die_height_um"
min = 4.5
max = 5.5

# Busy power at least 3% below release 1.6's 168.503 mW (125 MHz, typical, workload window)
[[goal]]
figure = "power_mw"
max = 163.4
