# Plywood-TXBF top level: the specification's limits.
kind = "block"
kit = "asap7"
cells = 26000                      # twice the top's own estimate of 13,000

[limits]
ir_drop_pct = 2.0                  # 3% per rail, shared out: top 2%, beam partition 1%

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram_256x64 = 1.2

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
name = ["reg_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.3]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.3]

# Port budgets, counted from the mean clock arrival at the port registers.
[[timing.port]]
name = ["ing_*"]                   # layer mapper two blocks away: 50% of qtr_clk
modes = ["func"]
input_ns = [0.0, 1.78]
output_ns = [0.0, 1.78]

[[timing.port]]
name = ["egr_*"]                   # IFFT adjacent: 45% of qtr_clk
modes = ["func"]
output_ns = [0.0, 1.6]

[[timing.port]]
name = ["div_sync"]
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["csr_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Throughput and latency of the workload run. The bench prints the lane count, so
# both goals hold for either value that the specification accepts: one subcarrier
# per beam every 16/L core cycles, and a latency of at most 144 qtr_clk cycles at
# four lanes and 190 at three (144 + 46 * (4 - L)).
[[goal]]
figure = "lane_cycles_per_subcarrier"
value = "bench_subcarrier_cycles * bench_lanes"
max = 16.0

[[goal]]
figure = "latency_lane_budget"
value = "bench_latency_qtr_cycles + 46 * bench_lanes"
max = 328

# Die outline at RTL freeze: four partition outlines, 12 um channels, the spine and
# the keep-out strip (specification, Floorplan).
[[goal]]
figure = "die_area_um2"
max = 70340.1
