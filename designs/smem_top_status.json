{
  "top": "smem_top",
  "files": [
    "build/status/src/rtl/smem_pkg.sv",
    "build/status/src/rtl/smem_admission.sv",
    "build/status/src/rtl/smem_ahb_slave.sv",
    "build/status/src/rtl/smem_bank_byte_select.sv",
    "build/status/src/rtl/smem_bank_group.sv",
    "build/status/src/rtl/smem_bank_map.sv",
    "build/status/src/rtl/smem_bank_slice.sv",
    "build/status/src/rtl/smem_blocker_matrix.sv",
    "build/status/src/rtl/smem_clock_gate.sv",
    "build/status/src/rtl/smem_collector.sv",
    "build/status/src/rtl/smem_config_core.sv",
    "build/status/src/rtl/smem_config_fabric.sv",
    "build/status/src/rtl/smem_counter_crossing.sv",
    "build/status/src/rtl/smem_fragment_buffer.sv",
    "build/status/src/rtl/smem_fragment_extract.sv",
    "build/status/src/rtl/smem_fragment_write.sv",
    "build/status/src/rtl/smem_group_return.sv",
    "build/status/src/rtl/smem_input_queue.sv",
    "build/status/src/rtl/smem_lane_group.sv",
    "build/status/src/rtl/smem_order_queue.sv",
    "build/status/src/rtl/smem_pass_status.sv",
    "build/status/src/rtl/smem_prefix_or.sv",
    "build/status/src/rtl/smem_reset_sync.sv",
    "build/status/src/rtl/smem_resolver.sv",
    "build/status/src/rtl/smem_slot_expand.sv",
    "build/status/src/rtl/smem_sram_256x32.sv",
    "build/status/src/rtl/smem_sram_64x64_2p.sv",
    "build/status/src/rtl/smem_store_queue.sv",
    "build/status/src/rtl/smem_sync.sv",
    "build/status/src/rtl/smem_top.sv",
    "build/status/src/rtl/smem_writeback.sv",
    "build/status/src/rtl/smem_writeback_table.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "HCLK",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "HRESETn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "smem_tb",
    "files": [
      "build/status/src/tb/smem_ref_model.sv",
      "build/status/src/tb/smem_stimulus.sv",
      "build/status/src/tb/smem_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload +seed=1",
      "+test=access +seed=1",
      "+test=conflicts +seed=1",
      "+test=stores +seed=1",
      "+test=fills +seed=1",
      "+test=swizzle +seed=1",
      "+test=stall +seed=1",
      "+test=random +seed=1",
      "+test=random +seed=2 +wb_ready_pct=25",
      "+test=config +seed=1",
      "+test=core_reset +seed=1",
      "+test=fabric_reset +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/status/src/tb/smem_ref_model.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_64x64",
    "smem_bank_group",
    "smem_collector"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/smem_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_peak_load_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
