{
  "top": "kbr_part",
  "files": [
    "rtl/kbr_pkg.sv",
    "rtl/kbr_sync.sv",
    "rtl/kbr_clock_gate.sv",
    "rtl/kbr_rf_64x64.sv",
    "rtl/kbr_lane.sv",
    "rtl/kbr_part.sv"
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
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "kbr_tb",
    "files": [
      "rtl/kbr_clock_buffer.sv",
      "rtl/kbr_clock_mux.sv",
      "rtl/kbr_sram_256x128.sv",
      "rtl/kbr_sram_64x256.sv",
      "rtl/kbr_clock_reset.sv",
      "rtl/kbr_csr.sv",
      "rtl/kbr_ingest.sv",
      "rtl/kbr_setup.sv",
      "rtl/kbr_sequencer.sv",
      "rtl/kbr_broadcast_edge.sv",
      "rtl/kbr_broadcast.sv",
      "rtl/kbr_flush.sv",
      "rtl/kbr_top.sv",
      "tb/kbr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_part3",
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
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/kbr_part.cfg.tcl",
    "sdc": [
      "sdc/kbr_part.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
