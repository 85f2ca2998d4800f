foreach file $::env(TARGETS_LEFS) {
  read_lef $file
}
foreach file $::env(TARGETS_LIBS) {
  read_liberty $file
}
read_def $::env(TARGETS_DEF)

# Wires are estimated from the placement with the platform's layer values, because a placed
# database has none, so every figure timed from this file is an estimate.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement -spef_file $::env(TARGETS_SPEF)

set physical_only {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [string match TAPCELL* [$master getName]]} {
    lappend physical_only [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical_only] $::env(TARGETS_NETLIST)
