set_thread_count $::env(ECO_THREADS)
set results $::env(ECO_RESULTS)
set reports $::env(ECO_REPORTS)
file mkdir $results $reports

# revision A's routed database
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

define_corners slow fast
foreach corner {slow fast} {
  foreach file $::env(ECO_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $file
  }
}
source $::env(ECO_LAYER_RC)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)

# Only the nets that the ECO changes are routed again, and most of them run over 100 um. On the whole
# layer range about a quarter of the long ones ran on M2 for much of their length, at 46 ohm/um
# against 12 on M6 and M7, so the changed nets are routed globally on M4 to M7. The detailed route
# keeps M2 for the pins on M1. The global route holds back a tenth of each layer, not a quarter: every
# moved net crosses the horizontal arm's mouth, which a quarter left 1,846 tracks short, and with
# revision A's wires held the detailed router then took ten nets round by the south edge, up to 390 um
# between repeaters 127 um apart and over the slew limit.
set_routing_layers -signal M4-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.10

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc master {name} {
  set cell [[ord::get_db] findMaster $name]
  if {$cell eq "NULL"} {
    error "no cell $name"
  }
  return $cell
}

# The same cell in another size, with the threshold voltage of the old one.
proc sized {inst base} {
  regexp {_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> vt
  return [master ${base}_ASAP7_75t_$vt]
}

proc signal_iterms {inst} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

# arms between the routers
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set arm_right [microns [$die xMax]]
set channel_bottom 0.0
set channel_top [microns [$die yMax]]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "router"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] > $middle_x} {
    set arm_right [expr {min($arm_right, [microns [$box xMin]])}]
  }
  if {[$box yMax] < $middle_y} {
    set channel_bottom [expr {max($channel_bottom, [microns [$box yMax]])}]
  } else {
    set channel_top [expr {min($channel_top, [microns [$box yMin]])}]
  }
}
puts "eco: vertical arm ends at x $arm_right um, horizontal arm from $channel_bottom to $channel_top um"

# SE core port
# Each port has one port buffer, and the net on its far side runs to the network interface.
set ports {}
foreach bterm [$block getBTerms] {
  if {[string match core_se_* [$bterm getName]]} {
    lappend ports $bterm
  }
}
set buffer_of [dict create]
set inner_of [dict create]
foreach bterm $ports {
  set name [$bterm getName]
  set iterms [[$bterm getNet] getITerms]
  if {[llength $iterms] != 1} {
    error "port $name has [llength $iterms] cell pins on its net, not one port buffer"
  }
  set buffer [[lindex $iterms 0] getInst]
  set others [lsearch -all -inline -not -exact [signal_iterms $buffer] [lindex $iterms 0]]
  if {[llength $others] != 1} {
    error "port buffer [$buffer getName] of $name is not a buffer"
  }
  dict set buffer_of $name $buffer
  dict set inner_of $name [[lindex $others 0] getNet]
}
puts "eco: [llength $ports] ports of the SE core"

# cells as they stand, to find what the ECO changes
set masters_before [dict create]
set fill_masters {}
foreach inst [$block getInsts] {
  set cell [$inst getMaster]
  if {[$cell getType] eq "CORE_SPACER"} {
    if {[$cell getName] ni $fill_masters} {
      lappend fill_masters [$cell getName]
    }
    continue
  }
  dict set masters_before [$inst getName] [$cell getName]
}
set fill_masters [lsort $fill_masters]
remove_fillers

# revision A's wiring, kept aside
# The incremental global route drops the wires of some nets that no edit touches, clock nets among
# them, and the detailed route then wires them anew. Each net's wiring is copied here, and a net that
# the ECO doesn't route again gets its copy back before the detailed route.
set copies [dict create]
set holders {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set holder [odb::dbNet_create $block "eco_holder_[llength $holders]"]
  lappend holders $holder
  set copy [odb::dbWire_create $holder]
  $copy append [$net getWire]
  $copy detach
  dict set copies [$net getName] $copy
}
puts "eco: wiring of [dict size $copies] nets copied"

global_route -start_incremental

# pins on the east edge
# As on the west edge, the pins take the stretch from 5 um below to 5 um above the horizontal arm,
# two tracks apart. M4 takes as many as it holds, and M6 the rest with the control pins in the middle.
source $::env(ECO_EDGE_PINS)
set begin [expr {$channel_bottom - 5.0}]
set end [expr {$channel_top + 5.0}]
set data {}
foreach suffix {inj_data ej_data} {
  for {set bit 0} {$bit < 128} {incr bit} {
    lappend data "core_se_${suffix}\[$bit\]"
  }
}
set control {}
foreach bterm $ports {
  if {[$bterm getName] ni $data} {
    lappend control [$bterm getName]
  }
}
set on_m4 [expr {min([llength $data], ([llength [free_tracks M4 $begin $end east]] - 1) / 2)}]
set rest [lrange $data $on_m4 end]
set half [expr {[llength $rest] / 2}]
set on_m6 [concat [lrange $rest 0 [expr {$half - 1}]] $control [lrange $rest $half end]]
place_group east M4 $begin $end {} [lrange $data 0 [expr {$on_m4 - 1}]]
place_group east M6 $begin $end {} $on_m6
puts "eco: $on_m4 pins on M4 and [llength $on_m6] on M6"

# gates that stood at the old pins
# The placer left the first gate behind some inputs beside the old pins on the south edge, far from
# the rest of its logic, so that the moved path would run down to it and back. Such a gate moves to
# the middle of its other connections. Buffers are left to the next step.
proc location {inst} {
  lassign [$inst getLocation] x y
  return [list [microns $x] [microns $y]]
}

proc far_side {inst skip} {
  set points {}
  foreach iterm [signal_iterms $inst] {
    set net [$iterm getNet]
    if {$net eq $skip} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend points [location [$other getInst]]
      }
    }
  }
  return $points
}

set moved {}
foreach bterm $ports {
  set name [$bterm getName]
  if {[$bterm getIoType] ne "INPUT"} {
    continue
  }
  set buffer [dict get $buffer_of $name]
  set inner [dict get $inner_of $name]
  foreach iterm [$inner getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $buffer || [regexp {^(ICG|DFF|SDF|DHL|DLL|ASYNC|BUF|INV|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    set points [far_side $inst $inner]
    if {[llength $points] == 0} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
      lassign $point x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set target_x [expr {$sum_x / [llength $points]}]
    set target_y [expr {$sum_y / [llength $points]}]
    lassign [location $inst] x y
    if {abs($x - $target_x) + abs($y - $target_y) > 20.0} {
      puts "eco: [$inst getName] moved from $x $y um to the middle of its other connections"
      $inst setLocation [expr {round($target_x * $dbu)}] [expr {round($target_y * $dbu)}]
      lappend moved $inst
    }
  }
}

# port buffers and repeaters
# Each port buffer stands at its pin, as a plain buffer, and the net between it and the network
# interface gets repeaters one spacing apart along its path: west through the horizontal arm, no
# further than its mouth, and then down the vertical arm at the x of the cells that it reaches. The
# spacing is that of BUFx4f on M4 and M5 at SS (floorplan document, section Revision B). Behind some
# inputs revision A has a buffer with a single load beside the old pins, far below that load, so that
# the moved path would run down to it and back. Such a buffer splits nothing, so it counts as one of
# the net's repeaters and takes the next place along the path.
proc loads_of {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc distance {first second} {
  lassign $first first_x first_y
  lassign $second second_x second_y
  return [expr {abs($first_x - $second_x) + abs($first_y - $second_y)}]
}

proc stray_buffers {net} {
  set chain {}
  while {1} {
    set loads [loads_of $net]
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      break
    }
    foreach iterm [signal_iterms $inst] {
      if {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      }
    }
    set next [loads_of $output]
    if {[llength $next] != 1 || [distance [location $inst] [location [[lindex $next 0] getInst]]] <= 20.0} {
      break
    }
    lappend chain $inst
    set net $output
  }
  return [list $chain $net]
}

proc along {inside_x arm_y end_x end_y step} {
  set across [expr {$inside_x - $end_x}]
  if {$step <= $across} {
    return [list [expr {max($inside_x - $step, $::mouth_x)}] $arm_y]
  }
  set down [expr {min(max($step - $across, $arm_y - $::channel_bottom + 0.5), $arm_y - $end_y)}]
  return [list $end_x [expr {$arm_y - $down}]]
}

# free sites in a box, fillers already removed
proc free_sites {x_min y_min x_max y_max} {
  set block [ord::get_db_block]
  set lower [expr {round($x_min * $::dbu)}]
  set upper [expr {round($x_max * $::dbu)}]
  set total 0
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set left [expr {max($lower, [$box xMin])}]
    set right [expr {min($upper, [$box xMax])}]
    if {$right > $left && [$box yMin] >= round($y_min * $::dbu) && [$box yMax] <= round($y_max * $::dbu)} {
      set width [[$row getSite] getWidth]
      incr total [expr {($right - $left) / $width}]
      lappend rows [list $left $right [$box yMin] [$box yMax] $width]
    }
  }
  set taken 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] <= $lower || [$box xMin] >= $upper} {
      continue
    }
    foreach row $rows {
      lassign $row left right bottom top width
      if {[$box yMax] > $bottom && [$box yMin] < $top && [$box xMax] > $left && [$box xMin] < $right} {
        incr taken [expr {(min($right, [$box xMax]) - max($left, [$box xMin])) / $width}]
      }
    }
  }
  return [list $total [expr {$total - $taken}] [llength [lsort -unique [lmap row $rows {lindex $row 2}]]]]
}

set repeater_cell [master BUFx4f_ASAP7_75t_R]
set repeater_spacing 136.0
set inside_x [expr {[microns [$die xMax]] - 1.08 - 2.0}]
set mouth_x [expr {$arm_right + 1.0}]

# plan
set plans {}
set needed 0
set lowest_end $channel_bottom
set westmost_end $mouth_x
foreach bterm $ports {
  set name [$bterm getName]
  set buffer [dict get $buffer_of $name]
  set inner [dict get $inner_of $name]
  set pin_y [microns [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] yCenter]]
  set arm_y [expr {min(max($pin_y, $channel_bottom + 0.5), $channel_top - 0.5)}]

  set chain {}
  set last $inner
  if {[$bterm getIoType] eq "INPUT"} {
    lassign [stray_buffers $inner] chain last
  }
  set skip [concat $buffer $chain]
  set ends [lmap iterm [$last getITerms] {expr {[$iterm getInst] ni $skip ? [location [$iterm getInst]] : [continue]}}]
  set end_x [expr {[tcl::mathop::+ {*}[lmap point $ends {lindex $point 0}]] / [llength $ends]}]
  set end_y [expr {[tcl::mathop::+ {*}[lmap point $ends {lindex $point 1}]] / [llength $ends]}]
  if {$end_y >= $channel_bottom} {
    error "the path of $name ends north of the horizontal arm"
  }
  set length [expr {($inside_x - $end_x) + ($arm_y - $end_y)}]
  set places [expr {max(1, int(ceil($length / $repeater_spacing)) - 1)}]
  set added [expr {max(1, $places - [llength $chain])}]
  incr needed $added
  set lowest_end [expr {min($lowest_end, $end_y)}]
  set westmost_end [expr {min($westmost_end, $end_x)}]
  lappend plans [list $bterm $buffer $inner $chain $pin_y $arm_y $end_x $end_y $length $added]
}
set lengths [lmap plan $plans {lindex $plan 8}]
puts "eco: moved paths planned at [format %.1f [tcl::mathfunc::min {*}$lengths]] to\
  [format %.1f [tcl::mathfunc::max {*}$lengths]] um, $needed repeaters to add at a spacing of $repeater_spacing um"
lassign [free_sites $mouth_x $channel_bottom $inside_x $channel_top] total free rows
puts "eco: horizontal arm east of its mouth, $rows rows: $free of $total sites free"
lassign [free_sites $westmost_end $lowest_end $arm_right $channel_bottom] total free rows
puts "eco: vertical arm from x [format %.2f $westmost_end] um to its east side, $rows rows: $free of $total sites free"

# edit
set repeaters {}
set strays {}
set planned [dict create]
set spaced {}
set index 0
foreach plan $plans {
  lassign $plan bterm buffer inner chain pin_y arm_y end_x end_y length added
  set step [expr {$length / ($added + [llength $chain] + 1)}]

  $buffer setLocation [expr {round($inside_x * $dbu)}] [expr {round($pin_y * $dbu)}]
  lappend moved $buffer
  if {[$bterm getIoType] eq "INPUT"} {
    $buffer swapMaster [sized $buffer BUFx4f]
  } else {
    $buffer swapMaster [sized $buffer BUFx2]
  }

  set number [expr {$added + 1}]
  foreach stray $chain {
    lassign [along $inside_x $arm_y $end_x $end_y [expr {$number * $step}]] x y
    $stray setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    dict set planned $stray [list $x $y]
    lappend moved $stray
    lappend strays $stray
    incr number
  }

  # the first net leaves the port buffer, the last is revision A's net to the interface
  set nets {}
  for {set number 1} {$number <= $added} {incr number} {
    lappend nets [odb::dbNet_create $block "eco_net_[expr {$index + $number - 1}]"]
  }
  lappend nets $inner
  foreach iterm [$buffer getITerms] {
    if {[$iterm getNet] eq $inner} {
      $iterm disconnect
      $iterm connect [lindex $nets 0]
    }
  }
  for {set number 1} {$number <= $added} {incr number} {
    lassign [along $inside_x $arm_y $end_x $end_y [expr {$number * $step}]] x y
    set repeater [odb::dbInst_create $block $repeater_cell "eco_repeater_$index"]
    incr index
    $repeater setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $repeater setPlacementStatus PLACED
    dict set planned $repeater [list $x $y]
    set near [lindex $nets [expr {$number - 1}]]
    set far [lindex $nets $number]
    if {[$bterm getIoType] eq "INPUT"} {
      [$repeater findITerm A] connect $near
      [$repeater findITerm Y] connect $far
    } else {
      [$repeater findITerm Y] connect $near
      [$repeater findITerm A] connect $far
    }
    lappend repeaters $repeater
  }
  if {[$bterm getName] ni $data} {
    lappend spaced [$bterm getNet] {*}$nets
  }
}

# spacing of the control nets
# The control ports' paths carry the most logic of the moved paths (the valid input reaches the entry
# registers through an adder), and the coupling of their nets to wires on the next tracks moved their
# slack by 15 ps between two routes of the same edit. Their nets take twice the spacing.
create_ndr -name eco_spaced -spacing {M2:M7 *2}
foreach net $spaced {
  assign_ndr -ndr eco_spaced -net [$net getName]
}
puts "eco: [llength $spaced] nets of the control ports at twice the spacing"
puts "eco: [llength $moved] cells moved, [llength $strays] of them buffers from the old pins, [llength $repeaters] repeaters added"

# drivers of the output nets
# The network interface's last inverter or buffer now drives 110 to 190 um to the repeater.
set resized_drivers 0
foreach repeater $repeaters {
  set net [[$repeater findITerm A] getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || $driver in $repeaters || $driver in $moved} {
    continue
  }
  set name [[$driver getMaster] getName]
  if {[regexp {^INVx[12]_} $name]} {
    $driver swapMaster [sized $driver INVx4]
    incr resized_drivers
  } elseif {[regexp {^(HB\dxp67|BUFx2)_} $name]} {
    $driver swapMaster [sized $driver BUFx4f]
    incr resized_drivers
  }
}
puts "eco: $resized_drivers output drivers resized"

# timing of the moved paths
proc core_paths {delay corner} {
  set paths {}
  foreach direction {input output} {
    set selected [get_ports core_se_* -filter "direction == $direction"]
    set from_to [expr {$direction eq "input" ? "-from" : "-to"}]
    lappend paths {*}[find_timing_paths $from_to $selected -path_delay $delay -scenes $corner \
      -group_path_count 1000 -endpoint_path_count 1]
  }
  return $paths
}

proc report_core {stage} {
  foreach {check delay corner} {setup max slow hold min fast} {
    set worst ""
    foreach path [core_paths $delay $corner] {
      if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
        set worst $path
      }
    }
    puts "eco: $stage, worst $check on the moved paths [format %.1f [get_property $worst slack]] ps at\
      $corner, [get_full_name [get_property $worst startpoint]] to [get_full_name [get_property $worst endpoint]]"
  }
}

proc write_core_paths {file} {
  set handle [open $file w]
  foreach path [core_paths max slow] {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts $handle "[format %.1f [get_property $path slack]] $start $end"
  }
  close $handle
  report_checks -from [get_ports core_se_* -filter "direction == input"] -path_delay max -scenes slow \
    -fields {cap slew} -digits 1 > $file.inputs
  report_checks -to [get_ports core_se_* -filter "direction == output"] -path_delay max -scenes slow \
    -fields {cap slew} -digits 1 > $file.outputs
}

# legalisation and routing of the changed cells
# A cell that only took another threshold voltage keeps its footprint, pins and wires. Every other
# changed cell is legalised while the rest are locked, so that the rest of the placement and its
# wiring stand, and its nets and those of the moved pins lose their wires and are routed again.
proc reshaped {inst} {
  set name [$inst getName]
  if {![dict exists $::masters_before $name] || $inst in $::moved} {
    return 1
  }
  regsub {_ASAP7_75t_\w+$} [dict get $::masters_before $name] {} before
  regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] {} after
  return [expr {$before ne $after}]
}

proc settle {changed extra_nets stage} {
  set block [ord::get_db_block]
  set placed [lmap inst $changed {expr {[reshaped $inst] ? $inst : [continue]}}]
  set locked {}
  foreach inst [$block getInsts] {
    if {$inst ni $placed && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  lappend ::placed_anew {*}$placed
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set nets $extra_nets
  foreach inst $placed {
    foreach iterm [signal_iterms $inst] {
      lappend nets [$iterm getNet]
    }
  }
  set nets [lsort -unique $nets]
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $::reports/congestion_$stage.rpt
  estimate_parasitics -global_routing
  puts "eco: $stage, [llength $changed] cells changed, [llength $placed] legalised,\
    [llength $nets] nets routed again"
  return $nets
}

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]
      || $inst in $moved} {
    lappend changed $inst
  }
}
set placed_anew {}
set rerouted [settle $changed [lmap bterm $ports {$bterm getNet}] edit]
report_core "after the edit"

# repeaters as legalised
set west {}
set farthest 0.0
dict for {inst point} $planned {
  lassign $point planned_x planned_y
  lassign [location $inst] x y
  set farthest [expr {max($farthest, [distance $point [list $x $y]])}]
  if {$x < $arm_right && $y >= $channel_bottom} {
    lappend west [$inst getName]
  }
}
set vertical [llength [lmap inst [dict keys $planned] {expr {[lindex [location $inst] 1] < $channel_bottom ? $inst : [continue]}}]]
puts "eco: [dict size $planned] repeaters and buffers from the old pins placed, $vertical of them in the vertical arm,\
  [llength $west] west of the horizontal arm's mouth $west, the farthest [format %.2f $farthest] um from its planned place"

# flit outputs
# Under revision B's 476 ps, revision A's layout leaves bit 102 of every flit output about 1 ps short,
# behind the hold buffer that drives its pin. A cell on a flit output path under the margin takes its
# SLVT twin, which keeps its footprint, pins and wires.
set margin 10.0
set mesh_swapped {}
foreach path [find_timing_paths -to [get_ports flit_out_*] -path_delay max -scenes slow \
    -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
  foreach point [get_property $path points] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {[llength $cell] == 0} {
      continue
    }
    set inst [$block findInst [get_full_name $cell]]
    if {$inst eq "NULL" || $inst in $mesh_swapped || [regexp {^(ICG|DFF|SDF|DHL|DLL|ASYNC)} [[$inst getMaster] getName]]} {
      continue
    }
    if {[regexp {^(\w+)_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] -> base]} {
      $inst swapMaster [master ${base}_ASAP7_75t_SL]
      lappend mesh_swapped $inst
    }
  }
}
puts "eco: [llength $mesh_swapped] cells on flit outputs under $margin ps took their SLVT twin:\
  [lmap inst $mesh_swapped {$inst getName}]"

# setup repair by resizing
# On a path that misses, hold buffers become plain buffers and the port buffer and repeater grow first,
# and in later rounds the other cells take the SLVT twin of their size, from the third round also the
# register at the end of the path, for its shorter setup time. None of this adds a cell. Clock gates
# and the launching registers keep their cells.
# The rounds are judged on the global route's estimate, under 25 ps for a path from an input port and
# 50 ps for a path to an output port. The estimate lay from 119 ps below to 75 ps above the flat
# timing of the quad with its four routers on the moved paths (quad-b-06 and quad-b-07), so no margin
# on it bounds a path's slack: these rounds make the changes that need placing and routing, with the
# margins of quad-b-07, and the repair on the extraction below decides.
set margin 25.0
set output_margin 50.0
set resized {}
for {set round 1} {$round <= 4} {incr round} {
  set failing {}
  foreach path [core_paths max slow] {
    set limit [expr {[get_property [get_property $path endpoint] direction] eq "output" ? $output_margin : $margin}]
    if {[get_property $path slack] < $limit} {
      lappend failing $path
    }
  }
  if {[llength $failing] == 0} {
    break
  }
  global_route -start_incremental
  set swapped {}
  foreach path $failing {
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {[llength $cell] == 0} {
        continue
      }
      set inst [$block findInst [get_full_name $cell]]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock] || $inst in $swapped} {
        continue
      }
      set name [[$inst getMaster] getName]
      set last [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
      set capturing [expr {[get_full_name $cell] eq $last && $round > 2}]
      if {[regexp {^(ICG|DHL|DLL|ASYNC)} $name] || ([regexp {^(DFF|SDF)} $name] && !$capturing)} {
        continue
      }
      if {[regexp {^HB\dxp67_} $name]} {
        $inst swapMaster [sized $inst BUFx2]
        lappend swapped $inst
      } elseif {[regexp {^BUFx4f_} $name] && ($inst in $repeaters || $inst in $moved)} {
        $inst swapMaster [sized $inst BUFx8]
        lappend swapped $inst
      } elseif {$round > 1 && [regexp {^BUFx8_} $name] && ($inst in $repeaters || $inst in $moved)} {
        $inst swapMaster [sized $inst BUFx12f]
        lappend swapped $inst
      } elseif {$round > 1 && [regexp {^(\w+)_ASAP7_75t_(R|L)$} $name -> base]} {
        $inst swapMaster [master ${base}_ASAP7_75t_SL]
        lappend swapped $inst
      }
    }
  }
  lappend resized {*}$swapped
  lappend rerouted {*}[settle $swapped {} repair_$round]
  report_core "setup repair round $round, [llength $swapped] cells resized"
}
write_core_paths $reports/core_paths_global_route.txt
set rerouted [lsort -unique $rerouted]
set resized [lsort -unique $resized]
puts "eco: [llength $moved] cells moved, [llength $repeaters] repeaters added,\
  [expr {[llength $changed] - [llength $moved] - [llength $repeaters]}] resized in the edit and\
  [llength $resized] in the repair, [llength $rerouted] nets routed again"

# detailed routing
# The detailed router moves sound wires of other nets aside to make room, clock nets included, and
# neither dont_touch nor fixed wiring keeps it off them. So every net that keeps its wiring is held as
# special wiring while the changed nets are routed, and takes its wiring back afterwards. Where a cell
# was placed anew, the signal nets whose wires on M1 or M2 cross it are left to the router, since their
# tracks may be the only way into the cell's pins. A signal net in a violation of one round is left to
# the router in the next.
set tile [expr {2 * $dbu}]
set new_cells [dict create]
foreach inst [lsort -unique $placed_anew] {
  set box [$inst getBBox]
  set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lassign $area x_min y_min x_max y_max
  for {set x [expr {$x_min / $tile}]} {$x <= $x_max / $tile} {incr x} {
    for {set y [expr {$y_min / $tile}]} {$y <= $y_max / $tile} {incr y} {
      dict lappend new_cells $x,$y $area
    }
  }
}

proc low_level {shape} {
  if {[$shape isVia]} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    return [expr {[[$via getBottomLayer] getRoutingLevel] <= 1}]
  }
  return [expr {[[$shape getTechLayer] getRoutingLevel] <= 2}]
}

proc crosses_new_cell {shape} {
  for {set x [expr {[$shape xMin] / $::tile}]} {$x <= [$shape xMax] / $::tile} {incr x} {
    for {set y [expr {[$shape yMin] / $::tile}]} {$y <= [$shape yMax] / $::tile} {incr y} {
      if {![dict exists $::new_cells $x,$y]} {
        continue
      }
      foreach area [dict get $::new_cells $x,$y] {
        lassign $area x_min y_min x_max y_max
        if {[$shape xMin] < $x_max && [$shape xMax] > $x_min && [$shape yMin] < $y_max && [$shape yMax] > $y_min} {
          return 1
        }
      }
    }
  }
  return 0
}

set routed_again [dict create]
foreach net $rerouted {
  dict set routed_again [$net getName] 1
}
set restored 0
foreach name [dict keys $copies] {
  set net [$block findNet $name]
  if {[dict exists $routed_again $name]} {
    odb::dbWire_destroy [dict get $copies $name]
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  [dict get $copies $name] attach $net
  incr restored
}
foreach holder $holders {
  odb::dbNet_destroy $holder
}
puts "eco: $restored nets given revision A's wiring again"

# Held as special wiring, a net loses its non-default rule's spacing, and the changed nets took the
# tracks that the clock tree's double spacing had kept clear, which added up to 11 fF to a clock net
# and 30 ps to the insertion delay. Each held wire of such a net on M4 to M7, where the changed nets
# run, is flanked by blockages as wide as the rule's spacing, since the router lays wires up to a
# blockage's edge. On M2 and M3 the clock wires reach their pins, where other nets' wires lie within
# the rule's spacing.
proc flank {net shape} {
  set layer [$shape getTechLayer]
  set rule [[$net getNonDefaultRule] getLayerRule $layer]
  if {$rule eq "NULL" || [$layer getRoutingLevel] < 4} {
    return {}
  }
  set extra [$rule getSpacing]
  if {$extra <= [$layer getSpacing]} {
    return {}
  }
  set block [ord::get_db_block]
  set x_min [$shape xMin]
  set y_min [$shape yMin]
  set x_max [$shape xMax]
  set y_max [$shape yMax]
  if {$x_max - $x_min >= $y_max - $y_min} {
    return [list [odb::dbObstruction_create $block $layer $x_min [expr {$y_min - $extra}] $x_max $y_min] \
      [odb::dbObstruction_create $block $layer $x_min $y_max $x_max [expr {$y_max + $extra}]]]
  }
  return [list [odb::dbObstruction_create $block $layer [expr {$x_min - $extra}] $y_min $x_min $y_max] \
    [odb::dbObstruction_create $block $layer $x_max $y_min [expr {$x_max + $extra}] $y_max]]
}

set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held [dict create]
set kept_clear {}
set released [dict create]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  set crossing 0
  if {[$net getSigType] ne "CLOCK"} {
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[low_level $shape] && [crosses_new_cell $shape]} {
        set crossing 1
        break
      }
    }
  }
  if {$crossing} {
    dict set released [$net getName] "crosses a cell placed anew"
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      if {[$net getNonDefaultRule] ne "NULL"} {
        lappend kept_clear {*}[flank $net $shape]
      }
    }
  }
  $wire detach
  $net setSpecial
  dict set held [$net getName] $wire
}
puts "eco: [dict size $held] nets hold their wiring, [dict size $released] left to the router beside cells placed anew,\
  [llength $kept_clear] blockages keep their non-default spacing"

proc give_back {name} {
  set net [[ord::get_db_block] findNet $name]
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
  [dict get $::held $name] attach $net
  dict unset ::held $name
}

# tracks kept clear
# The moved nets took the M7 tracks beside the net from core_sw_inj_valid's port buffer, on the
# quad's worst path, and slowed it by coupling. Those tracks are blocked while the changed nets are
# routed.
set m7 [[ord::get_db_tech] findLayer M7]
set pitch [$m7 getPitch]
set half [expr {[$m7 getWidth] / 2}]
foreach port {core_sw_inj_valid} {
  set net [[[lindex [[[$block findBTerm $port] getNet] getITerms] 0] getInst] findITerm Y]
  set net [$net getNet]
  foreach special [$net getSWires] {
    foreach box [$special getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      foreach side {-1 1} {
        set track [expr {$x + $side * $pitch}]
        lappend kept_clear [odb::dbObstruction_create $block $m7 [expr {$track - $half}] [$box yMin] \
          [expr {$track + $half}] [$box yMax]]
      }
    }
  }
  puts "eco: M7 tracks beside [$net getName] kept clear"
}

# The control nets go first where the router can be told so, through the tool's hook.
if {[info exists ::env(ECO_ROUTE_HOOK)]} {
  source $::env(ECO_ROUTE_HOOK)
} else {
  proc first_nets_options {nets} {
    return {}
  }
}
set drc $reports/5_route_drc.rpt
for {set round 1} {$round <= 3} {incr round} {
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $drc -verbose 1 \
    {*}[first_nets_options $spaced]
  file copy -force $drc $reports/5_route_drc_round$round.rpt
  # violations against the blockages go with them
  set handle [open $drc]
  set items {}
  foreach line [split [read $handle] "\n"] {
    if {[string match "*srcs:*" $line] && ![string match "*obstruction*" $line]} {
      lappend items {*}[regexp -all -inline {net:\S+} $line]
    }
  }
  close $handle
  set names [lsort -unique [lmap item $items {string range $item 4 end}]]
  set freed {}
  set again {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    if {[dict exists $held $name]} {
      if {[$net getSigType] ne "CLOCK" && $round < 3} {
        give_back $name
        dict set released $name "in a violation of round $round"
        lappend freed $name
      }
    } elseif {$round < 3 && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend again $name
    }
  }
  puts "eco: detailed route round $round, [llength $names] nets in violations, [llength $freed] held nets\
    left to the router: $freed"
  if {[llength $freed] + [llength $again] == 0} {
    break
  }
}
foreach obstruction $kept_clear {
  odb::dbObstruction_destroy $obstruction
}
foreach name [dict keys $held] {
  give_back $name
}
set handle [open $reports/eco_released_nets.txt w]
dict for {name cause} $released {
  puts $handle "$name $cause"
}
close $handle

# The report is written again from the wiring as it now stands, held wiring included.
drt::check_drc -output_file $drc
set handle [open $drc]
set left [regexp -all {violation type} [read $handle]]
close $handle
puts "eco: $left violations left after the detailed route"

# setup repair on the routed layout's extraction
# After the detailed route the moved paths are timed on the extraction of the routed layout, with the
# rule file that the final checks use, and a path under its margin takes SLVT twins along its length,
# the register at its end included: they keep the footprint, the pins and the wires, so nothing is
# placed or routed again. The margins cover the most that the flat timing of the quad with its four
# routers read below this extraction on any moved path of quad-b-06 and quad-b-07: 27.4 ps on a path
# from an input port and 50.2 ps on a path to an output port (runs/eco-quad-b.rst, section Repair
# margins), hence 30 ps and 55 ps. Sign-off's quad-level slack lay at most 28.2 ps below it.
set extracted_margin 30.0
set extracted_output_margin 55.0
extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
write_spef $reports/eco_extracted.spef
foreach corner {slow fast} {
  read_spef -corner $corner $reports/eco_extracted.spef
}
report_core "on the extraction of the routed layout"
set vt_swapped {}
for {set round 1} {$round <= 8} {incr round} {
  set failing {}
  foreach path [core_paths max slow] {
    set limit [expr {[get_property [get_property $path endpoint] direction] eq "output" ?
      $extracted_output_margin : $extracted_margin}]
    if {[get_property $path slack] < $limit} {
      lappend failing $path
    }
  }
  if {[llength $failing] == 0} {
    break
  }
  set swapped {}
  foreach path $failing {
    set last [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {[llength $cell] == 0} {
        continue
      }
      set inst [$block findInst [get_full_name $cell]]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock] || $inst in $swapped} {
        continue
      }
      set name [[$inst getMaster] getName]
      if {[regexp {^(ICG|DHL|DLL|ASYNC)} $name] || ([regexp {^(DFF|SDF)} $name] && [get_full_name $cell] ne $last)} {
        continue
      }
      if {[regexp {^(\w+)_ASAP7_75t_(R|L)$} $name -> base]} {
        $inst swapMaster [master ${base}_ASAP7_75t_SL]
        lappend swapped $inst
      }
    }
  }
  if {[llength $swapped] == 0} {
    puts "eco: extracted repair round $round, [llength $failing] moved paths under their margin and no cell\
      left to swap"
    break
  }
  lappend vt_swapped {*}$swapped
  report_core "extracted repair round $round, [llength $swapped] cells took their SLVT twin"
}
set vt_swapped [lsort -unique $vt_swapped]
puts "eco: [llength $vt_swapped] cells took their SLVT twin on the extraction:\
  [lmap inst $vt_swapped {$inst getName}]"
write_core_paths $reports/core_paths_extracted.txt

# fill and supplies
filler_placement $fill_masters
global_connect

write_db $results/6_1_fill.odb
write_sdc $results/6_1_fill.sdc
