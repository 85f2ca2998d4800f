`verilator_config

// scan chains of the top are stitched in the flow
lint_off -rule UNUSEDSIGNAL -file "*rtl/quad/quad.sv" -match "*'scan_in'*"

// the core needs neither the vc nor the epoch of an ejected flit
lint_off -rule UNUSEDSIGNAL -file "*rtl/quad/quad.sv" -match "*'eject_vc'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/quad/quad.sv" -match "*'eject_epoch'*"

// the slave tracks each transfer from its start, so penable is not needed
lint_off -rule UNUSEDSIGNAL -file "*rtl/quad/quad_apb.sv" -match "*'apb_penable'*"

// byte offset of apb addresses and unused write data bits of the control registers
lint_off -rule UNUSEDSIGNAL -file "*rtl/quad/quad_apb.sv" -match "*'apb_paddr'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/quad/quad_epoch.sv" -match "*'register_wdata'*"

// shared package
lint_off -rule UNUSEDPARAM -file "*rtl/common/ikaite_pkg.sv"
