source [file join [file dirname [info script]] .. edge_pins.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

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

# scan pins
# Each chain's pins stand in its own eighth of the south edge, where the stitcher's column bands for
# that chain begin and end, and where the quad's scan wires pass along the horizontal arm.
set chains [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*}]]
for {set chain 0} {$chain < $chains} {incr chain} {
  set centre [expr {($chain + 0.5) * $die_width / $chains}]
  place_group south M5 [expr {$centre - 1.0}] [expr {$centre + 1.0}] \
    [list [list "scan_out\[$chain\]" "scan_in\[$chain\]"]] {}
}

# inner horizontal edge
lassign [link_pairs yi] pairs singles
place_group south M5 [expr {0.03 * $die_width}] [expr {0.74 * $die_width}] $pairs $singles

# control at the inner corner
# The clock pin comes last, nearest the centre of the quad where its tree branches.
set control {}
foreach pattern {scan_en test_mode cfg_* epoch draining port_dead* set_busy* discard rst_n clk} {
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
