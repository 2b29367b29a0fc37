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

# port budgets of the partition, from the specification's Budgets section

# descriptor, outer edge: the top keeps 0.07 ns of the 0.38 ns for its port buffer and wire
[[timing.port]]
name = "desc_*"
input_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# result, outer edge: the top keeps 0.10 ns of the 0.47 ns for its clamp, port buffer and wire
[[timing.port]]
name = "res_*"
output_ns = [0.0, 0.57]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# spine port, registered on both sides
[[timing.port]]
name = "bc_*"
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# spine port, registered on both sides
[[timing.port]]
name = "lrn_*"
output_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# spine port, registered on both sides
[[timing.port]]
name = "rb_*"
output_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# spine port, registered on both sides
[[timing.port]]
name = "mbist_*"
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# spine port, registered on both sides
[[timing.port]]
name = "pipe_*"
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# scan port on the spine edge
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# static test input
[[timing.port]]
name = "test_mode"
input_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# clock pin
[[timing.port]]
name = "core_clk"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
