{
  "top": "corr_slice",
  "files": [
    "rtl/corr_code_pkg.sv",
    "rtl/corr_sync.sv",
    "rtl/corr_reset_sync.sv",
    "rtl/corr_clock_gate.sv",
    "rtl/corr_latch_row.sv",
    "rtl/corr_sram_256x64.sv",
    "rtl/corr_sram_256x48.sv",
    "rtl/corr_carrier_replica.sv",
    "rtl/corr_code_replica.sv",
    "rtl/corr_wipeoff.sv",
    "rtl/corr_popcount.sv",
    "rtl/corr_lane.sv",
    "rtl/corr_slice_memory.sv",
    "rtl/corr_result_fifo.sv",
    "rtl/corr_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.45,
      "target_ns": 6.45
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "corr_top_tb",
    "files": [
      "rtl/corr_lockup.sv",
      "rtl/corr_sample_fifo.sv",
      "rtl/corr_transpose.sv",
      "rtl/corr_ring.sv",
      "rtl/corr_replay.sv",
      "rtl/corr_broadcast.sv",
      "rtl/corr_state_write.sv",
      "rtl/corr_result.sv",
      "rtl/corr_apb_bridge.sv",
      "rtl/corr_registers.sv",
      "rtl/corr_top.sv",
      "tb/corr_tb_pkg.sv",
      "tb/corr_top_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_slice0",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_fe",
      "+test=reset_apb",
      "+test=field_writes",
      "+test=run_count",
      "+test=backpressure",
      "+test=dump_burst",
      "+test=short_segments",
      "+test=overrun",
      "+test=hold_write",
      "+test=vectors"
    ],
    "data": [
      "tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/corr_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/corr_slice.func.sdc"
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
