include = "signoff/quad.limits.toml"
design = "designs/quad.json"
patience = 2
related_clocks = [["clk", "pclk"]]

[files]
synth = "build/quad/synth/quad.v"
def = "build/quad_b/layout/quad.def"
gds = "build/quad_b/layout/quad.gds"

[frozen]
start = "build/quad/layout/quad.def"
keep = ["ports", "clock_tree", "outline", "pins", "logic"]
layers = ["V7", "M8", "V8", "M9"]
except = ["core_se_*"]
reason = "revision B moves the SE core port's pins from the south edge of the vertical arm to the east edge in front of the horizontal arm"

[[mode]]
name = "func"
sdc = ["constraints/quad.sdc"]
vars = { SDC_MODE = "func", SDC_REVISION = "B" }

[[mode]]
name = "shift"
sdc = ["constraints/quad.sdc"]
vars = { SDC_MODE = "shift", SDC_REVISION = "B" }

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the registers are words, so the two low bits of the byte address are ignored, as the interface specification states"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the slave starts a transfer at the setup phase from PSEL and counts the access phase itself, and APB3 raises PENABLE exactly in the cycle after the setup phase, so PENABLE carries nothing that the slave needs"

[[macro]]
name = "router"
lef = "build/router/views/router.lef"
gds = "build/router/layout/router.gds"
lib = { slow = "build/router/views/router_slow.lib", typical = "build/router/views/router_typical.lib", fast = "build/router/views/router_fast.lib" }

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib" }
model = ["rtl/models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches the chains by location after placement"

[[crossing]]
scheme = "synchroniser"
from = ["link_fault"]
gated_by = ["u_reset_stretch.reset_out_n"]
reason = "a level from the tile, one two-flop synchroniser for each link, cleared by the core reset"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset enters a two-flop synchroniser in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_apb.acknowledge"]
gated_by = ["u_reset_stretch.reset_out_n", "u_apb.u_apb_reset_sync.second_stage", "u_apb.u_core_reset_sync.second_stage"]
reason = "request and acknowledge of the register port's four-phase handshake, whose synchronisers clear when either domain is in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_stretch.in_reset", "u_apb_reset.second_stage"]
gated_by = ["u_reset_stretch.reset_out_n"]
reason = "each domain's synchronised reset, seen by the other side of the handshake; the core side's is the stretch's own copy of its reset, a flop with no gate before the synchroniser, and the register side's copy clears with the core reset"

[[crossing]]
scheme = "qualified"
from = ["u_apb.command_table", "u_apb.command_write", "u_apb.command_address", "u_apb.command_wdata"]
reason = "the command is held from the request until the acknowledge, and the core side takes it on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_apb.response_rdata", "u_apb.response_error"]
reason = "the response is held while acknowledge is high, and the register side takes it on the synchronised acknowledge"

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "credit_out_*"
output_ns = [0.0, 0.619]

# The locked limits' port entries are for func alone, and for each port the first entry that matches
# binds, so revision A's credit input and flit output entries bind in func here too and revision B's
# 380 ps and 476 ps stand in its SDC. The SDC keeps the functional port delays in shift, and these
# entries hold them no lower than revision B's functional budgets there.
[[timing.port]]
name = "flit_in_*"
modes = ["shift"]
input_ns = [0.0, 0.43]

[[timing.port]]
name = "credit_in_*"
modes = ["shift"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = "flit_out_*"
modes = ["shift"]
output_ns = [0.0, 0.476]

[[timing.port]]
name = "core_*"
modes = ["shift"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# static in both modes
[[timing.port]]
name = "scan_en"
input_ns = [0.0, 0.0]

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 0.0]

# The chains carry nothing in func. Their ports get a quarter of the cycle each way there, since
# chains 0 to 31 pass into the routers, and the tester's 4 ns in shift.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.238]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.238]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]
