foreach file $::env(LIB_FILES) {
  read_liberty $file
}
read_db $::env(TIMING_DB)
set ::env(SDC_MODE) func
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set out $::env(TIMING_REPORTS)
file mkdir $out

# slack at the slow corner, functional mode
report_worst_slack -max -digits 1 > $out/summary.txt
report_tns -digits 1 >> $out/summary.txt
report_worst_slack -min -digits 1 >> $out/summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out/summary.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $out/setup_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/hold_paths.txt

# size
set block [ord::get_db_block]
set cells 0
set flops 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match SDF* [$master getName]]} {
    incr flops
  }
  set area [expr {$area + [$master getWidth] * [$master getHeight]}]
}
set dbu [$block getDbUnitsPerMicron]
set area [expr {$area / double($dbu) / $dbu}]
set fd [open $out/size.txt w]
puts $fd "cells $cells"
puts $fd "scan_flops $flops"
puts $fd [format "cell_area_um2 %.0f" $area]
close $fd
report_design_area >> $out/size.txt

# congestion by a trial global route, which is not saved
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_report_file $out/congestion.rpt
