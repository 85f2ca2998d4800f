include = "signoff/router.limits.toml"
design = "designs/router.json"
patience = 3

[files]
synth = "build/router/synth/router.v"
def = "build/router/layout/router.def"
gds = "build/router/layout/router.gds"

[[mode]]
name = "func"
sdc = ["constraints/router.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/router.sdc"]
vars = { SDC_MODE = "shift" }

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

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*_flit_in_*"
input_ns = [0.0, 0.485]

[[timing.port]]
name = "*_credit_in*"
input_ns = [0.0, 0.437]

[[timing.port]]
name = "*_flit_out_*"
output_ns = [0.0, 0.532]

[[timing.port]]
name = "*_credit_out*"
output_ns = [0.0, 0.674]

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "epoch"
input_ns = [0.0, 0.3]

[[timing.port]]
name = "draining"
input_ns = [0.0, 0.3]

[[timing.port]]
name = "port_dead*"
input_ns = [0.0, 0.3]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.3]

[[timing.port]]
name = "set_busy*"
output_ns = [0.0, 0.3]

[[timing.port]]
name = "discard"
output_ns = [0.0, 0.3]

[[timing.port]]
name = "scan_en"
input_ns = [0.0, 0.0]

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 0.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.476]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.476]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 5.0]
