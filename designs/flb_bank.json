{
  "top": "flb_bank",
  "files": [
    "rtl/flb_hash_tables.sv",
    "rtl/flb_pkg.sv",
    "rtl/flb_icg.sv",
    "rtl/flb_sram_sig.sv",
    "rtl/flb_sram_bind.sv",
    "rtl/flb_bank_index.sv",
    "rtl/flb_bank_cmp.sv",
    "rtl/flb_bank_cmd.sv",
    "rtl/flb_bank_mq.sv",
    "rtl/flb_rowbuf.sv",
    "rtl/flb_age_sweep.sv",
    "rtl/flb_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.12, "target_ns": 1.12}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "flb_tb",
    "files": [
      "rtl/flb_sync.sv",
      "rtl/flb_reset_sync.sv",
      "rtl/flb_or2.sv",
      "rtl/flb_sram_event.sv",
      "rtl/flb_load_counters.sv",
      "rtl/flb_load_pick.sv",
      "rtl/flb_load.sv",
      "rtl/flb_admit.sv",
      "rtl/flb_key.sv",
      "rtl/flb_merge.sv",
      "rtl/flb_tracker.sv",
      "rtl/flb_insert.sv",
      "rtl/flb_filter.sv",
      "rtl/flb_updq.sv",
      "rtl/flb_dpipe.sv",
      "rtl/flb_outbuf.sv",
      "rtl/flb_tctl.sv",
      "rtl/flb_record_queue.sv",
      "rtl/flb_evlog.sv",
      "rtl/flb_reg_bridge.sv",
      "rtl/flb_core_regs.sv",
      "rtl/flb_ring_regs.sv",
      "rtl/flb_ring_station.sv",
      "rtl/flb_ctrl.sv",
      "rtl/flb_top.sv",
      "tb/flb_ref_pkg.sv",
      "tb/flb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload",
      "+test=all_miss",
      "+test=mixed",
      "+test=all_hit",
      "+test=backpressure",
      "+test=port_down",
      "+test=table_full +then=hash_pinned",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring_log",
      "+test=table_race",
      "+test=table_move"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/flb_ref_pkg.sv",
  "macros": ["fakeram_256x128", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/flb_bank/config.mk", "sdc": ["constraints/flb_bank.func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
