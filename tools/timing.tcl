set level $::env(LEVEL)
set out $::env(OUT)

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt $::env(SYNTH_VT) {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*]
  }
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeram7_256x32.lib
if {$level eq "quad"} {
  read_liberty $::env(ROUTER_LIB)
}

read_verilog $::env(NETLIST)
link_design $level
read_sdc constraints/$level.sdc

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $out/setup_paths.txt
report_worst_slack -max -digits 1 > $out/summary.txt
report_tns -digits 1 >> $out/summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out/summary.txt
