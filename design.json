{
  "top": "txbf",
  "files": [
    "rtl/txbf_pkg.sv",
    "rtl/lib/txbf_sync.sv",
    "rtl/lib/txbf_rst_sync.sv",
    "rtl/lib/txbf_clkmux.sv",
    "rtl/lib/txbf_sram_256x64.sv",
    "rtl/beam/txbf_beam_collect.sv",
    "rtl/beam/txbf_beam_input.sv",
    "rtl/beam/txbf_beam_lane.sv",
    "rtl/beam/txbf_beam_multiply.sv",
    "rtl/beam/txbf_beam_phase.sv",
    "rtl/beam/txbf_beam_reorder.sv",
    "rtl/beam/txbf_beam_sine.sv",
    "rtl/beam/txbf_beam_step.sv",
    "rtl/beam/txbf_beam_stream.sv",
    "rtl/beam/txbf_beam.sv",
    "rtl/top/txbf_clkrst.sv",
    "rtl/top/txbf_combine.sv",
    "rtl/top/txbf_egress.sv",
    "rtl/top/txbf_ingress.sv",
    "rtl/top/txbf_regs.sv",
    "rtl/top/txbf_scatter.sv",
    "rtl/top/txbf_slope_tables.sv",
    "rtl/top/txbf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "txbf_tb",
    "files": [
      "tb/txbf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 4,
    "timescale": "1ns/1ps",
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
      "+test=arming",
      "+test=scan",
      "+test=phasor +reg_stop_beats=150"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/txbf_model.py",
  "macros": [
    {
      "name": "fakeram_256x64",
      "model": "rtl/model/fakeram_256x64.v"
    },
    {
      "name": "txbf_beam",
      "model": null
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/txbf/config.mk",
    "sdc": [
      "constraints/txbf.func.sdc"
    ]
  },
  "goal": {
    "figure": "lane_cycles_per_subcarrier",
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
