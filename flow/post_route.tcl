set flow_dir [file dirname [info script]]
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
  source [file join $flow_dir eco_hold.tcl]
}
source [file join $flow_dir drc_repair.tcl]
