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

# port budgets beyond the specification's locked entries

# descriptor budget also in shift, where the SDC keeps it
[[timing.port]]
name = "desc_*"
modes = ["shift"]
input_ns = [0.0, 0.38]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# result budget also in shift
[[timing.port]]
name = "res_*"
modes = ["shift"]
output_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# AHB budget also in shift
[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# scan ports on the west edge
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# static test input
[[timing.port]]
name = "test_mode"
input_ns = [0.0, 0.38]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# regulator request, a register output
[[timing.port]]
name = "vdd_sw_req"
output_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# asynchronous power good, bounded by set_max_delay
[[timing.port]]
name = "vdd_sw_good"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# core clock and its asynchronous reset
[[timing.port]]
name = "core_*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# AHB clock
[[timing.port]]
name = "hclk"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# asynchronous AHB reset
[[timing.port]]
name = "hresetn"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
