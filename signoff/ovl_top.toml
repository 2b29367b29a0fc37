include = ["signoff/ovl_top.limits.toml", "signoff/ovl_top.bumps.toml"]
design = "designs/ovl_top.json"

# The timing audit walks about 2,700 ports of the top in each mode and took over an hour at the
# default time-out, so every time-out is eight times the base.
patience = 8

[files]
synth = "build/ovl_top/synth/ovl_top.v"
def = "build/ovl_top/final/ovl_top.def"
gds = "build/ovl_top/final/ovl_top.gds"

# Each partition counts with the power of its own sign-off run at the workload (46.05 mW), since
# its timing views carry none.
[power]
macro_mw.ovl_pipe = 46.05

# the bump sources are generated from the final layout's bump pins and committed
[[rebuilt]]
committed = "signoff/ovl_top.bumps.toml"
built = "build/ovl_top/final/ovl_top.bumps.toml"

# the abstract and Liberty that chip integration reads are committed from the hand-off
[[rebuilt]]
committed = "views/ovl_top.lef"
built = "build/ovl_top/handoff/ovl_top.lef"

[[rebuilt]]
committed = "views/ovl_top_*.lib"
built = "build/ovl_top/handoff/ovl_top_*.lib"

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

# AHB inputs that the slave does not decode: word accesses in a 4 KiB window, single transfers
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]", "ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]"]
reason = "the slave decodes only HADDR[11:0] and HTRANS[1], and takes every transfer as a single word access"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_bridge.ack", "u_ahb_bridge.core_up", "u_ahb_slave.req", "u_regs.irq"]
reason = "four-phase request and acknowledge, the core's ready flag and the interrupt, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.req_addr", "u_ahb_slave.req_write", "u_ahb_slave.req_wdata", "u_ahb_slave.req_flush"]
to = ["u_ahb_bridge.access_addr", "u_ahb_bridge.access_write", "u_ahb_bridge.access_wdata", "u_ahb_bridge.access_valid", "u_ahb_bridge.ack", "u_ahb_bridge.state"]
reason = "held by the slave from the request until the acknowledge is seen, and taken by the core only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_bridge.ack_rdata", "u_ahb_bridge.ack_error"]
to = ["u_ahb_slave.hrdata", "u_ahb_slave.hresp", "u_ahb_slave.hreadyout", "u_ahb_slave.error_tail"]
reason = "held by the core from the acknowledge until the request falls, and taken by the slave only behind the synchronized acknowledge"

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

# code that no input reaches, and one carry that the bench leaves out
[[coverage.exclude]]
module = "ovl_ahb_bridge"
text = ["default: begin"]
reason = "the state register is loaded only with its three named states, so the fourth code of its two bits never occurs"

[[coverage.exclude]]
module = "ovl_ahb_slave"
text = ["default: begin"]
reason = "the link state register is loaded only with its six named states, so codes 6 and 7 never occur"

[[coverage.exclude]]
module = "ovl_command_service"
text = ["default: refused = 1'b1;"]
reason = "the register block loads the command operation only with 0 (read), 1 (write) or 2 (configuration), so code 3 never arrives"

[[coverage.exclude]]
module = "ovl_command_service"
text = ["end else if (cmd_index == 8'(CFG_VTEP_VALID)) begin"]
reason = "a configuration command always carries index 0 to 18, because the register block derives it from the four configuration register groups, so the implicit else after index 18 is never taken"

[[coverage.exclude]]
module = "ovl_power_seq"
text = ["default: begin"]
reason = "the sequencer state is loaded only with the seven named values 0 to 6, so code 7 never occurs"

[[coverage.exclude]]
module = "ovl_regs"
text = ["if (cmd_done) begin"]
reason = "cmd_ready is the engine's command start, given only while the command service is idle, and cmd_done is its DONE state, which comes at least two cycles after a start, so both are never high together in REG_COMMAND"

[[coverage.exclude]]
module = "ovl_regs"
text = ["default: begin"]
reason = "the access state register is loaded only with its five named states, so codes 5 to 7 never occur"

[[coverage.exclude]]
module = "ovl_restore_sweep"
text = ["default: begin", "default: release_now = 1'b0;"]
reason = "running is set only by a start that leaves the state in SHADOWS, ROWS or CONFIG, DONE is handled ahead of both case statements and codes 5 to 7 are never loaded, so neither default is reached while the sweep runs"

[[coverage.exclude]]
module = "ovl_table_port"
text = ["OP_NOP: begin", "default: begin"]
reason = "the top sends only write, read, pending, configuration and service messages, so a valid no-operation or code 7 never reaches the pipe"

[[coverage.exclude]]
module = "ovl_tunnel_lookup"
text = ["default: ;"]
reason = "the setting registers are clocked only in reset or for the three configuration indices that the case lists"

[[coverage.exclude]]
module = "ovl_regs"
text = ["if (counter_carry[i]) begin"]
reason = "reachable, but only after 65,536 events on one counter, over 65,000 cycles, which the bench does not spend; the upper halves of the event counters are not simulated"
