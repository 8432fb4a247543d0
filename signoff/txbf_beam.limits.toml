# Plywood-TXBF beam partition: the specification's limits.
kind = "block"
kit = "asap7"
cells = 50000                      # twice the partition estimate of 25,000

[limits]
ir_drop_pct = 1.0                  # 3% per rail, shared out: top 2%, beam partition 1%

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# Clocks. Setup uncertainty is 3% of each period; hold uncertainty is 10 ps.
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.010, 0.02666]

[[timing.clock]]
name = ["half_clk"]
modes = ["func"]
period_ns = 1.7778
uncertainty_ns = [0.010, 0.05333]

[[timing.clock]]
name = ["qtr_clk"]
modes = ["func"]
period_ns = 3.5556
uncertainty_ns = [0.010, 0.10666]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.3]

# Die outline at RTL freeze: the partition's core at 58% utilization of its placed
# standard-cell area, 2:1, with an eight-row margin (specification, Floorplan).
[[goal]]
figure = "die_area_um2"
max = 8678.1
