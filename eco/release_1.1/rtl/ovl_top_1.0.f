# release 1.0 of the top: the layout that the power-good time-out is patched into
rtl/ovl_pkg.sv
rtl/ovl_hash_pkg.sv
rtl/ovl_clock_gate.sv
rtl/ovl_sram_256x34.sv
rtl/ovl_sram_256x128.sv
rtl/ovl_sram_128x64.sv
rtl/ovl_sram_256x32.sv
rtl/ovl_sram_256x64.sv
rtl/ovl_pipe_hash.sv
rtl/ovl_tunnel_lookup.sv
rtl/ovl_vni_lookup.sv
rtl/ovl_pending_shadow.sv
rtl/ovl_mac_lookup.sv
rtl/ovl_endpoint_lookup.sv
rtl/ovl_ecmp_select.sv
rtl/ovl_table_port.sv
rtl/ovl_pipe_stats.sv
rtl/ovl_mbist.sv
rtl/ovl_pipe.sv
rtl/ovl_sync.sv
rtl/ovl_clamp.sv
rtl/ovl_ahb_slave.sv
rtl/ovl_ahb_bridge.sv
rtl/release_1.0/ovl_regs.sv
rtl/release_1.0/ovl_power_seq.sv
rtl/ovl_mbist_access.sv
rtl/ovl_learn_queue.sv
rtl/ovl_learn_merge.sv
rtl/ovl_pending_table.sv
rtl/ovl_service_mask.sv
rtl/ovl_engine_schedule.sv
rtl/ovl_command_service.sv
rtl/ovl_restore_sweep.sv
rtl/ovl_insert_engine.sv
rtl/ovl_broadcast.sv
rtl/ovl_credit_counters.sv
rtl/ovl_readback.sv
rtl/ovl_table_ctrl.sv
rtl/release_1.0/ovl_top.sv
