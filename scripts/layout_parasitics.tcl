foreach file $::env(TARGETS_LEFS) {
  read_lef $file
}
foreach file $::env(TARGETS_LIBS) {
  read_liberty $file
}
read_def $::env(TARGETS_DEF)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# A net that has a port's name but is not the port's net is renamed, because write_verilog would
# join it to the port. The scan stitching leaves such a net where it takes a tied port over.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && $net ne [$bterm getNet]} {
    puts "renamed the inner net [$net getName], which is not the port's"
    $net rename "inner_[regsub -all {\W} [$bterm getName] _]"
  }
}

# A routed DEF is extracted with the platform's rules. A placed one has no wires, so they are
# estimated from the placement, and every figure timed from it is an estimate.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $::env(TARGETS_SPEF)
} else {
  estimate_parasitics -placement -spef_file $::env(TARGETS_SPEF)
}
puts "wires [expr {$routed ? "extracted" : "estimated"}]"

set physical_only {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [string match TAPCELL* [$master getName]]} {
    lappend physical_only [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical_only] $::env(TARGETS_NETLIST)
