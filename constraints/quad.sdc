set mode func
if {[info exists ::env(SDC_MODE)]} {
  set mode $::env(SDC_MODE)
}
if {$mode ni {func shift layout}} {
  error "SDC_MODE must be func, shift or layout, not $mode"
}
set revision A
if {[info exists ::env(SDC_REVISION)]} {
  set revision $::env(SDC_REVISION)
}
if {$revision ni {A B}} {
  error "SDC_REVISION must be A or B, not $revision"
}

# core and register clocks
# Each clock is made once in a session, so that sourcing this file again after the tree is built
# leaves the port delays and their reference pins in place.
set clk_period [expr {$mode eq "shift" ? 10000 : 952}]
set pclk_period 10000
if {[llength [get_clocks -quiet clk]] == 0} {
  create_clock -name clk -period $clk_period [get_ports clk]
}
if {[llength [get_clocks -quiet pclk]] == 0} {
  create_clock -name pclk -period $pclk_period [get_ports pclk]
}
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk pclk}]
}

# test pins
# Functional mode holds the scan enable and the clock gates' test enable low.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}
# Shift mode holds both high, so every flop shifts and every clock gate is open.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The injection queues have a typical view only, which every corner uses, so they get twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# drivers and loads
# Timing views are written without drivers, because a driver on a clock port would be counted into every arc.
if {![info exists ::env(SDC_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk pclk}]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set outside_pclk [at_mean_arrival pclk]

proc set_budget {direction external ports {clock outside}} {
  upvar #0 $clock reference
  set_${direction}_delay {*}$reference -max $external $ports
  set_${direction}_delay {*}$reference -min 0 $ports
}

# mesh links
# Revision B respaces the tile's repeaters, which shortens the credit inputs and the flit outputs.
set flit_output [expr {$revision eq "B" ? 476 : 381}]
set credit_input [expr {$revision eq "B" ? 380 : 333}]
set_budget input 430 [get_ports flit_in_*]
set_budget input $credit_input [get_ports credit_in_*]
set_budget output $flit_output [get_ports flit_out_*]
set_budget output 619 [get_ports credit_out_*]

# core ports
set_budget input 380 [get_ports core_* -filter "direction == input"]
set_budget output 380 [get_ports core_* -filter "direction == output"]

# register port
set_budget input 5000 [get_ports apb_* -filter "direction == input"] outside_pclk
set_budget output 5000 [get_ports apb_* -filter "direction == output"] outside_pclk

# scan
# Chains 0 to 31 pass into the routers, 32 to 35 hold the top's core clock flops and 36 the register
# clock's. The chains carry nothing in functional mode, where a top chain gets half the cycle each way
# so that its last flop stays constrained. A router's chain already spends half the cycle inside the
# router, so its ports at the top get a quarter each way, and the wires between the west edge and the
# router keep the rest.
set scan_external [expr {$mode eq "shift" ? 4000 : $clk_period / 2}]
set router_scan_external [expr {$mode eq "shift" ? 4000 : $clk_period / 4}]
foreach kind {router top} {
  set ${kind}_scan_in {}
  set ${kind}_scan_out {}
}
for {set chain 0} {$chain < 36} {incr chain} {
  set kind [expr {$chain < 32 ? "router" : "top"}]
  lappend ${kind}_scan_in "scan_in\[$chain\]"
  lappend ${kind}_scan_out "scan_out\[$chain\]"
}
set_budget input 0 [get_ports {scan_en test_mode}]
set_budget input $router_scan_external [get_ports $router_scan_in]
set_budget output $router_scan_external [get_ports $router_scan_out]
set_budget input $scan_external [get_ports $top_scan_in]
set_budget output $scan_external [get_ports $top_scan_out]
set_budget input 4000 [get_ports {scan_in[36]}] outside_pclk
set_budget output 4000 [get_ports {scan_out[36]}] outside_pclk

# asynchronous inputs
# The link faults and both resets come from the tile untimed and each enters a two-flop synchroniser.
# The bound of one core period keeps the wire to the first stage short.
set_max_delay -ignore_clock_latency 952 -from [get_ports {link_fault* rst_n presetn}]
# Hold is not checked from an untimed input.
set_false_path -hold -from [get_ports {link_fault* rst_n presetn}]

# clock domain crossings
# In functional mode the two clocks are asynchronous. Each crossing enters a two-flop synchroniser
# or is a word held steady under a synchronised request, so its setup is bounded by one core period.
if {$mode ne "shift"} {
  set_max_delay -ignore_clock_latency 952 -from [get_clocks clk] -to [get_clocks pclk]
  # The register side bounds what it takes from the core side in the same way.
  set_max_delay -ignore_clock_latency 952 -from [get_clocks pclk] -to [get_clocks clk]
  # Hold is not checked on a crossing between asynchronous clocks.
  set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
  # The same holds in the other direction.
  set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
}
# In shift mode the two clocks are related, so that every chain is timed.
if {$mode eq "shift"} {
  # Each flop takes its scan input in shift and no chain passes between the clocks, so hold is not
  # checked on the functional crossings, whose data inputs are not selected then.
  set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
  # The same holds in the other direction.
  set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
}
