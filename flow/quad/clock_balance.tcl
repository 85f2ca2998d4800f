# The routers' registers are clocked their own insertion after their clock pins, so the top's
# registers get delay cells ahead of the top's tree until they are clocked with the routers'. The
# insertion is the slow view's longest clock tree path, which is within a few ps of the mean of the
# router's registers in its own run.
set block [ord::get_db_block]
estimate_parasitics -placement

proc clock_tree_path {lib_file cell} {
  set handle [open $lib_file]
  set text [read $handle]
  close $handle
  set start [string first "cell (\"$cell\")" $text]
  set at [string first "timing_type : max_clock_tree_path" $text $start]
  if {$start < 0 || $at < 0 || ![regexp -start $at {values\("([0-9.]+)} $text -> value]} {
    return ""
  }
  return $value
}

proc arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# routers' registers
set router_sum 0.0
set routers 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock] || $master in $::env(MEMORY_MASTERS)} {
    continue
  }
  if {![info exists insertion]} {
    foreach file $::env(SLOW_LIB_FILES) {
      if {![string match *.gz $file] && [set value [clock_tree_path $file $master]] ne ""} {
        set insertion $value
        break
      }
    }
    if {![info exists insertion]} {
      error "no clock tree path for $master in the slow libraries"
    }
  }
  set router_sum [expr {$router_sum + [arrival [$inst getName]/clk] + $insertion}]
  incr routers
}
set router_mean [expr {$router_sum / $routers}]

proc top_mean {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $::env(CLOCK_TRUNK_CLOCK)] -clock_pins -edge_triggered] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} {
      continue
    }
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}

# Delay cells go in, longest first, between the centre and the top's tree. A cell that would
# overshoot by more than the tolerance is taken out again and the next shorter one tried.
set top_buffer [$block findInst clock_top_buffer]
set delay_cells $::env(CLOCK_DELAY_CELLS)
set tolerance 10.0
set added 0
set gap [expr {$router_mean - [top_mean]}]
puts "cts: routers' registers at [format %.1f $router_mean] ps, the top's [format %.1f [expr {$router_mean - $gap}]] ps"
# The trunk is held against the tree builder and the repairs, and is freed for these edits alone.
set feed [[$top_buffer findITerm A] getNet]
$top_buffer setDoNotTouch 0
$feed setDoNotTouch 0
while {$gap > $tolerance && [llength $delay_cells] > 0} {
  set input [$top_buffer findITerm A]
  set feed [$input getNet]
  $feed setDoNotTouch 0
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $delay_cells 0]] clock_top_delay_${added}_buffer]
  set net [odb::dbNet_create $block clock_top_delay_$added]
  $net setSigType CLOCK
  $input disconnect
  [$cell findITerm A] connect $feed
  [$cell findITerm Y] connect $net
  $input connect $net
  $cell setLocation {*}[$top_buffer getLocation]
  $cell setPlacementStatus PLACED
  estimate_parasitics -placement
  set new_gap [expr {$router_mean - [top_mean]}]
  if {$new_gap < -$tolerance} {
    $input disconnect
    $input connect $feed
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
    set delay_cells [lrange $delay_cells 1 end]
    estimate_parasitics -placement
    continue
  }
  $feed setDoNotTouch 1
  $cell setDoNotTouch 1
  set gap $new_gap
  incr added
}
[[$top_buffer findITerm A] getNet] setDoNotTouch 1
$top_buffer setDoNotTouch 1
detailed_placement
estimate_parasitics -placement
puts "cts: $added delay cells ahead of the top's tree leave it [format %.1f $gap] ps ahead of the routers' registers"

# port nets held
# The repair that follows may remove a port's buffer and join the logic behind it to the port's own
# net, which leaves logic at the pin with no buffer (run quad-13 lost the buffers of apb_paddr[3] and
# apb_paddr[4] so). Each net between a port and its one buffer is held until the final stage. The
# scan ports reach their flops directly and stay free, so that hold can be mended on them.
set held_ports 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] in {clk pclk} || [llength [$net getITerms]] != 1} {
    continue
  }
  if {[string match BUF* [[[[lindex [$net getITerms] 0] getInst] getMaster] getName]]} {
    $net setDoNotTouch 1
    incr held_ports
  }
}
puts "cts: $held_ports port nets held"
