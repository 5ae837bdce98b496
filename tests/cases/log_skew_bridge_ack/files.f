../../../rtl/flb_hash_tables.sv
../../../rtl/flb_pkg.sv
../../../rtl/flb_sync.sv
../../../rtl/flb_reset_sync.sv
../../../rtl/flb_icg.sv
../../../rtl/flb_or2.sv
../../../rtl/flb_sram_sig.sv
../../../rtl/flb_sram_bind.sv
../../../rtl/flb_sram_event.sv
../../../rtl/flb_bank_index.sv
../../../rtl/flb_bank_cmp.sv
../../../rtl/flb_bank_cmd.sv
../../../rtl/flb_bank_mq.sv
../../../rtl/flb_rowbuf.sv
../../../rtl/flb_age_sweep.sv
../../../rtl/flb_bank.sv
../../../rtl/flb_load_counters.sv
../../../rtl/flb_load_pick.sv
../../../rtl/flb_load.sv
../../../rtl/flb_admit.sv
../../../rtl/flb_key.sv
../../../rtl/flb_merge.sv
../../../rtl/flb_tracker.sv
../../../rtl/flb_insert.sv
../../../rtl/flb_filter.sv
../../../rtl/flb_updq.sv
../../../rtl/flb_dpipe.sv
../../../rtl/flb_outbuf.sv
../../../rtl/flb_tctl.sv
../../../rtl/flb_record_queue.sv
../../../rtl/flb_evlog.sv
flb_reg_bridge.sv
../../../rtl/flb_core_regs.sv
../../../rtl/flb_ring_regs.sv
../../../rtl/flb_ring_station.sv
../../../rtl/flb_ctrl.sv
../../../rtl/flb_top.sv
