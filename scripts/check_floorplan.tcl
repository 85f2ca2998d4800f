set level $::env(CHECK_LEVEL)
set config $::env(CHECK_CONFIG)

# flow settings
set settings [dict create]
set handle [open $config]
foreach line [split [read $handle] \n] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $handle

foreach file $::env(CHECK_LEFS) {
  read_lef $file
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc check {ok what} {
  if {$ok} {
    puts "pass  $what"
  } else {
    puts "FAIL  $what"
    incr ::failures
  }
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# centres of database boxes and rectangles alike
proc mid_x {box} {
  return [expr {([$box xMin] + [$box xMax]) / 2.0}]
}
proc mid_y {box} {
  return [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# cells by kind
set macros {}
set cells {}
set taps {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[string match TAPCELL* [$master getName]]} {
    lappend taps $inst
  } elseif {![$master isFiller]} {
    lappend cells $inst
  }
}
proc of_master {insts name} {
  set matching {}
  foreach inst $insts {
    if {[[$inst getMaster] getName] eq $name} {
      lappend matching $inst
    }
  }
  return $matching
}

# The side of a macro that carries its signal pins, in the die's frame.
proc pin_side {inst} {
  set box [$inst getBBox]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set sum_x [expr {$sum_x + [mid_x $pin] - [mid_x $box]}]
    set sum_y [expr {$sum_y + [mid_y $pin] - [mid_y $box]}]
    incr count
  }
  set mean_x [expr {$sum_x / $count / ([$box xMax] - [$box xMin])}]
  set mean_y [expr {$sum_y / $count / ([$box yMax] - [$box yMin])}]
  if {abs($mean_x) > abs($mean_y)} {
    return [expr {$mean_x < 0 ? "west" : "east"}]
  }
  return [expr {$mean_y < 0 ? "south" : "north"}]
}

# A strip in front of a macro's pins must lie in the core and be free of other macros.
proc faces_logic {inst depth} {
  set box [$inst getBBox]
  set reach [expr {int($depth * $::dbu)}]
  switch [pin_side $inst] {
    west { set strip [list [expr {[$box xMin] - $reach}] [$box yMin] [$box xMin] [$box yMax]] }
    east { set strip [list [$box xMax] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]] }
    south { set strip [list [$box xMin] [expr {[$box yMin] - $reach}] [$box xMax] [$box yMin]] }
    north { set strip [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $reach}]] }
  }
  lassign $strip x0 y0 x1 y1
  set core [$::block getCoreArea]
  if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
    return 0
  }
  foreach other $::macros {
    if {$other eq $inst} {
      continue
    }
    set b [$other getBBox]
    if {[$b xMin] < $x1 && [$b xMax] > $x0 && [$b yMin] < $y1 && [$b yMax] > $y0} {
      return 0
    }
  }
  return 1
}

# the edge of the die that a pin lies on
proc pin_edge {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set die [$::block getDieArea]
  set distances [list \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  set best ""
  foreach {edge distance} $distances {
    if {$best eq "" || $distance < $best_distance} {
      set best $edge
      set best_distance $distance
    }
  }
  return $best
}

proc pin_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [um [mid_x $box]] [um [mid_y $box]]]
}

proc pin_layer {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [[$box getTechLayer] getName]
}

# every port whose name matches lies on the given edge, inside an optional stretch of it
proc pins_on {pattern edge {low -1e9} {high 1e9}} {
  set count 0
  set wrong {}
  foreach bterm [$::block getBTerms] {
    if {![string match $pattern [$bterm getName]] || [$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    incr count
    lassign [pin_centre $bterm] x y
    set along [expr {$edge in {north south} ? $x : $y}]
    if {[pin_edge $bterm] ne $edge || $along < $low || $along > $high} {
      lappend wrong [$bterm getName]
    }
  }
  check [expr {$count > 0 && [llength $wrong] == 0}] \
    "pins $pattern ($count) on the $edge edge[expr {$low > -1e9 ? [format " from %.1f to %.1f um" $low $high] : ""}][expr {[llength $wrong] ? ", not [lrange $wrong 0 2]" : ""}]"
}

# Cells keep out of the halo round every macro.
proc keep_outs {halo} {
  set reach [expr {int($halo * $::dbu) - 1}]
  set intruders {}
  foreach macro $::macros {
    set b [$macro getBBox]
    foreach cell $::cells {
      set c [$cell getBBox]
      if {[$c xMin] < [$b xMax] + $reach && [$c xMax] > [$b xMin] - $reach
          && [$c yMin] < [$b yMax] + $reach && [$c yMax] > [$b yMin] - $reach} {
        lappend intruders [$cell getName]
      }
    }
  }
  check [expr {[llength $intruders] == 0}] \
    "no cell within $halo um of a macro[expr {[llength $intruders] ? ", [llength $intruders] do, such as [lindex $intruders 0]" : ""}]"
}

# Every cell has a tap within 30 um in its own row.
proc tap_reach {limit} {
  set rows [dict create]
  foreach tap $::taps {
    lassign [$tap getLocation] x y
    dict lappend rows $y [mid_x [$tap getBBox]]
  }
  set far {}
  foreach cell $::cells {
    lassign [$cell getLocation] x y
    set centre [mid_x [$cell getBBox]]
    set nearest 1e12
    if {[dict exists $rows $y]} {
      foreach tap [dict get $rows $y] {
        set nearest [expr {min($nearest, abs($tap - $centre))}]
      }
    }
    if {$nearest > $limit * $::dbu} {
      lappend far [$cell getName]
    }
  }
  check [expr {[llength $far] == 0}] \
    "every cell within $limit um of a tap in its row[expr {[llength $far] ? ", [llength $far] not, such as [lindex $far 0]" : ""}]"
}

proc routing_layers {low high} {
  check [expr {[dict get $::settings MIN_ROUTING_LAYER] eq $low && [dict get $::settings MAX_ROUTING_LAYER] eq $high}] \
    "signal routing from $low to $high in the flow settings"
  set top [[$::tech findLayer $high] getRoutingLevel]
  set above {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && [[$::tech findLayer [pin_layer $bterm]] getRoutingLevel] > $top} {
      lappend above [$bterm getName]
    }
  }
  check [expr {[llength $above] == 0}] "no signal pin above $high"
}

proc supply_pins {layer} {
  set layers {}
  foreach name {VDD VSS} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
      lappend layers none
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  set layers [lsort -unique $layers]
  check [expr {$layers eq $layer}] "supply pins on $layer only (found $layers)"
}

# Scan chains, traced from each scan input through buffers to SI pins and on from each flop's QN,
# until the scan output. Returns the flops in order, or an error text.
proc forward {net} {
  set found {}
  set frontier [list $net]
  set seen [dict create]
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      if {[dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend found [list port [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
          lappend found [list flop $inst]
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        } elseif {[[$inst getMaster] isBlock] && [string match scan_in* [[$iterm getMTerm] getName]]} {
          lappend found [list block "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
      }
    }
    set frontier $next
  }
  return $found
}

proc trace_chain {index} {
  set bterm [$::block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return [list error "scan_in\[$index\] is missing or open"]
  }
  set flops {}
  set net [$bterm getNet]
  while {[llength $flops] < 100000} {
    set found [forward $net]
    if {[llength $found] != 1} {
      return [list error "after [llength $flops] flops it reaches [llength $found] scan pins"]
    }
    lassign [lindex $found 0] kind item
    switch $kind {
      port {
        if {$item ne "scan_out\[$index\]"} {
          return [list error "it ends at $item"]
        }
        return [list flops $flops]
      }
      block {
        return [list block $item]
      }
    }
    lappend flops $item
    set net [[$item findITerm QN] getNet]
    if {$net eq "NULL"} {
      return [list error "[$item getName] has no QN net"]
    }
  }
  return [list error "it loops"]
}

proc clock_root {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# A synchroniser's first stage takes its D from another clock or an asynchronous input.
proc first_stage {flop async} {
  set root [clock_root $flop]
  set frontier [list [[$flop findITerm D] getNet]]
  set seen [dict create]
  for {set depth 0} {$depth < 4 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL" || [dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach bterm [$net getBTerms] {
        foreach pattern $async {
          if {[string match $pattern [$bterm getName]]} {
            return 1
          }
        }
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
        continue
      }
      set inst [$driver getInst]
      if {[string match SDF* [[$inst getMaster] getName]]} {
        if {[clock_root $inst] ne $root} {
          return 1
        }
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend next [$input getNet]
        }
      }
    }
    set frontier $next
  }
  return 0
}

# The scan enable reaches every scan flop through a tree of buffers and inverter pairs, with no net
# of the tree loading more than 64 flops.
proc scan_enable_tree {flops} {
  set bterm [$::block findBTerm scan_en]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    check 0 "scan_en drives a tree"
    return
  }
  set reached 0
  set inverted 0
  set widest 0
  set frontier [list [list [$bterm getNet] 0]]
  set seen [dict create]
  while {[llength $frontier] > 0} {
    set next {}
    foreach item $frontier {
      lassign $item net parity
      if {[dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      set loads 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SE"} {
          incr reached
          incr loads
          if {$parity} {
            incr inverted
          }
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
          set flip [expr {[string match *INV* $master] ? !$parity : $parity}]
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [list [$output getNet] $flip]
            }
          }
        }
      }
      set widest [expr {max($widest, $loads)}]
    }
    set frontier $next
  }
  check [expr {$reached == [llength $flops] && $inverted == 0}] \
    "scan_en reaches all [llength $flops] scan enables uninverted ($reached reached, $inverted inverted)"
  check [expr {$widest <= 64}] "scan_en is a tree, at most 64 flops on a net ($widest)"
}

proc scan_chains {chains async} {
  set all_flops {}
  set plain {}
  foreach cell $::cells {
    set name [[$cell getMaster] getName]
    if {[string match SDF* $name]} {
      lappend all_flops $cell
    } elseif {[string match DFF* $name] || [string match DHL* $name] || [string match DLL* $name]} {
      lappend plain [$cell getName]
    }
  }
  check [expr {[llength $plain] == 0}] "every flop is a scan flop[expr {[llength $plain] ? ", [llength $plain] are not" : ""}]"

  set stitched 0
  dict for {index clock} $chains {
    lassign [trace_chain $index] kind result
    if {$kind eq "block" || $clock eq "block"} {
      check [expr {$kind eq "block" && $clock eq "block"}] "chain $index passes to a router ($kind $result)"
      continue
    }
    if {$kind eq "error"} {
      check 0 "chain $index: $result"
      continue
    }
    set clocks [lsort -unique [lmap flop $result {clock_root $flop}]]
    set last [lindex $result end]
    check [expr {$clocks eq $clock}] "chain $index holds [llength $result] flops on clock $clock (found $clocks)"
    check [expr {![first_stage $last $async]}] "chain $index does not end on a synchroniser's first stage"
    incr stitched [llength $result]
  }
  check [expr {$stitched == [llength $all_flops]}] "all [llength $all_flops] scan flops are on a chain ($stitched are)"
  scan_enable_tree $all_flops
}

if {$level eq "router"} {
  # outline and utilization
  check [expr {$die_height - $die_width > 10.0 && $die_height - $die_width < 18.0}] \
    [format "router about 14 um taller than wide (%.2f x %.2f um)" $die_width $die_height]
  set cell_area 0.0
  foreach inst [concat $cells $macros] {
    set cell_area [expr {$cell_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
  }
  set utilization [expr {100.0 * $cell_area / ([um [$core dx]] * [um [$core dy]])}]
  check [expr {$utilization >= 50.0 && $utilization <= 66.0}] \
    [format "utilization %.1f %% of the core, cells and memories, within 50 to 66 %% once placed" $utilization]

  # memories
  set buffers [of_master $macros fakeregfile_128x64]
  set tables [of_master $macros fakeram7_256x32]
  check [expr {[llength $buffers] == 8 && [llength $tables] == 2}] \
    "8 flit buffer and 2 table memories ([llength $buffers] and [llength $tables])"
  set touching [dict create west 0 east 0 south 0 north 0]
  foreach inst $buffers {
    set box [$inst getBBox]
    foreach {edge gap} [list west [expr {[$box xMin] - [$core xMin]}] east [expr {[$core xMax] - [$box xMax]}] \
                          south [expr {[$box yMin] - [$core yMin]}] north [expr {[$core yMax] - [$box yMax]}]] {
      if {$gap >= 0 && $gap < 0.1 * $dbu} {
        dict incr touching $edge
      }
    }
  }
  check [expr {[dict values $touching] eq {2 2 2 2}}] "two flit buffers against each core edge ($touching)"
  foreach inst [concat $buffers $tables] {
    set orientation [$inst getOrient]
    set on_track [expr {([[$inst getBBox] yMin] % 48) == 0}]
    check [expr {$orientation in {R0 MY} && $on_track}] \
      "[$inst getName] $orientation with its pins on M4 tracks"
    check [faces_logic $inst 3.0] "[$inst getName] faces logic on its [pin_side $inst] side"
  }
  if {[llength $tables] == 2} {
    lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $tables] left right
    check [expr {[pin_side $left] eq "east" && [pin_side $right] eq "west"}] "route tables face each other"
  }
  keep_outs [dict get $settings MACRO_ROWS_HALO_X]
  tap_reach 30

  # pins
  pins_on xo_* west
  pins_on yo_* north
  pins_on xi_* east [expr {0.33 * $die_height}] $die_height
  pins_on lc_* east 0 [expr {0.33 * $die_height}]
  pins_on yi_* south 0 [expr {0.76 * $die_width}]
  foreach pattern {cfg_* clk rst_n epoch draining port_dead* set_busy* discard scan_en test_mode} {
    pins_on $pattern south [expr {0.76 * $die_width}] $die_width
  }
  for {set chain 0} {$chain < 8} {incr chain} {
    pins_on "scan_*\\\[$chain\\\]" south [expr {$chain * $die_width / 8}] [expr {($chain + 1) * $die_width / 8}]
  }
  foreach port {xi yi} {
    set apart {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {![string match ${port}_*_out* $name]} {
        continue
      }
      set partner [$block findBTerm [string map {_out _in} $name]]
      if {$partner eq "NULL"} {
        continue
      }
      lassign [pin_centre $bterm] x0 y0
      lassign [pin_centre $partner] x1 y1
      set pitch [um [[$tech findLayer [pin_layer $bterm]] getPitch]]
      if {abs(abs($x1 - $x0) + abs($y1 - $y0) - $pitch) > 0.002} {
        lappend apart $name
      }
    }
    check [expr {[llength $apart] == 0}] \
      "$port outputs and inputs alternate one track apart[expr {[llength $apart] ? ", not [lrange $apart 0 2]" : ""}]"
  }

  routing_layers M2 M6
  supply_pins M6

  set chains [dict create]
  for {set index 0} {$index < 8} {incr index} {
    dict set chains $index clk
  }
  scan_chains $chains {}
}

if {$level eq "quad"} {
  lassign [dict get $settings DIE_AREA] x0 y0 x1 y1
  check [expr {abs($die_width - $die_height) < 0.1 && abs($die_width - ($x1 - $x0)) < 0.01}] \
    [format "square outline of the flow's %.2f um (%.2f x %.2f um)" [expr {$x1 - $x0}] $die_width $die_height]

  # routers in the corners, mirrored so that their outer edges face the die edge
  set routers [of_master $macros router]
  check [expr {[llength $routers] == 4}] "four routers"
  set wanted {west,north R0 east,north MY west,south MX east,south R180}
  set boxes [dict create]
  foreach router $routers {
    set box [$router getBBox]
    set side_x [expr {[mid_x $box] < [mid_x $die] ? "west" : "east"}]
    set side_y [expr {[mid_y $box] < [mid_y $die] ? "south" : "north"}]
    dict set boxes $side_x,$side_y $box
    check [expr {[$router getOrient] eq [dict get $wanted $side_x,$side_y]}] \
      "router [$router getName] in the $side_y-$side_x corner is [$router getOrient]"
  }

  # channels
  if {[dict size $boxes] == 4} {
    set ring [list \
      [um [expr {[[dict get $boxes west,north] xMin] - [$die xMin]}]] \
      [um [expr {[$die xMax] - [[dict get $boxes east,south] xMax]}]] \
      [um [expr {[[dict get $boxes west,south] yMin] - [$die yMin]}]] \
      [um [expr {[$die yMax] - [[dict get $boxes east,north] yMax]}]]]
    set horizontal [um [expr {[[dict get $boxes west,north] yMin] - [[dict get $boxes west,south] yMax]}]]
    set vertical [um [expr {[[dict get $boxes east,north] xMin] - [[dict get $boxes west,north] xMax]}]]
    check [expr {[tcl::mathfunc::max {*}$ring] <= 12.0}] "ring channel at most 12 um ($ring)"
    check [expr {$horizontal <= 12.0}] [format "horizontal arm, a plain channel, at most 12 um (%.2f um)" $horizontal]
    check [expr {$vertical >= 35.0 && $vertical <= 45.0}] [format "vertical arm about 40 um (%.2f um)" $vertical]

    # Everything of the top but port buffers lies in the vertical arm.
    set arm_left [[dict get $boxes west,north] xMax]
    set arm_right [[dict get $boxes east,north] xMin]
    set outside {}
    foreach cell $cells {
      set box [$cell getBBox]
      if {[regexp {^(BUF|INV|HB|TIE)} [[$cell getMaster] getName]]} {
        continue
      }
      if {[$box xMax] <= $arm_left || [$box xMin] >= $arm_right} {
        lappend outside [$cell getName]
      }
    }
    check [expr {[llength $outside] <= 0.01 * [llength $cells]}] \
      "top logic in the vertical arm ([llength $outside] of [llength $cells] cells outside, at most 1 %)"
    set queues [of_master $macros fakeregfile_128x64]
    set astray {}
    foreach inst $queues {
      set box [$inst getBBox]
      if {[$box xMin] < $arm_left || [$box xMax] > $arm_right} {
        lappend astray [$inst getName]
      }
      check [faces_logic $inst 3.0] "[$inst getName] faces logic on its [pin_side $inst] side"
    }
    check [expr {[llength $queues] == 8 && [llength $astray] == 0}] "eight queue memories in the arm"
    set arm_left [um $arm_left]
    set arm_right [um $arm_right]
  }
  keep_outs [dict get $settings MACRO_ROWS_HALO_X]
  tap_reach 30

  # pins
  foreach {link edge} {n north e east s south w west} {
    pins_on *_${link}\[01\]_* $edge
    pins_on credit_*_${link}\[01\]* $edge
  }
  pins_on core_n* north $arm_left $arm_right
  pins_on core_s* south $arm_left $arm_right
  foreach pattern {apb_* link_fault* scan_* test_mode rst_n pclk presetn} {
    pins_on $pattern west
  }
  pins_on clk south 0 10.0

  routing_layers M2 M7
  supply_pins M9
  set grid_layers {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          if {![$wire isVia]} {
            lappend grid_layers [[$wire getTechLayer] getName]
          }
        }
      }
    }
  }
  set grid_layers [lsort -unique $grid_layers]
  check [expr {"M8" in $grid_layers && "M9" in $grid_layers}] "power grid on M8 and M9 ($grid_layers)"

  set chains [dict create]
  for {set index 0} {$index < 32} {incr index} {
    dict set chains $index block
  }
  foreach index {32 33 34 35} {
    dict set chains $index clk
  }
  dict set chains 36 pclk
  scan_chains $chains {link_fault* rst_n presetn}
}

puts "$failures failed"
exit [expr {$failures > 0}]
