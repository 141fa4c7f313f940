{
  "top": "fecht_dpd",
  "files": [
    "rtl/dpd_apb.sv",
    "rtl/dpd_apb_bridge.sv",
    "rtl/dpd_basis.sv",
    "rtl/dpd_basis_fir.sv",
    "rtl/dpd_basis_terms.sv",
    "rtl/dpd_capture.sv",
    "rtl/dpd_clock_gate.sv",
    "rtl/dpd_deskew.sv",
    "rtl/dpd_elastic_buffer.sv",
    "rtl/dpd_fdelay.sv",
    "rtl/dpd_frontend_booth.sv",
    "rtl/dpd_frontend_mult.sv",
    "rtl/dpd_lane_rx.sv",
    "rtl/dpd_mac_array.sv",
    "rtl/dpd_mac_lane.sv",
    "rtl/dpd_regs.sv",
    "rtl/dpd_reset_sync.sv",
    "rtl/dpd_sequencer.sv",
    "rtl/dpd_solve.sv",
    "rtl/dpd_solve_mul.sv",
    "rtl/dpd_sram_128x64.sv",
    "rtl/dpd_sram_256x128.sv",
    "rtl/dpd_sram_256x64.sv",
    "rtl/dpd_sync.sv",
    "rtl/fecht_dpd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.678168,
      "target_ns": 0.678168
    },
    {
      "port": "lane0_clk",
      "period_ns": 2.712674,
      "target_ns": 2.712674
    },
    {
      "port": "lane1_clk",
      "period_ns": 2.712674,
      "target_ns": 2.712674
    },
    {
      "port": "lane2_clk",
      "period_ns": 2.712674,
      "target_ns": 2.712674
    },
    {
      "port": "lane3_clk",
      "period_ns": 2.712674,
      "target_ns": 2.712674
    },
    {
      "port": "pclk",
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
      "port": "lane0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane3_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fecht_dpd_tb",
    "files": [
      "tb/fecht_dpd_tb_pkg.sv",
      "tb/lane_source.sv",
      "tb/fecht_dpd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=reset +verilator+rand+reset+2 +seed=3",
      "+test=lane_faults",
      "+test=apb",
      "+test=backpressure",
      "+test=lag",
      "+test=overflow",
      "+test=link_hold +crc_rounds",
      "+test=late_fault",
      "+test=apb_replay +master_holds",
      "+test=fill_check"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/engine.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/fecht_dpd.sdc"
    ]
  },
  "goal": {
    "figure": "bench_iteration_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
