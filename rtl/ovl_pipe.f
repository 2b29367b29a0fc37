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
