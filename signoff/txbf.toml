include = "signoff/txbf.limits.toml"
design = "design.json"
patience = 3

# The partition's routed views and GDS. The placed top in continuous integration
# reads early views written from the placed partition (-D beam=build/txbf/beam).
[vars]
beam = "build/txbf_beam/views"
layout = "build/txbf_beam/eco.gds"
stage = "eco"

[[mode]]
name = "func"
sdc = ["constraints/txbf.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txbf.shift.sdc"]

# budgets the limits leave open
# The functional ports take the scan ports' budget in shift mode, and the scan outputs
# a small one on core_clk in functional mode.
[[timing.port]]
name = ["div_sync", "ing_*", "egr_*", "csr_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.1]

[files]
synth = "build/txbf/orfs/results/asap7/txbf/base/1_2_yosys.v"
odb = "build/txbf/$stage.odb"
gds = "build/txbf/$stage.gds"

[[macro]]
name = "txbf_beam"
lef = "$beam/txbf_beam.lef"
gds = "$layout"
lib = { slow = "$beam/txbf_beam_slow.lib", typical = "$beam/txbf_beam_typical.lib", fast = "$beam/txbf_beam_fast.lib" }
model = ["rtl/txbf_pkg.sv", "rtl/beam/*.sv"]

# Each SRAM draws 1.2 mW at the workload (specification, section Floorplan). The
# partitions draw their own run's power.
[power]
macro_mw.fakeram_256x64 = 1.2

[[macro]]
name = "fakeram_256x64"
model = ["rtl/model/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the top's six chains are stitched after global placement; the partitions' chains come with their macros"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous pins, each asserting a txbf_rst_sync and released through its second stage"

# reg_clk crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.enable", "u_regs.guard_lower", "u_regs.guard_upper", "u_tables.command_ack",
        "u_clkrst.aligned", "u_clkrst.core_reset_n", "u_clkrst.sync_error", "u_ingress.framing_error", "u_ingress.running",
        "u_tables.active", "u_tables.swap_pending"]
reason = "single-bit levels through txbf_sync: CTRL.enable and GUARD bit by bit to qtr_clk, the acknowledge, the core reset and the STATUS bits to reg_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request"]
gated_by = ["u_clkrst.u_reg_rst_sync.sync_rst_n"]
reason = "the command request to qtr_clk through txbf_sync, held at 0 by the register block's reset, which asserts at once, until the block has taken that reset at reg_clk edges"

[[crossing]]
scheme = "reset"
from = ["u_clkrst.u_reg_rst_sync.sync_rst_n"]
to = ["u_tables.u_request_sync.first_stage"]
modes = ["func"]
reason = "the register block's synchronised reset, ANDed into the command request ahead of the request's txbf_sync, so that the request is 0 until the block has taken its reset"

[[crossing]]
scheme = "qualified"
from = ["u_regs.command_table_read", "u_regs.command_table_write", "u_regs.command_block_read", "u_regs.command_swap",
        "u_regs.command_clear", "u_regs.command_entry", "u_regs.command_high", "u_regs.command_data"]
to = ["u_tables.exec_*"]
reason = "the command, its entry and data are held while the request is high, and the qtr side takes them once the synchronised request rises"

[[crossing]]
scheme = "qualified"
from = ["u_tables.command_rdata"]
to = ["u_regs.rdata"]
reason = "the read data is stable while the acknowledge is high, and the register block takes it once the synchronised acknowledge rises"
