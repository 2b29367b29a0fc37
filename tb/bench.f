-f rtl/ovl_top.f
-f models/models.f
tb/ovl_ref_pkg.sv
tb/ovl_tb_if.sv
tb/ovl_bench_pkg.sv
tb/ovl_tb.sv
