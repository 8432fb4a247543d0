include = "signoff/txbf_beam.limits.toml"
design = "designs/txbf_beam.json"

# core_clk, half_clk and qtr_clk are created on the partition's pins, but
# the top divides half_clk and qtr_clk from core_clk, so all three rise
# together and every path among them is timed.
related_clocks = [["core_clk", "half_clk", "qtr_clk"]]

[[mode]]
name = "func"
sdc = ["constraints/txbf_beam.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txbf_beam.shift.sdc"]

[files]
synth = "build/txbf_beam/1_synth.v"
odb = "build/txbf_beam/9_eco.odb"
gds = "build/txbf_beam/eco.gds"

# Port budgets, derived in the constraints from the top's timing: half of each
# cycle at the boundary, and 4 ns on every port in shift mode.
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 1.7778]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 0.8889]

[[timing.port]]
name = ["rst_n", "div_phase*", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.4444]
output_ns = [0.0, 0.4444]

[[timing.port]]
name = ["rst_n", "div_phase*", "in_*", "out_*", "scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# The partition holds no SRAM and no hardened block, so it lists no macro.

[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0, scan_mode = 0 }
stage = "layout"
reason = "the flow swaps flops for scan flops and stitches the chains after global placement"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the partition holds no clock mux or test point; the port carries the top's mode to every level alike, as the interface manual lists it"
