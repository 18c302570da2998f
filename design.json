{
  "top": "skipjack_kle",
  "files": [
    "rtl/skj_sync.v",
    "rtl/skj_reset_sync.v",
    "rtl/skj_clock_gate.v",
    "rtl/skj_sram_64x256.v",
    "rtl/skj_sram_256x128.v",
    "rtl/skj_sram_256x32.v",
    "rtl/skj_reset_control.v",
    "rtl/skj_registers.v",
    "rtl/skj_ingress.v",
    "rtl/skj_packet_ring.v",
    "rtl/skj_resolver.v",
    "rtl/skj_line_staging.v",
    "rtl/skj_materializer.v",
    "rtl/skj_tracker.v",
    "rtl/skj_slot_store.v",
    "rtl/skj_dispatch_fifo.v",
    "rtl/skj_formatter.v",
    "rtl/skj_completion_fifo.v",
    "rtl/skipjack_kle.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_fab",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_se",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_fab_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_se_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "skipjack_kle_tb",
    "files": [
      "build/bench_src/model/skj_reference_model.sv",
      "tb/macros/icg_cell.v",
      "tb/macros/ao22_cell.v",
      "build/bench_src/tb/skipjack_kle_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload,workload_trip80",
      "+test=tag_fill",
      "+test=completion",
      "+test=chase,flagged,serial",
      "+test=nested,fail_parent",
      "+test=backpressure,serial_toggle",
      "+test=registers,errors,read_errors",
      "+test=reset_fab,held_slots,cut_fab,reset_exit",
      "+test=reset_se,cut_se,parents_se",
      "+test=release_reset_both,reset_both,gen_wrap,parents_fab,clear_wrap,release_reread",
      "+period_ns=0.996 +test=completion,reset_se,cut_se,parents_se,reset_both",
      "+period_ns=1.004 +test=reset_fab,cut_fab,parents_fab,fail_parent,reset_exit"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/bench_src/model/skj_reference_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/skipjack_kle_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
