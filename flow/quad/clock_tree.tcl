source [file join [file dirname [info script]] .. cts_detach.tcl]

set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set ::buffer_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_CELL)]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc clock_buffer {name x y input_net} {
  set buffer [odb::dbInst_create [ord::get_db_block] $::buffer_master ${name}_buffer]
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $buffer setPlacementStatus PLACED
  lappend ::clock_structure $buffer $net
  return $net
}

# core clock port and its net
set clock [get_clocks $::env(CLOCK_TRUNK_CLOCK)]
set port [$block findBTerm [get_full_name [lindex [get_property $clock sources] 0]]]
set port_net [$port getNet]
set pin_box [$port getBBox]
set pin_x [um [$pin_box xCenter]]
set pin_y [um [$pin_box yCenter]]

# routers off the port's net, with the centre of the cross between them
set routers {}
set west 0.0
set east [um [$die xMax]]
set south 0.0
set north [um [$die yMax]]
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] in $::env(MEMORY_MASTERS)} {
    continue
  }
  lappend routers $iterm
  set box [$inst getBBox]
  if {[$box xCenter] < [$die xCenter]} {
    set west [expr {max($west, [um [$box xMax]])}]
  } else {
    set east [expr {min($east, [um [$box xMin]])}]
  }
  if {[$box yCenter] < [$die yCenter]} {
    set south [expr {max($south, [um [$box yMax]])}]
  } else {
    set north [expr {min($north, [um [$box yMin]])}]
  }
}
if {[llength $routers] != 4} {
  error "the clock port reaches [llength $routers] routers, expected four"
}
foreach iterm $routers {
  $iterm disconnect
}
set centre_x [expr {($west + $east) / 2.0}]
set centre_y [expr {($south + $north) / 2.0}]

# trunk
# The trunk runs from the pin up the west ring to the horizontal channel and along the channel to
# the centre, with a buffer at the pin and then at even steps.
set ::clock_structure {}
set ring_x [expr {[um [$die xMin]] + 2.5}]
set legs [list [list $ring_x $pin_y $ring_x $centre_y] [list $ring_x $centre_y $centre_x $centre_y]]
set length [expr {abs($centre_y - $pin_y) + abs($centre_x - $ring_x)}]
set steps [expr {int(ceil($length / $::env(CLOCK_TRUNK_STEP)))}]
set net [clock_buffer clock_trunk_0 $pin_x [expr {$pin_y + 1.0}] $port_net]
for {set step 1} {$step <= $steps} {incr step} {
  set along [expr {$length * $step / $steps}]
  set first [expr {abs($centre_y - $pin_y)}]
  if {$along <= $first} {
    set x $ring_x
    set y [expr {$pin_y + ($centre_y > $pin_y ? $along : -$along)}]
  } else {
    set x [expr {$ring_x + ($along - $first)}]
    set y $centre_y
  }
  set net [clock_buffer clock_trunk_$step $x $y $net]
}
set centre_net $net

# branches
# Each router's branch buffer stands at the centre, offset toward its router, and drives the
# router's clock pin, so the four branches are alike.
foreach iterm $routers {
  set inst [$iterm getInst]
  set box [$iterm getBBox]
  set x [expr {$centre_x + ([um [$box xCenter]] < $centre_x ? -2.0 : 2.0)}]
  set y [expr {$centre_y + ([um [$box yCenter]] < $centre_y ? -1.0 : 1.0)}]
  set branch [clock_buffer "clock_branch_[regsub -all {\W+} [$inst getName] _]" $x $y $centre_net]
  $iterm connect $branch
}

# top registers
# The top's own tree hangs below the centre too, so that it starts where the branches start.
set top_net [clock_buffer clock_top $centre_x [expr {$centre_y + 2.0}] $centre_net]
foreach iterm [$port_net getITerms] {
  if {[$iterm getInst] eq [$block findInst clock_trunk_0_buffer]} {
    continue
  }
  $iterm disconnect
  $iterm connect $top_net
}

# The tree builder and the repairs keep the trunk and the branches as they are.
foreach {buffer net} $::clock_structure {
  $buffer setDoNotTouch 1
  if {$net ne $top_net} {
    $net setDoNotTouch 1
  }
}
puts "cts: trunk of [expr {$steps + 1}] buffers over [format %.1f $length] um to ([format %.2f $centre_x], [format %.2f $centre_y]), four branches and the top's tree below it"
