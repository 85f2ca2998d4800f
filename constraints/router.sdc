set mode func
if {[info exists ::env(SDC_MODE)]} {
  set mode $::env(SDC_MODE)
}
if {$mode ni {func shift layout}} {
  error "SDC_MODE must be func, shift or layout, not $mode"
}

# core clock
# The clock is made once in a session, so that sourcing this file again after the tree is built
# leaves the port delays and their reference pins in place.
set clk_period [expr {$mode eq "shift" ? 10000 : 952}]
if {[llength [get_clocks -quiet clk]] == 0} {
  create_clock -name clk -period $clk_period [get_ports clk]
}
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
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
# The memories have a typical view only, which every corner uses, so they get twice the derate.
foreach memory {fakeregfile_128x64 fakeram7_256x32} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$memory]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$memory]
}

# drivers and loads
# Timing views are written without drivers, because a driver on the clock port would be counted into every arc.
if {![info exists ::env(SDC_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

proc set_budget {direction external ports} {
  global outside
  set_${direction}_delay {*}$outside -max $external $ports
  set_${direction}_delay {*}$outside -min 0 $ports
}

# mesh and local links
set_budget input 485 [get_ports *_flit_in_*]
set_budget input 437 [get_ports *_credit_in*]
set_budget output 532 [get_ports *_flit_out_*]
set_budget output 674 [get_ports *_credit_out*]

# table port, epoch and status
set_budget input 300 [get_ports {cfg_valid cfg_write cfg_table cfg_addr* cfg_wdata* epoch draining port_dead* rst_n}]
set_budget output 300 [get_ports {cfg_done cfg_rdata* set_busy* discard}]

# scan
# The chains carry nothing in functional mode, where they get half the cycle each way so that the last
# flop of each chain stays constrained.
set scan_external [expr {$mode eq "shift" ? 5000 : $clk_period / 2}]
set_budget input 0 [get_ports {scan_en test_mode}]
set_budget input $scan_external [get_ports scan_in*]
set_budget output $scan_external [get_ports scan_out*]
