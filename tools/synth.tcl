lassign $argv level out
set sources [lrange $argv 2 end]
file mkdir $out

set_thread_count 4

# libraries
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt $::env(SYNTH_VT) {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*]
  }
}
# Macro views come last, because the first library sets the units.
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeram7_256x32.lib
if {$level eq "quad"} {
  read_liberty $::env(ROUTER_LIB)
}
set_dont_use $::env(SYNTH_DONT_USE)

# registers
# Registers keep their names and polarity, and constant or equal ones stay, so that the
# sign-off comparison with the RTL pairs every register.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# design
if {$level eq "quad"} {
  read_rtl -top quad -blackbox router {*}$sources
} else {
  set_reset_inputs rst_n
  read_rtl -top $level {*}$sources
}
read_sdc -read_dir /opt/signoff constraints/$level.sdc
# Port delays count from the mean clock arrival at the registers, as sign-off times them after the tree,
# so synthesis takes every clock as arriving at its registers with no tree in front.
set_clock_latency 0 [all_clocks]

synthesize -effort medium -stages $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 -group_path_count 20 > $out/paths.txt
write_netlist $out/$level.v
