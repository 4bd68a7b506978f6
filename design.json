{
  "top": "hydrus_rpf",
  "files": [
    "rtl/hydrus_sync.sv",
    "rtl/hydrus_icg.sv",
    "rtl/hydrus_clk_mux.sv",
    "rtl/hydrus_sram_256x64.sv",
    "rtl/hydrus_sram_256x32.sv",
    "rtl/hydrus_sram_128x64.sv",
    "rtl/hydrus_rf_32x46.sv",
    "rtl/hydrus_clk_ctrl.sv",
    "rtl/hydrus_regs.sv",
    "rtl/hydrus_walk.sv",
    "rtl/hydrus_xlat.sv",
    "rtl/hydrus_sched.sv",
    "rtl/hydrus_scoreboard.sv",
    "rtl/hydrus_rpath.sv",
    "rtl/hydrus_rob_banks.sv",
    "rtl/hydrus_readout.sv",
    "rtl/hydrus_egress_fifo.sv",
    "rtl/hydrus_rpf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.1111,
      "target_ns": 1.1111
    },
    {
      "port": "clk_pix",
      "period_ns": 2.857,
      "target_ns": 2.857
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_pix_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hydrus_rpf_tb",
    "files": [
      "tb/hydrus_rpf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=issue",
      "+test=formats",
      "+test=backpressure",
      "+test=errors",
      "+test=disable",
      "+test=resets",
      "+test=underrun",
      "+test=capture",
      "+test=qos",
      "+test=latency",
      "+test=powerup"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hydrus_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_128x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hydrus_rpf/setup.tcl",
    "sdc": [
      "constraints/hydrus_rpf_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_egress_pixels_per_clock",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
