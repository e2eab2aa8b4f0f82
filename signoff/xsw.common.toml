# Modes, macro models, scan, port budgets, crossings and netlist structure of xsw, shared by the
# sign-off configurations of release 1.1 and of its ECOs

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Macro models with the kit's pin names
[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["models/xsw_macro_fault_pkg.sv", "models/fakeram7_256x34.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/xsw_macro_fault_pkg.sv", "models/fakeregfile_128x64.sv"]

# Scan is stitched after the first global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# Port budgets that the limits leave open: the ready outputs, and every port in
# shift mode, where the outside logic keeps its functional timing
[[timing.port]]
name = "ing*_ready"
modes = ["func"]
output_ns = [0.0, 0.366]

[[timing.port]]
name = "ing*"
modes = ["shift"]
input_ns = [0.0, 0.366]
output_ns = [0.0, 0.366]

[[timing.port]]
name = "egr*"
modes = ["shift"]
output_ns = [0.0, 0.411]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.req", "u_regs.ack"]
reason = "four-phase request and acknowledge of the APB crossing, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.u_core_reset_sync.second_stage"]
reason = "the bridge's synchronized core-reset status, back to the core through a two-flop synchronizer; the core executes no request after its reset until it has seen this level low and then high"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.req_addr", "u_apb_bridge.req_wdata", "u_apb_bridge.req_write"]
reason = "request held in pclk flops from before req rises until ack has fallen; the core uses it only on the edge after its synchronized req rises"

[[crossing]]
scheme = "qualified"
from = ["u_regs.ack_rdata", "u_regs.ack_err"]
reason = "response held in clk flops while ack is high, or cleared by a core reset; the bridge samples it only once its synchronized ack is high and ends the access one pclk edge later, with pslverr and zero data if the catch flops, which the core reset clears at once, were low at any edge of the access up to that end edge, so a response taken while a reset cleared it never ends an access without the error"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.first_stage", "u_core_reset.second_stage"]
modes = ["func"]
reason = "core reset pin into its reset synchronizer, asserting asynchronously and released after two clk edges"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.first_stage", "u_apb_reset.second_stage"]
modes = ["func"]
reason = "APB reset pin into its reset synchronizer, asserting asynchronously and released after two pclk edges"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.second_stage"]
reason = "the synchronized core reset enters the pclk domain only as the asynchronous clear of the bridge's two catch flops; their output is synchronized again for the state machine, and read directly only by the access's reset flag and its end, where a flop that catches it falling is followed by an edge that sees it low, since the catch flops release two pclk edges after the reset"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "a reset pin reaches the registers of its domain only through the asynchronous clear of its reset synchronizer, which takes them to their reset values; the release is retimed by the synchronizer's two stages"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "in scan shift the reset synchronizers are bypassed by test_mode and the reset pins are held inactive by the tester"

# Netlist structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock branch to the next"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit aligned and the interface ignores the two low address bits"
