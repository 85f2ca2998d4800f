set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Free tracks of a layer along one stretch of an edge, in microns. A track is free when it keeps a
# pitch clear of every supply strap on that layer, because the pin's wire leaves along the track.
proc free_tracks {layer_name begin end} {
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

# Flit and credit bits of one port, each output with the input of the same bit. Low data bits come
# first, then the control bits and credits, then the high data bits.
proc link_pairs {port} {
  set block [ord::get_db_block]
  set pairs {}
  set singles {}
  set control 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp "^${port}_(flit|credit)_out(_\\w+)?(\\\[(\\d+)\\\])?\$" $name -> kind field index bit]} {
      continue
    }
    set partner [string map {_out _in} $name]
    if {$field eq "_data"} {
      set key [expr {$bit < 64 ? $bit : $bit + 100}]
    } else {
      set key [expr {64 + [incr control]}]
    }
    if {[$block findBTerm $partner] ne "NULL"} {
      lappend pairs [list $key $name $partner]
    } else {
      lappend singles $name
    }
  }
  set inputs [lmap item $pairs {lindex $item 2}]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match ${port}_*_in* $name] && $name ni $inputs} {
      lappend singles $name
    }
  }
  set ordered [lmap item [lsort -integer -index 0 $pairs] {lrange $item 1 2}]
  return [list $ordered [lsort -dictionary $singles]]
}

# Place pairs on neighbouring tracks and single pins on one track each, spread evenly along a stretch.
proc place_group {edge layer begin end pairs singles} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set tracks [free_tracks $layer $begin $end]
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

set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# outer edges
lassign [link_pairs xo] pairs singles
place_group west M6 [expr {0.04 * $die_height}] [expr {0.96 * $die_height}] $pairs $singles
lassign [link_pairs yo] pairs singles
place_group north M5 [expr {0.04 * $die_width}] [expr {0.96 * $die_width}] $pairs $singles

# inner vertical edge, local port at the inner corner
lassign [link_pairs xi] pairs singles
place_group east M6 [expr {0.35 * $die_height}] [expr {0.97 * $die_height}] $pairs $singles
lassign [link_pairs lc] pairs singles
place_group east M6 [expr {0.02 * $die_height}] [expr {0.31 * $die_height}] $pairs $singles

# inner horizontal edge
lassign [link_pairs yi] pairs singles
place_group south M5 [expr {0.03 * $die_width}] [expr {0.74 * $die_width}] $pairs $singles

# control at the inner corner
# Scan pins come first, nearest the west channel of the quad, and the clock pin last, nearest the
# centre of the quad where its tree branches.
set control {}
foreach pattern {scan_in* scan_out* scan_en test_mode cfg_* epoch draining port_dead* set_busy* discard rst_n clk} {
  set matched {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name] && $name ni $control} {
      lappend matched $name
    }
  }
  lappend control {*}[lsort -dictionary $matched]
}
place_group south M5 [expr {0.78 * $die_width}] [expr {0.98 * $die_width}] {} $control

# every port must have its pin by now
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [llength [$bterm getBPins]] == 0} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing] > 0} {
  error "ports without a pin: [lrange $missing 0 9]"
}
