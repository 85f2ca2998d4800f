# Free tracks of a layer along one stretch of an edge, in microns. A track is free when it keeps a
# pitch clear of every supply strap on that layer, because the pin's wire leaves along the track,
# and when no pin stands on it yet on the same edge.
proc free_tracks {layer_name begin end edge} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
  set pitch [$layer getPitch]

  set straps {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer_name} {
          continue
        }
        if {$horizontal} {
          lappend straps [list [$wire yMin] [$wire yMax]]
        } else {
          lappend straps [list [$wire xMin] [$wire xMax]]
        }
      }
    }
  }

  set die [$block getDieArea]
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set on_edge [switch $edge {
          west { expr {[$box xMin] == [$die xMin]} }
          east { expr {[$box xMax] == [$die xMax]} }
          south { expr {[$box yMin] == [$die yMin]} }
          north { expr {[$box yMax] == [$die yMax]} }
        }]
        if {[[$box getTechLayer] getName] ne $layer_name || !$on_edge} {
          continue
        }
        if {$horizontal} {
          lappend straps [list [expr {[$box yMin] - $pitch / 2}] [expr {[$box yMax] + $pitch / 2}]]
        } else {
          lappend straps [list [expr {[$box xMin] - $pitch / 2}] [expr {[$box xMax] + $pitch / 2}]]
        }
      }
    }
  }

  set free {}
  foreach track $tracks {
    set position [expr {$track / double($dbu)}]
    if {$position < $begin || $position > $end} {
      continue
    }
    set clear 1
    foreach strap $straps {
      lassign $strap low high
      if {$track > $low - $pitch && $track < $high + $pitch} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend free $position
    }
  }
  return $free
}

# Place pairs on neighbouring tracks and single pins on one track each, spread evenly along a stretch.
proc place_group {edge layer begin end pairs singles} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set tracks [free_tracks $layer $begin $end $edge]
  set pitch [expr {[[[[ord::get_db] getTech] findLayer $layer] getPitch] / double($dbu)}]
  set groups [concat $pairs [lmap name $singles {list $name}]]
  set count [llength $groups]
  if {$count == 0} {
    return
  }
  set step [expr {double([llength $tracks] - 1) / $count}]
  if {$step < 2.0} {
    error "$edge edge, $begin to $end um: [llength $tracks] free $layer tracks for $count pin groups"
  }
  set previous -1
  set slot 0
  foreach group $groups {
    set index [expr {max(int($slot * $step), $previous + 1)}]
    set slot [expr {$slot + 1}]
    while {[llength $group] == 2 && $index + 1 < [llength $tracks]
           && [lindex $tracks $index+1] - [lindex $tracks $index] > 1.5 * $pitch} {
      incr index
    }
    if {$index + [llength $group] > [llength $tracks]} {
      error "$edge edge, $begin to $end um: out of $layer tracks at [lindex $group 0]"
    }
    foreach name $group {
      set position [lindex $tracks $index]
      switch $edge {
        west { set location [list [expr {[$die xMin] / double($dbu)}] $position] }
        east { set location [list [expr {[$die xMax] / double($dbu)}] $position] }
        south { set location [list $position [expr {[$die yMin] / double($dbu)}]] }
        north { set location [list $position [expr {[$die yMax] / double($dbu)}]] }
      }
      place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
      set previous $index
      incr index
    }
  }
}
