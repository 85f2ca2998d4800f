foreach file $::env(CHECK_LEFS) {
  read_lef $file
}
read_def $::env(GOOD_DEF)
set block [ord::get_db_block]
set core [$block getCoreArea]

# a west flit buffer turned to face the die edge
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64" && [[$inst getBBox] xMin] == [$core xMin]} {
    set x [[$inst getBBox] xMin]
    set y [[$inst getBBox] yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation $x $y
    break
  }
}

# an xo pin moved to the north edge
set die [$block getDieArea]
place_pin -pin_name {xo_flit_in_data[0]} -layer M5 -location [list 60.0 [expr {[$die yMax] / 1000.0}]] \
  -force_to_die_boundary

# a chain cut open, and the same flop taken off the scan enable
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    [$inst findITerm SE] disconnect
    break
  }
}

# a cell dropped next to a memory
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
    set box [$inst getBBox]
    break
  }
}
foreach inst [$block getInsts] {
  if {[string match NAND2* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$box xMax] + 200}] [$box yMin]
    break
  }
}

write_def $::env(BAD_DEF)
