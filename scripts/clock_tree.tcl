set clock_report [open $::env(TARGETS_CLOCK_OUT) w]
set clock_corner $::env(TARGETS_CORNER)
set insertion_limit 650.0
set skew_limit 120.0

proc tell {text} {
  puts $::clock_report $text
  puts $text
}

proc group_of {name} {
  if {[regexp {^(u_router_(nw|ne|sw|se))/} $name -> copy]} {
    return $copy
  }
  return top
}

# Arrivals are late and rising at the register, so they carry the 5 % late derate. Insertion is the
# latest of them and skew their spread.
set clock_problems {}
if {!$::clock_tree_built} {
  lappend clock_problems "the clocks are ideal, since the databases have no tree"
}
set_propagated_clock [all_clocks]

set clock_rows {}
foreach clock {clk pclk} {
  set arrivals [dict create]
  set memory_arrivals {}
  set untreed 0
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set name [get_full_name $pin]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
      lappend clock_problems "$name has no clock arrival"
      continue
    }
    set reference [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fake* $reference]} {
      lappend memory_arrivals $arrival
      continue
    }
    set net [get_nets -of_objects $pin]
    set net_name [get_full_name $net]
    if {![info exists driven($net_name)]} {
      set driven($net_name) [llength [get_pins -quiet -of_objects $net -filter "direction == output"]]
    }
    if {$driven($net_name) == 0} {
      incr untreed
    }
    dict lappend arrivals [group_of $name] $arrival
  }
  if {[dict size $arrivals] == 0} {
    lappend clock_problems "no register is clocked by $clock"
    continue
  }
  if {$untreed > 0} {
    lappend clock_problems "$untreed registers on $clock take the clock straight from a port"
  }

  set all {}
  dict for {group values} $arrivals {
    lappend all {*}$values
  }
  set insertion [tcl::mathfunc::max {*}$all]
  set skew [expr {$insertion - [tcl::mathfunc::min {*}$all]}]
  tell [format "clock %s at %s: %d registers, insertion %.1f ps (limit %.0f), skew %.1f ps (limit %.0f)" \
    $clock $clock_corner [llength $all] $insertion $insertion_limit $skew $skew_limit]
  foreach group {u_router_nw u_router_ne u_router_sw u_router_se top} {
    if {![dict exists $arrivals $group]} {
      continue
    }
    set values [dict get $arrivals $group]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    tell [format "  %-12s %6d registers, arrival %.1f to %.1f ps, spread %.1f ps" \
      $group [llength $values] $low $high [expr {$high - $low}]]
  }
  if {[llength $memory_arrivals] > 0} {
    tell [format "  %-12s %6d memories, arrival %.1f to %.1f ps, not judged" memories [llength $memory_arrivals] \
      [tcl::mathfunc::min {*}$memory_arrivals] [tcl::mathfunc::max {*}$memory_arrivals]]
  }
  lappend clock_rows [list $clock $insertion $skew]
}

# verdict
set clock_misses {}
foreach row $clock_rows {
  lassign $row clock insertion skew
  if {$insertion > $insertion_limit} {
    lappend clock_misses [list insertion $clock $insertion $insertion_limit]
  }
  if {$skew > $skew_limit} {
    lappend clock_misses [list skew $clock $skew $skew_limit]
  }
}
foreach problem $clock_problems {
  tell "cannot judge: $problem"
}
if {[llength $clock_problems] > 0} {
  tell [format "pending: %-34s not measured at %s, %s (%s)" \
    "quad_clock_tree_${clock_corner}" $clock_corner [lindex $clock_problems 0] $::env(TARGETS_SOURCE)]
} else {
  foreach miss $clock_misses {
    lassign $miss kind clock value limit
    tell [format "pending: %-34s flat clock %s of %s %.1f ps at %s against %.0f ps (%s)" \
      "quad_${clock}_${kind}_${clock_corner}_ps" $kind $clock $value $clock_corner $limit $::env(TARGETS_SOURCE)]
  }
}
set clock_figures [join [lmap row $clock_rows {format "%s insertion %.1f ps, skew %.1f ps" {*}$row}] "; "]
if {[llength $clock_misses] == 0 && [llength $clock_problems] == 0} {
  tell "PASS clock tree $clock_corner: $clock_figures"
} else {
  tell "FAIL clock tree $clock_corner: $clock_figures"
}
close $clock_report
