include = "signoff/ovl_top.limits.toml"
design = "designs/ovl_top.json"

[files]
synth = "build/ovl_top/synth/ovl_top.v"
def = "build/ovl_top/final/ovl_top.def"
gds = "build/ovl_top/final/ovl_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/ovl_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ovl_top.shift.sdc"]

[[macro]]
name = "ovl_pipe"
lef = "build/ovl_pipe/views/ovl_pipe.lef"
gds = "build/ovl_pipe/final/ovl_pipe.gds"
lib = { slow = "build/ovl_pipe/views/ovl_pipe_SS.lib", typical = "build/ovl_pipe/views/ovl_pipe_TT.lib", fast = "build/ovl_pipe/views/ovl_pipe_FF.lib" }

[[macro]]
name = "fakeram7_256x34"
model = ["models/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by location during layout"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "outside reset pin, released through a two-flop synchronizer in the core_clk domain"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
modes = ["func"]
reason = "outside reset pin, released through a two-flop synchronizer in the hclk domain"

[[crossing]]
scheme = "synchroniser"
from = ["vdd_sw_good"]
reason = "power good from the board's regulator"
