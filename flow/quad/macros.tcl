source [file join [file dirname [info script]] .. trace.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set ring $::env(QUAD_RING)

# Each router is known by the boundary link on its xo port: w0 north-west, e0 north-east, w1
# south-west and e1 south-east. The orientations turn every copy's outer edges to the die edge.
set corners {w0 {nw R0} e0 {ne MY} w1 {sw MX} e1 {se R180}}
set routers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "router"} {
    continue
  }
  set net [[$inst findITerm xo_flit_in_valid] getNet]
  set link ""
  foreach bterm [$net getBTerms] {
    regexp {^flit_in_(\w\d)_valid$} [$bterm getName] -> link
  }
  if {![dict exists $corners $link]} {
    error "router [$inst getName] has its xo port on '$link', not on a boundary link of a corner"
  }
  lassign [dict get $corners $link] corner orientation
  dict set routers $corner [list $inst $orientation]
}
if {[dict size $routers] != 4} {
  error "expected four routers, found [dict size $routers]"
}

# routers in the corners
set sample [lindex [dict get $routers nw] 0]
set router_width [expr {[[$sample getMaster] getWidth] / double($dbu)}]
set router_height [expr {[[$sample getMaster] getHeight] / double($dbu)}]
set left [expr {$die_left + $ring}]
set right [expr {$die_right - $ring - $router_width}]
set bottom [expr {$die_bottom + $ring}]
set top [expr {$die_top - $ring - $router_height}]
foreach {corner x y} [list nw $left $top ne $right $top sw $left $bottom se $right $bottom] {
  lassign [dict get $routers $corner] inst orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# queue memories by the core port that feeds them, low half nearest the centre
set queues [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  set found [feeding_ports $inst {^core_(nw|ne|sw|se)_inj_data\[(\d+)\]$}]
  set cores [lsort -unique [lmap item $found {lindex $item 0}]]
  if {[llength $cores] != 1} {
    error "memory [$inst getName] is fed by cores {$cores}, expected exactly one"
  }
  set bits [lmap item $found {lindex $item 1}]
  set mean_bit [expr {[tcl::mathop::+ {*}$bits] / double([llength $bits])}]
  dict lappend queues [lindex $cores 0] [list $mean_bit $inst]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}
proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

# The x of a memory whose M4 pins lie across no M5 track, found by stepping one site at a time
# away from the router. A track over a pin column draws the router to a via there, whose M4
# enclosure reaches the memory's own supply stripes 48 nm in, and the east column flush against
# its routers left 1,300 spacing violations so.
proc clear_of_tracks {inst x orientation step} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [$inst getMaster]
  set width [$master getWidth]
  set edges {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {$orientation eq "MY"} {
          lappend edges [expr {$width - [$box xMax]}] [expr {$width - [$box xMin]}]
        } else {
          lappend edges [$box xMin] [$box xMax]
        }
      }
    }
  }
  set low [tcl::mathfunc::min {*}$edges]
  set high [tcl::mathfunc::max {*}$edges]
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer M5]]
  lassign [$grid getGridPatternX 0] origin count pitch
  for {set tries 0} {$tries < 8} {incr tries} {
    set left [expr {round($x * $dbu)}]
    set first [expr {int(ceil(double($left + $low - $origin) / $pitch))}]
    if {$origin + $first * $pitch > $left + $high} {
      return $x
    }
    set x [expr {$x + $step}]
  }
  error "no place for [$inst getName] with its pins clear of the M5 tracks"
}

# Each network interface's pair stands against its router's inner edge, next to the local port's
# pins, with its own pins toward the middle of the arm. Standing at most a few sites off flush leaves
# no row piece between memory and router.
foreach corner {nw ne sw se} {
  if {![dict exists $queues $corner] || [llength [dict get $queues $corner]] != 2} {
    error "core $corner needs exactly two queue memories"
  }
  lassign [lmap item [lsort -real -index 0 [dict get $queues $corner]] {lindex $item 1}] low high
  set router [lindex [dict get $routers $corner] 0]
  set box [$router getBBox]
  set width [expr {[[$low getMaster] getWidth] / double($dbu)}]
  set height [expr {[[$low getMaster] getHeight] / double($dbu)}]
  if {$corner in {nw sw}} {
    set orientation MY
    set x [clear_of_tracks $low [snap_up [expr {[$box xMax] / double($dbu)}] 0.054] $orientation 0.054]
  } else {
    set orientation R0
    set x [clear_of_tracks $low [snap_down [expr {[$box xMin] / double($dbu) - $width}] 0.054] $orientation -0.054]
  }
  if {$corner in {nw ne}} {
    set y_low [snap_up [expr {[$box yMin] / double($dbu)}] 0.048]
    set y_high [expr {$y_low + $height}]
  } else {
    set y_low [snap_down [expr {[$box yMax] / double($dbu) - $height}] 0.048]
    set y_high [expr {$y_low - $height}]
  }
  foreach inst [list $low $high] y [list $y_low $y_high] {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
  }
}

# The horizontal arm is a plain channel. A soft blockage keeps logic out of it and leaves room
# for the port buffers and repeaters of the wires that cross it.
set north_box [[lindex [dict get $routers nw] 0] getBBox]
set south_box [[lindex [dict get $routers sw] 0] getBBox]
set channel_bottom [expr {[$south_box yMax] / double($dbu)}]
set channel_top [expr {[$north_box yMin] / double($dbu)}]
set arm_left [expr {[$north_box xMax] / double($dbu)}]
set arm_right [expr {[[[lindex [dict get $routers ne] 0] getBBox] xMin] / double($dbu)}]
create_blockage -region [list $die_left $channel_bottom $arm_left $channel_top] -soft
create_blockage -region [list $arm_right $channel_bottom $die_right $channel_top] -soft
