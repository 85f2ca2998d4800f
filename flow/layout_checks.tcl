set block [ord::get_db_block]
set out $::env(CHECK_REPORTS)

# macros inside the core, on the grid, apart and fixed
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set handle [open $out/macros.txt w]
puts $handle "macros [llength $macros]"
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts $handle "illegal $name not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts $handle "illegal $name outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    puts $handle "illegal $name off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts $handle "illegal $name overlaps [$other getName]"
    }
  }
}
close $handle
set handle [open $out/placement.txt w]
if {[catch {check_placement -verbose} message]} {
  puts $handle "illegal placement: $message"
} else {
  puts $handle "legal placement"
}
close $handle

# supplies
set handle [open $out/supplies.txt w]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts $handle "unconnected [$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -net [$net getName] -error_file $out/grid_[$net getName].txt} message]} {
      puts $handle "grid [$net getName] $message"
    } else {
      puts $handle "grid [$net getName] connected"
    }
  }
}
close $handle

# every signal net with two or more pins has wires
set handle [open $out/routing.txt w]
set nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  incr nets
  if {[$net getWire] eq "NULL"} {
    puts $handle "unrouted [$net getName]"
  }
}
puts $handle "nets $nets"
close $handle
