{
  "top": "ovl_top",
  "files": [
    "rtl/ovl_pkg.sv",
    "rtl/ovl_hash_pkg.sv",
    "rtl/ovl_clock_gate.sv",
    "rtl/ovl_sram_256x34.sv",
    "rtl/ovl_sram_256x128.sv",
    "rtl/ovl_sram_128x64.sv",
    "rtl/ovl_sram_256x32.sv",
    "rtl/ovl_sram_256x64.sv",
    "rtl/ovl_pipe_hash.sv",
    "rtl/ovl_tunnel_lookup.sv",
    "rtl/ovl_vni_lookup.sv",
    "rtl/ovl_pending_shadow.sv",
    "rtl/ovl_mac_lookup.sv",
    "rtl/ovl_endpoint_lookup.sv",
    "rtl/ovl_ecmp_select.sv",
    "rtl/ovl_table_port.sv",
    "rtl/ovl_pipe_stats.sv",
    "rtl/ovl_mbist.sv",
    "rtl/ovl_pipe.sv",
    "rtl/ovl_sync.sv",
    "rtl/ovl_clamp.sv",
    "rtl/ovl_ahb_slave.sv",
    "rtl/ovl_ahb_bridge.sv",
    "rtl/ovl_regs.sv",
    "rtl/ovl_power_seq.sv",
    "rtl/ovl_mbist_access.sv",
    "rtl/ovl_learn_queue.sv",
    "rtl/ovl_learn_merge.sv",
    "rtl/ovl_pending_table.sv",
    "rtl/ovl_service_mask.sv",
    "rtl/ovl_engine_schedule.sv",
    "rtl/ovl_command_service.sv",
    "rtl/ovl_restore_sweep.sv",
    "rtl/ovl_insert_engine.sv",
    "rtl/ovl_broadcast.sv",
    "rtl/ovl_credit_counters.sv",
    "rtl/ovl_readback.sv",
    "rtl/ovl_table_ctrl.sv",
    "rtl/ovl_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "hclk",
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
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ovl_tb",
    "files": [
      "tb/ovl_ref_pkg.sv",
      "tb/ovl_tb_if.sv",
      "tb/ovl_bench_pkg.sv",
      "tb/ovl_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=learning",
      "+test=flood",
      "+test=ecmp",
      "+test=ahb",
      "+test=resets",
      "+test=power",
      "+test=timeout",
      "+test=service",
      "+test=mbist",
      "+test=rejoin",
      "+test=crossing"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/ovl_ref_pkg.sv",
  "macros": [
    "fakeram7_256x34",
    "fakeram_256x128",
    "fakeram7_128x64",
    "fakeram7_256x32",
    "fakeram_256x64",
    "ovl_pipe"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ovl_top/setup.tcl",
    "sdc": [
      "constraints/ovl_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_us",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
