{
  "top": "smem_collector",
  "files": [
    "rtl/smem_pkg.sv",
    "rtl/smem_clock_gate.sv",
    "rtl/smem_collector.sv",
    "rtl/smem_fragment_buffer.sv",
    "rtl/smem_fragment_extract.sv",
    "rtl/smem_fragment_write.sv",
    "rtl/smem_sram_64x64_2p.sv",
    "rtl/smem_store_queue.sv",
    "rtl/smem_writeback.sv",
    "rtl/smem_writeback_table.sv"
  ],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "smem_tb",
    "files": [
      "rtl/smem_admission.sv",
      "rtl/smem_ahb_slave.sv",
      "rtl/smem_bank_byte_select.sv",
      "rtl/smem_bank_group.sv",
      "rtl/smem_bank_map.sv",
      "rtl/smem_bank_slice.sv",
      "rtl/smem_blocker_matrix.sv",
      "rtl/smem_config_core.sv",
      "rtl/smem_config_fabric.sv",
      "rtl/smem_counter_crossing.sv",
      "rtl/smem_group_return.sv",
      "rtl/smem_input_queue.sv",
      "rtl/smem_lane_group.sv",
      "rtl/smem_order_queue.sv",
      "rtl/smem_pass_status.sv",
      "rtl/smem_prefix_or.sv",
      "rtl/smem_reset_sync.sv",
      "rtl/smem_resolver.sv",
      "rtl/smem_slot_expand.sv",
      "rtl/smem_sram_256x32.sv",
      "rtl/smem_sync.sv",
      "rtl/smem_top.sv",
      "tb/smem_ref_model.sv",
      "tb/smem_stimulus.sv",
      "tb/smem_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_collector",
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
  "model": "tb/smem_ref_model.sv",
  "macros": ["fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/smem_collector.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
