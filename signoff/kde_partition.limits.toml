# Hypothesis partition: limits from the statement of work
kind = "block"
kit = "ihp-sg13g2"
cells = 19000                      # twice the synthesized 9,375 cells; the check allows 1.5 times this

[limits]
ir_drop_pct = 1.0                  # half of the 2% shared with the top

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 8.695                  # 115 MHz
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0                   # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.3]

# Area no larger than the outline at RTL freeze (898.08 x 635.04 um, 52% starting utilization) and 1%
[[goal]]
figure = "die_area_um2"
max = 576000

# Busy power at most 0.5% above release 1.6's 28.706 mW, the spread of a rebuilt layout (125 MHz, typical, workload window)
[[goal]]
figure = "power_mw"
max = 28.85
