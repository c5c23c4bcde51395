{
  "top": "dve",
  "files": [
    "rtl/dve_sync.sv",
    "rtl/dve_clock_gate.sv",
    "rtl/sram_128x64.sv",
    "rtl/eng_*.sv",
    "rtl/dve_engine.sv",
    "rtl/dve_reset_sync.sv",
    "rtl/dve_tap.sv",
    "rtl/dve_bist_control.sv",
    "rtl/dve_ring_node.sv",
    "rtl/dve_quad_queue.sv",
    "rtl/dve_drain_merge.sv",
    "rtl/dve.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.122,
      "target_ns": 1.122
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dve_tb",
    "files": [
      "tb/fakeregfile_128x64.sv",
      "tb/dve_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=round_robin",
      "+test=paired_beats",
      "+test=row_runs",
      "+test=slot_runs",
      "+test=distance",
      "+test=resets_alone",
      "+test=resets_together +verilator+rand+reset+2",
      "+test=reset_transfer",
      "+test=mbist",
      "+test=mbist +sram_fault=u_engine_w2.u_bank1.u_word3.u_macro:2a:5:1 +sram_fault2=u_engine_w0.u_bank1.u_word2.u_macro:2a:5:1 +sram_fault3=u_engine_w0.u_bank1.u_word2.u_macro:13:63:1 +sram_couple=u_engine_w0.u_bank0.u_word1.u_macro:50:1c:7",
      "+test=mbist_reset_capture +sram_fault=u_engine_w3.u_bank1.u_word3.u_macro:48:6:0 +sram_fault2=u_engine_w2.u_bank0.u_word2.u_macro:35:17:1 +sram_fault3=u_engine_e1.u_bank1.u_word0.u_macro:5c:41:0"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dve_model.py",
  "macros": [
    "dve_engine",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/dve_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_min_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
