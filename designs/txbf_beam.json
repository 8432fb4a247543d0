{
  "top": "txbf_beam",
  "files": [
    "rtl/txbf_pkg.sv",
    "rtl/beam/txbf_beam_collect.sv",
    "rtl/beam/txbf_beam_input.sv",
    "rtl/beam/txbf_beam_lane.sv",
    "rtl/beam/txbf_beam_multiply.sv",
    "rtl/beam/txbf_beam_phase.sv",
    "rtl/beam/txbf_beam_reorder.sv",
    "rtl/beam/txbf_beam_sine.sv",
    "rtl/beam/txbf_beam_step.sv",
    "rtl/beam/txbf_beam_stream.sv",
    "rtl/beam/txbf_beam.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "half_clk",
      "period_ns": 1.7778,
      "target_ns": 1.7778
    },
    {
      "port": "qtr_clk",
      "period_ns": 3.5556,
      "target_ns": 3.5556
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "txbf_tb",
    "files": [
      "rtl/lib/txbf_sync.sv",
      "rtl/lib/txbf_rst_sync.sv",
      "rtl/lib/txbf_clkmux.sv",
      "rtl/lib/txbf_sram_256x64.sv",
      "rtl/top/txbf_clkrst.sv",
      "rtl/top/txbf_combine.sv",
      "rtl/top/txbf_egress.sv",
      "rtl/top/txbf_ingress.sv",
      "rtl/top/txbf_regs.sv",
      "rtl/top/txbf_scatter.sv",
      "rtl/top/txbf_slope_tables.sv",
      "rtl/top/txbf.sv",
      "rtl/model/fakeram_256x64.v",
      "tb/txbf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 4,
    "timescale": "1ns/1ps",
    "instance": "dut.u_beam0",
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=framing",
      "+test=swap",
      "+test=phasor",
      "+test=divsync",
      "+test=regs",
      "+test=gaps",
      "+test=arming"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/txbf_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/txbf_beam/config.mk",
    "sdc": [
      "constraints/txbf_beam.func.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/plan.rst",
      "doc/interface.rst"
    ]
  }
}
