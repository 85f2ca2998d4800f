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
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight]}]
    continue
  }
  if {[$master isFiller] || [string match TAPCELL* [$master getName]]} {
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
set macro_area [expr {$macro_area / double($dbu) / $dbu}]
set core [$block getCoreArea]
set core_area [expr {[$core dx] / double($dbu) * [$core dy] / double($dbu)}]
set fd [open $out/size.txt w]
puts $fd "cells $cells"
puts $fd "scan_flops $flops"
puts $fd [format "cell_area_um2 %.0f" $area]
puts $fd [format "utilization_pct %.1f" [expr {100.0 * ($area + $macro_area) / $core_area}]]
close $fd

# congestion by a trial global route, which is not saved
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(FASTROUTE_TCL)
file delete $out/congestion.rpt
global_route -allow_congestion -congestion_report_file $out/congestion.rpt

# The report lists only gcell edges over capacity, so its absence means none.
set edges 0
set overflow 0
if {[file exists $out/congestion.rpt]} {
  set handle [open $out/congestion.rpt]
  foreach line [split [read $handle] \n] {
    if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} {
      incr edges
      incr overflow [expr {$usage - $capacity}]
    }
  }
  close $handle
}
set handle [open $out/size.txt a]
puts $handle "overflow_edges $edges"
puts $handle "overflow_tracks $overflow"
close $handle
