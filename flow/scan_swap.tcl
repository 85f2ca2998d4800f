set db [ord::get_db]
set block [ord::get_db_block]

# scan enable net
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  error "the design has no scan_en port"
}
set enable [$enable_port getNet]
if {$enable eq "NULL"} {
  set enable [odb::dbNet_create $block scan_en]
  $enable_port connect $enable
}

# Each DFFHQN or DFFLQN becomes the SDFH or SDFL of the same drive and Vt. Both have QN only, so the
# functional nets keep their polarity and every scan stage inverts. SI stays open until the chains
# are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF(H|L)QNx(\d)_(ASAP7_75t_\w+)$} $master_name -> edge drive suffix]} {
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_$suffix]
  if {$scan_master eq "NULL"} {
    error "no scan twin for $master_name"
  }
  set name [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set dont_touch [$inst isDoNotTouch]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $enable
  $scan_flop setDoNotTouch $dont_touch
  incr swapped
}

# A flop left plain would break its chain, so none may remain.
set plain {}
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    lappend plain [$inst getName]
  }
}
if {[llength $plain] > 0} {
  error "[llength $plain] flops have no scan twin, such as [lindex $plain 0]"
}
puts "scan: $swapped flops replaced by scan flops"
