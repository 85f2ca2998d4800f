# Violations are cleared first, because extraction refuses a layout with a short.
set flow_dir [file dirname [info script]]
source [file join $flow_dir drc_repair.tcl]
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
  source [file join $flow_dir eco_hold.tcl]
  source [file join $flow_dir drc_repair.tcl]
}
