{
  "top": "kbr_top",
  "files": [
    "rtl/kbr_pkg.sv",
    "rtl/kbr_sync.sv",
    "rtl/kbr_clock_gate.sv",
    "rtl/kbr_clock_buffer.sv",
    "rtl/kbr_clock_mux.sv",
    "rtl/kbr_rf_64x64.sv",
    "rtl/kbr_sram_256x128.sv",
    "rtl/kbr_sram_64x256.sv",
    "rtl/kbr_clock_reset.sv",
    "rtl/kbr_csr.sv",
    "rtl/kbr_ingest.sv",
    "rtl/kbr_setup.sv",
    "rtl/kbr_sequencer.sv",
    "rtl/kbr_broadcast_edge.sv",
    "rtl/kbr_broadcast.sv",
    "rtl/kbr_lane.sv",
    "rtl/kbr_part.sv",
    "rtl/kbr_flush.sv",
    "rtl/kbr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.938,
      "target_ns": 0.938
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctrl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kbr_tb",
    "files": [
      "tb/kbr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=random +seed=1 +phase=1",
      "+test=hazard",
      "+test=fresh",
      "+test=workload",
      "+test=control",
      "+test=control +phase=1",
      "+test=reset_core",
      "+test=reset_ctrl",
      "+test=reset_both",
      "+test=backpressure +seed=2",
      "+test=sparse",
      "+test=malformed"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/kbr_model.py",
  "macros": [
    "kbr_part",
    "fakeregfile_64x64",
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/kbr_top.cfg.tcl",
    "sdc": [
      "sdc/kbr_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_updates_per_cycle",
    "claimed": 16.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
