{
  "top": "bsm_top",
  "files": [
    "rtl/lib/*.sv",
    "rtl/lane/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pll_hi_clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "pll_lo_clk",
      "period_ns": 1.3333,
      "target_ns": 1.3333
    },
    {
      "port": "fab_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bsm_tb",
    "files": [
      "model/bsm_ref_pkg.sv",
      "tb/bsm_tb_pkg.sv",
      "tb/bsm_search_engine.sv",
      "tb/bsm_axi_memory.sv",
      "tb/bsm_axil_master.sv",
      "tb/bsm_port_monitor.sv",
      "tb/bsm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/tiles.hex",
      "tests/cases/tiles_rows.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=misses",
      "+test=epoch",
      "+test=malformed",
      "+test=backpressure",
      "+test=resets_alone",
      "+test=resets_min",
      "+test=clock_switch",
      "+test=scan",
      "+test=ctx_cut",
      "+test=fill_retry"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/bsm_ref_pkg.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_256x256",
    "bsm_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bsm_top/config.mk",
    "sdc": [
      "constraints/bsm_top.func_hi.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
