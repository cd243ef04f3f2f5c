{
  "top": "bsm_lane",
  "files": [
    "rtl/lib/bsm_clock_gate.sv",
    "rtl/lane/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "bsm_tb",
    "files": [
      "rtl/lib/bsm_sync.sv",
      "rtl/lib/bsm_sync_falling.sv",
      "rtl/lib/bsm_reset_sync.sv",
      "rtl/lib/bsm_test_mux.sv",
      "rtl/lib/bsm_clock_mux.sv",
      "rtl/lib/bsm_clock_divider.sv",
      "rtl/lib/bsm_sram_128x64.sv",
      "rtl/lib/bsm_sram_256x256.sv",
      "rtl/top/*.sv",
      "model/sram/*.sv",
      "model/bsm_ref_pkg.sv",
      "tb/bsm_tb_pkg.sv",
      "tb/bsm_search_engine.sv",
      "tb/bsm_axi_memory.sv",
      "tb/bsm_axil_master.sv",
      "tb/bsm_port_monitor.sv",
      "tb/bsm_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_lane0",
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload"
    ],
    "data": [
      "tests/cases/tiles.hex",
      "tests/cases/tiles_rows.hex"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/bsm_ref_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/bsm_lane/config.mk",
    "sdc": [
      "constraints/bsm_lane.func_hi.sdc"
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
