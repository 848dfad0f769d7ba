{
  "top": "mrr_slice",
  "files": [
    "build/eco/src/rtl/mrr_pkg.sv",
    "build/eco/src/rtl/mrr_compare_cell.sv",
    "build/eco/src/rtl/mrr_compare_tree.sv",
    "build/eco/src/rtl/mrr_thermo_index.sv",
    "build/eco/src/rtl/mrr_clock_gate.sv",
    "build/eco/src/rtl/mrr_reset_sync.sv",
    "build/eco/src/rtl/mrr_sram_rec.sv",
    "build/eco/src/rtl/mrr_sram_node.sv",
    "build/eco/src/rtl/mrr_admit_queue.sv",
    "build/eco/src/rtl/mrr_upper_search.sv",
    "build/eco/src/rtl/mrr_node_search.sv",
    "build/eco/src/rtl/mrr_record_check.sv",
    "build/eco/src/rtl/mrr_update_port.sv",
    "build/eco/src/rtl/mrr_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "mrr_tb",
    "files": [
      "build/eco/src/rtl/mrr_sync_bit.sv",
      "build/eco/src/rtl/mrr_reg_port.sv",
      "build/eco/src/rtl/mrr_reg_decode.sv",
      "build/eco/src/rtl/mrr_stage_buffer.sv",
      "build/eco/src/rtl/mrr_update_engine.sv",
      "build/eco/src/rtl/mrr_master_table.sv",
      "build/eco/src/rtl/mrr_log_queue.sv",
      "build/eco/src/rtl/mrr_denial_log.sv",
      "build/eco/src/rtl/mrr_top.sv",
      "build/eco/src/model/mrr_model.sv",
      "build/eco/src/tb/mrr_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=updates",
      "+test=rejects",
      "+test=credits",
      "+test=regport",
      "+test=log",
      "+test=resets",
      "+test=admit",
      "+test=quiesce",
      "+test=quiesce_resets",
      "+test=quiesce_lookups"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/model/mrr_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mrr_slice/setup.tcl",
    "sdc": [
      "constraints/mrr_slice.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Parallel search for maximum weight (OpenCores)"
    ]
  }
}
