include = "signoff/ovl_pipe.limits.toml"
design = "designs/ovl_pipe.json"

[files]
synth = "build/ovl_pipe/synth/ovl_pipe.v"
def = "build/ovl_pipe/final/ovl_pipe.def"
gds = "build/ovl_pipe/final/ovl_pipe.gds"

# the abstract and Liberty that chip integration reads are committed from the hand-off
[[rebuilt]]
committed = "views/ovl_pipe.lef"
built = "build/ovl_pipe/handoff/ovl_pipe.lef"

[[rebuilt]]
committed = "views/ovl_pipe_*.lib"
built = "build/ovl_pipe/handoff/ovl_pipe_*.lib"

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

# The member offset takes only the flow hash's upper half (descriptor bits 231:216), and bits 255:232
# are reserved, so the descriptor register reads neither the hash's lower half nor the reserved bits.
[[allow]]
what = "unread_input"
names = ["desc_data[200]", "desc_data[201]", "desc_data[202]", "desc_data[203]", "desc_data[204]",
  "desc_data[205]", "desc_data[206]", "desc_data[207]", "desc_data[208]", "desc_data[209]",
  "desc_data[210]", "desc_data[211]", "desc_data[212]", "desc_data[213]", "desc_data[214]",
  "desc_data[215]", "desc_data[232]", "desc_data[233]", "desc_data[234]", "desc_data[235]",
  "desc_data[236]", "desc_data[237]", "desc_data[238]", "desc_data[239]", "desc_data[240]",
  "desc_data[241]", "desc_data[242]", "desc_data[243]", "desc_data[244]", "desc_data[245]",
  "desc_data[246]", "desc_data[247]", "desc_data[248]", "desc_data[249]", "desc_data[250]",
  "desc_data[251]", "desc_data[252]", "desc_data[253]", "desc_data[254]", "desc_data[255]"]
reason = "flow hash bits 15:0 are not used by the ECMP offset, and descriptor bits 255:232 are reserved"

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

# Spine ports, registered on both sides. Their budgets give up the registers' alignment past 15 ps,
# as flat timing measured it, with margin (the constraints' spine sections).
[[timing.port]]
name = "bc_*"
input_ns = [-0.01, 0.49]
output_ns = [-0.035, 0.49]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# spine port, registered on both sides
[[timing.port]]
name = "lrn_*"
output_ns = [-0.035, 0.49]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# spine port, registered on both sides
[[timing.port]]
name = "rb_*"
output_ns = [-0.035, 0.49]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# spine port, registered on both sides
[[timing.port]]
name = "mbist_*"
input_ns = [-0.01, 0.49]
output_ns = [-0.035, 0.49]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# spine port, registered on both sides
[[timing.port]]
name = "pipe_*"
input_ns = [-0.01, 0.49]
output_ns = [-0.035, 0.49]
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

# SRAM power net of what Liberty gives. Each fakeram view gives 2.99 mW at the workload: 2.85 mW on
# its clock pin (1.345 pJ an edge, two edges a cycle at 1.0604 GHz), 0.13 mW leakage and a few uW on
# its inputs. A MAC way is read every cycle at full rate: 4 mW x 1 = 4.0 mW, so 4.0 - 2.99 = 1.01.
# The other SRAMs are read every other cycle: 2 mW x 0.5 = 1.0 mW, which their views already exceed,
# so they get nothing and stand at 2.99 mW each, 1.99 mW over the estimate.
[power]
macro_mw.fakeram_256x128 = 1.01

# code that no input reaches
[[coverage.exclude]]
module = "ovl_table_port"
text = ["OP_NOP: begin", "default: begin"]
reason = "the top sends only write, read, pending, config and service messages; no-operation is the idle value of a message whose valid is low, and code 7 is unused"

[[coverage.exclude]]
module = "ovl_tunnel_lookup"
text = ["default: ;"]
reason = "the setting registers are clocked only in reset or for the three configuration indices that the case lists"
