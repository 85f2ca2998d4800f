source [file join [file dirname [info script]] ring_straps.tcl]
source [file join [file dirname [info script]] .. edge_pins.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# The router pin that a boundary port reaches, directly or through a few cells of the top.
proc router_pin {bterm} {
  set frontier [list [$bterm getNet]]
  set seen [dict create]
  for {set depth 0} {$depth < 4 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq "router"} {
          return $iterm
        }
        foreach other [$inst getITerms] {
          if {[$other getNet] ne "NULL" && [$other getSigType] eq "SIGNAL"} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return ""
}

# mesh links
# Each boundary pin faces the router pin it joins, on the nearest free track of the same layer, so
# the wire across the ring is straight.
set used [dict create]
foreach bterm [$block getBTerms] {
  if {![regexp {^(flit|credit)_(in|out)_(n|e|s|w)\d} [$bterm getName] -> kind direction side]} {
    continue
  }
  set iterm [router_pin $bterm]
  if {$iterm eq ""} {
    error "port [$bterm getName] reaches no router pin"
  }
  set box [$iterm getBBox]
  switch $side {
    n { set edge north; set layer M5; set along [expr {[$box xCenter] / double($dbu)}] }
    s { set edge south; set layer M5; set along [expr {[$box xCenter] / double($dbu)}] }
    e { set edge east; set layer M6; set along [expr {[$box yCenter] / double($dbu)}] }
    w { set edge west; set layer M6; set along [expr {[$box yCenter] / double($dbu)}] }
  }
  if {![dict exists $used $edge]} {
    dict set used $edge [dict create]
    set length [expr {($edge in {north south} ? [$die dx] : [$die dy]) / double($dbu)}]
    dict set tracks $edge [free_tracks $layer 0 $length $edge]
  }
  set best ""
  foreach track [dict get $tracks $edge] {
    if {[dict exists $used $edge $track]} {
      continue
    }
    if {$best eq "" || abs($track - $along) < abs($best - $along)} {
      set best $track
    }
  }
  dict set used $edge $best 1
  switch $edge {
    north { set location [list $best [expr {[$die yMax] / double($dbu)}]] }
    south { set location [list $best [expr {[$die yMin] / double($dbu)}]] }
    east { set location [list [expr {[$die xMax] / double($dbu)}] $best] }
    west { set location [list [expr {[$die xMin] / double($dbu)}] $best] }
  }
  place_pin -pin_name [$bterm getName] -layer $layer -location $location
}

# arm and channel between the routers
set arm_left 0.0
set arm_right [expr {[$die xMax] / double($dbu)}]
set channel_bottom 0.0
set channel_top [expr {[$die yMax] / double($dbu)}]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2.0}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "router"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] < $middle_x} {
    set arm_left [expr {max($arm_left, [$box xMax] / double($dbu))}]
  } else {
    set arm_right [expr {min($arm_right, [$box xMin] / double($dbu))}]
  }
  if {[$box yMax] < $middle_y} {
    set channel_bottom [expr {max($channel_bottom, [$box yMax] / double($dbu))}]
  } else {
    set channel_top [expr {min($channel_top, [$box yMin] / double($dbu))}]
  }
}
set arm_middle [expr {($arm_left + $arm_right) / 2.0}]

# core ports
# A core's 260 pins take the half of the arm on its own side. M5 takes as many as it holds at two
# tracks apart, and M7 the rest.
foreach core {nw ne sw se} {
  set names {}
  foreach suffix {inj_data ej_data} {
    for {set bit 0} {$bit < 128} {incr bit} {
      lappend names "core_${core}_${suffix}\[$bit\]"
    }
  }
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match core_${core}_* $name] && $name ni $names} {
      lappend names $name
    }
  }
  set edge [expr {[string index $core 0] eq "n" ? "north" : "south"}]
  if {[string index $core 1] eq "w"} {
    set begin [expr {$arm_left + 0.5}]
    set end [expr {$arm_middle - 0.5}]
  } else {
    set begin [expr {$arm_middle + 0.5}]
    set end [expr {$arm_right - 0.5}]
  }
  set on_m5 [expr {min([llength $names], ([llength [free_tracks M5 $begin $end $edge]] - 1) / 2)}]
  place_group $edge M5 $begin $end {} [lrange $names 0 [expr {$on_m5 - 1}]]
  place_group $edge M7 $begin $end {} [lrange $names $on_m5 end]
}

# register port, faults, scan and resets on the west edge, beside the horizontal arm
set begin [expr {$channel_bottom - 5.0}]
set end [expr {$channel_top + 5.0}]
set register_port {}
set test {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match apb_* $name] || $name in {pclk presetn}} {
    lappend register_port $name
  } elseif {[string match link_fault* $name] || [string match scan_* $name] || $name in {test_mode rst_n}} {
    lappend test $name
  }
}
place_group west M4 $begin $end {} [lsort -dictionary $register_port]
place_group west M6 $begin $end {} [lsort -dictionary $test]

# The tile's clock spine taps the quad at its south-west corner.
place_group south M5 1.5 3.5 {} clk

set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [llength [$bterm getBPins]] == 0} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing] > 0} {
  error "ports without a pin: [lrange $missing 0 9]"
}
