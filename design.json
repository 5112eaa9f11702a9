{
  "top": "oilfish_sce",
  "files": [
    "rtl/sce_pkg.sv",
    "rtl/sce_clock_gate.sv",
    "rtl/sce_sync_bit.sv",
    "rtl/sce_reset_sync.sv",
    "rtl/sce_sram_256x64.sv",
    "rtl/sce_sram_64x256.sv",
    "rtl/sce_mac.sv",
    "rtl/sce_addsub.sv",
    "rtl/sce_regfile.sv",
    "rtl/sce_decode.sv",
    "rtl/sce_sequencer.sv",
    "rtl/sce_memunit.sv",
    "rtl/sce_store.sv",
    "rtl/sce_compute.sv",
    "rtl/sce_stream_in.sv",
    "rtl/sce_tiles.sv",
    "rtl/sce_stream_out.sv",
    "rtl/sce_host_fab.sv",
    "rtl/sce_host_core.sv",
    "rtl/oilfish_sce.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "fab_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "oilfish_sce_tb",
    "files": [
      "tb/oilfish_sce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=fold_small",
      "+test=gather +seed=7",
      "+test=collide +seed=5",
      "+test=errors +seed=6",
      "+test=backpressure +seed=8",
      "+test=reset_core +seed=1",
      "+test=reset_fab +seed=2",
      "+test=reset_both +seed=3",
      "+test=reset_crossing +seed=4",
      "+test=regfile +seed=9"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/engine.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fold_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
