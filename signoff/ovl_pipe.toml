include = "signoff/ovl_pipe.limits.toml"
design = "designs/ovl_pipe.json"

[files]
synth = "build/ovl_pipe/synth/ovl_pipe.v"
def = "build/ovl_pipe/final/ovl_pipe.def"
gds = "build/ovl_pipe/final/ovl_pipe.gds"

[[mode]]
name = "func"
sdc = ["constraints/ovl_pipe.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ovl_pipe.shift.sdc"]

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
