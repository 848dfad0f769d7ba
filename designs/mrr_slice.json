{
  "top": "mrr_slice",
  "files": [
    "rtl/mrr_pkg.sv",
    "rtl/mrr_compare_cell.sv",
    "rtl/mrr_compare_tree.sv",
    "rtl/mrr_thermo_index.sv",
    "rtl/mrr_clock_gate.sv",
    "rtl/mrr_reset_sync.sv",
    "rtl/mrr_sram_rec.sv",
    "rtl/mrr_sram_node.sv",
    "rtl/mrr_admit_queue.sv",
    "rtl/mrr_upper_search.sv",
    "rtl/mrr_node_search.sv",
    "rtl/mrr_record_check.sv",
    "rtl/mrr_update_port.sv",
    "rtl/mrr_slice.sv"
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
      "rtl/mrr_sync_bit.sv",
      "rtl/mrr_reg_port.sv",
      "rtl/mrr_reg_decode.sv",
      "rtl/mrr_stage_buffer.sv",
      "rtl/mrr_update_engine.sv",
      "rtl/mrr_master_table.sv",
      "rtl/mrr_log_queue.sv",
      "rtl/mrr_denial_log.sv",
      "rtl/mrr_top.sv",
      "model/mrr_model.sv",
      "tb/mrr_tb.sv"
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
      "+test=admit"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mrr_model.sv",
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
