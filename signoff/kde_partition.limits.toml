# Hypothesis partition: limits from the statement of work
kind = "block"
kit = "ihp-sg13g2"
cells = 30000                      # ceiling: twice the estimate of 15,000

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
