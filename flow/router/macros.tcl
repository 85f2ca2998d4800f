source [file join [file dirname [info script]] .. trace.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]

# The memory pins sit at 0.060 + 0.144k from the origin, so a y on the 0.048 grid keeps them on M4
# tracks in R0 and MY. x goes to the placement site.
proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}
proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

# memory pairs by port
set pairs [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  set found [feeding_ports $inst {^(xo|yo|xi|yi)_flit_in_data\[(\d+)\]$}]
  set port_names [lsort -unique [lmap item $found {lindex $item 0}]]
  if {[llength $port_names] != 1} {
    error "memory [$inst getName] is fed by ports {$port_names}, expected exactly one mesh port"
  }
  set bits [lmap item $found {lindex $item 1}]
  set mean_bit [expr {[tcl::mathop::+ {*}$bits] / double([llength $bits])}]
  dict lappend pairs [lindex $port_names 0] [list $mean_bit $inst]
}
foreach port {xo yo xi yi} {
  if {![dict exists $pairs $port] || [llength [dict get $pairs $port]] != 2} {
    error "mesh port $port needs exactly two memories"
  }
  dict set pairs $port [lmap item [lsort -real -index 0 [dict get $pairs $port]] {lindex $item 1}]
}

set sample [lindex [dict get $pairs xo] 0]
set memory_width [expr {[[$sample getMaster] getWidth] / double($dbu)}]
set memory_height [expr {[[$sample getMaster] getHeight] / double($dbu)}]

proc place_memory {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# xo column on the west edge, pins east, low half below
set left [snap_up $core_left 0.054]
set middle [snap [expr {$core_bottom + 0.5 * $core_height}] 0.048]
lassign [dict get $pairs xo] low high
place_memory $low $left [expr {$middle - $memory_height}] MY
place_memory $high $left $middle MY

# xi column on the east edge, pins west, above the local port pins at the inner corner
set left [snap_down [expr {$core_right - $memory_width}] 0.054]
set middle [snap [expr {$core_bottom + 0.66 * $core_height}] 0.048]
lassign [dict get $pairs xi] low high
place_memory $low $left [expr {$middle - $memory_height}] R0
place_memory $high $left $middle R0

# In each back-to-back pair the low memory stands 0.432 um west of flush, eight sites, which keeps
# its pins on the same M3 and M5 tracks. Flush, the site grid left 10 nm between the two memories,
# which broke the metal spacing rule on M1 to M3. A shift of two sites, the other memory's way,
# left its pins where the router could not reach them cleanly.
set pair_shift 0.432

# yo pair back to back on the north edge, pins west and east
set centre [snap [expr {$core_left + 0.5 * $core_width}] 0.054]
set bottom [snap_down [expr {$core_top - $memory_height}] 0.048]
lassign [dict get $pairs yo] low high
place_memory $low [expr {[snap_down [expr {$centre - $memory_width}] 0.054] - $pair_shift}] $bottom R0
place_memory $high $centre $bottom MY

# yi pair back to back on the south edge, west of the control pins at the inner corner
set centre [snap [expr {$core_left + 0.375 * $core_width}] 0.054]
set bottom [snap_up $core_bottom 0.048]
lassign [dict get $pairs yi] low high
place_memory $low [expr {[snap_down [expr {$centre - $memory_width}] 0.054] - $pair_shift}] $bottom R0
place_memory $high $centre $bottom MY

# route tables in the middle, facing each other across the lookup logic
set tables {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
    lappend tables [list [$inst getName] $inst]
  }
}
set tables [lmap item [lsort -index 0 $tables] {lindex $item 1}]
if {[llength $tables] != 2} {
  error "expected two route tables, found [llength $tables]"
}
set table_width [expr {[[[lindex $tables 0] getMaster] getWidth] / double($dbu)}]
set table_height [expr {[[[lindex $tables 0] getMaster] getHeight] / double($dbu)}]
set table_gap 20.0
set centre [expr {$core_left + 0.5 * $core_width}]
set bottom [snap [expr {$core_bottom + 0.5 * ($core_height - $table_height)}] 0.048]
place_memory [lindex $tables 0] [snap_down [expr {$centre - 0.5 * $table_gap - $table_width}] 0.054] $bottom MY
place_memory [lindex $tables 1] [snap_up [expr {$centre + 0.5 * $table_gap}] 0.054] $bottom R0
