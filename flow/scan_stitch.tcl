set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A cell that only passes its input on, as the port and clock buffers do.
proc is_buffer {inst} {
  set master [$inst getMaster]
  return [regexp {^(BUF|HB)} [$master getName]]
}

# Loads of a net, looking through buffers.
proc loads_beyond_buffers {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[loads_beyond_buffers [$output getNet]]
        }
      }
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# The port that clocks a flop, found by walking back through clock gates and buffers.
proc clock_root {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 12 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

# scan flops by clock
set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root $inst]
  if {$root eq ""} {
    error "cannot trace the clock of [$inst getName]"
  }
  dict lappend flops $root $inst
}

# Synchroniser first stages take their data from another clock or from an asynchronous input. One
# must never end a chain, because the scan output would then carry a crossing to a port.
set async_patterns [expr {[info exists ::env(SCAN_ASYNC_INPUTS)] ? $::env(SCAN_ASYNC_INPUTS) : {}}]
set first_stages [dict create]
dict for {root members} $flops {
  foreach flop $members {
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
          foreach pattern $async_patterns {
            if {[string match $pattern [$bterm getName]]} {
              dict set first_stages [$flop getName] 1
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
            dict set first_stages [$flop getName] 1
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
  }
}

# free chain ports
# A scan_in whose net reaches no cell, past any port buffer, belongs to a chain of this level. The
# others pass through to hardened blocks, whose chains are stitched at their own level.
set free_ports {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [loads_beyond_buffers $net]] == 0} {
    lappend free_ports $index
  }
}
set free_ports [lsort -integer $free_ports]

# Chains by location: a serpentine over bands of the die, cut into runs of equal length. The bands
# run toward the edge with the scan pins, columns for a pin on the north or south edge and rows for
# one on the east or west edge, so that every run has an end near the pins.
proc serpentine {members band across} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set keyed {}
  foreach inst $members {
    lassign [$inst getLocation] x y
    if {$across eq "columns"} {
      lassign [list $y $x] x y
    }
    set row [expr {int($y / ($band * $dbu))}]
    set along [expr {$row % 2 == 0 ? $x : -$x}]
    lappend keyed [list $row $along $inst]
  }
  set sorted [lsort -integer -index 1 $keyed]
  set sorted [lsort -integer -index 0 $sorted]
  return [lmap item $sorted {lindex $item 2}]
}

proc connect_input {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return [$iterm getNet]
}

# A port without a buffer gets one of the flops' own Vt, placed at its pin, because every port that
# switches must be buffered.
proc port_buffer {bterm inside_net} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_$::scan_buffer_suffix]
  set name "scan_port_[regsub -all {\W} [$bterm getName] _]"
  set buffer [odb::dbInst_create $block $master $name]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  set port_net [$bterm getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "${name}_port"]
    $bterm connect $port_net
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $inside_net
  } else {
    [$buffer findITerm A] connect $inside_net
    [$buffer findITerm Y] connect $port_net
  }
}

# The scan output is held by a tie cell in the netlist, maybe behind a port buffer. The cell that
# drives it hands the port to the last flop.
proc drive_port {port_name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set port_net [$bterm getNet]
  if {$port_net ne "NULL"} {
    set driver [$port_net getFirstOutput]
    if {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
      connect_input [$driver getInst] A $net
      return
    }
    $bterm disconnect
  }
  port_buffer $bterm $net
}

# The scan input likewise, and the first flop is fed from behind its buffer.
proc chain_input {port_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set port_net [$bterm getNet]
  if {$port_net ne "NULL"} {
    foreach iterm [$port_net getITerms] {
      if {[is_buffer [$iterm getInst]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            return [$output getNet]
          }
        }
      }
    }
  }
  set net [odb::dbNet_create $block "scan_port_[regsub -all {\W} $port_name _]_in"]
  port_buffer $bterm $net
  return $net
}

set chains_by_domain $::env(SCAN_CHAINS)
set needed 0
foreach {root count} $chains_by_domain {
  incr needed $count
}
if {[llength $free_ports] != $needed} {
  error "found [llength $free_ports] free scan ports ($free_ports), SCAN_CHAINS asks for $needed"
}

set band 5.4
set flop_master [[lindex [dict get $flops [lindex $chains_by_domain 0]] 0] getMaster]
regexp {_(ASAP7_\w+)$} [$flop_master getName] -> ::scan_buffer_suffix
set report {}
foreach {root count} $chains_by_domain {
  if {![dict exists $flops $root]} {
    error "no scan flops on clock $root"
  }
  set pin [[lindex [[$block findBTerm "scan_out\[[lindex $free_ports 0]\]"] getBPins] 0] getBBox]
  set die [$block getDieArea]
  set to_edge [lsort -real -index 1 [list \
    [list columns [expr {min([$pin yMin] - [$die yMin], [$die yMax] - [$pin yMax])}]] \
    [list rows [expr {min([$pin xMin] - [$die xMin], [$die xMax] - [$pin xMax])}]]]]
  set order [serpentine [dict get $flops $root] $band [lindex $to_edge 0 0]]
  set total [llength $order]
  for {set chain 0} {$chain < $count} {incr chain} {
    set index [lindex $free_ports 0]
    set free_ports [lrange $free_ports 1 end]
    set members [lrange $order [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]

    # The end nearer the scan output pin ends the chain, since the last flop's clock-to-output
    # and wire count against that port's budget.
    set pin [[lindex [[$block findBTerm "scan_out\[$index\]"] getBPins] 0] getBBox]
    lassign [[lindex $members 0] getLocation] first_x first_y
    lassign [[lindex $members end] getLocation] last_x last_y
    set first_distance [expr {abs($first_x - [$pin xMin]) + abs($first_y - [$pin yMin])}]
    set last_distance [expr {abs($last_x - [$pin xMin]) + abs($last_y - [$pin yMin])}]
    if {$first_distance < $last_distance} {
      set members [lreverse $members]
    }

    # no first stage last
    for {set last [expr {[llength $members] - 1}]} {$last > 0} {incr last -1} {
      if {![dict exists $first_stages [[lindex $members $last] getName]]} {
        break
      }
    }
    if {$last == 0 && [dict exists $first_stages [[lindex $members 0] getName]]} {
      error "chain $index holds synchroniser first stages only"
    }
    set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]

    set net [chain_input "scan_in\[$index\]"]
    foreach flop $members {
      connect_input $flop SI $net
      set net [output_net $flop]
    }
    drive_port "scan_out\[$index\]" $net
    lappend report "chain $index: $root, [llength $members] flops, [[lindex $members 0] getName] to [[lindex $members end] getName]"
  }
}

# Tie cells left without a load are removed.
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}

puts "scan: [join $report "\nscan: "]"
if {[dict size $first_stages] > 0} {
  puts "scan: [dict size $first_stages] synchroniser first stages kept off the chain ends"
}
