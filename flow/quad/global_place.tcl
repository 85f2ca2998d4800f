# port buffers
# The quad's ports get their buffers only now, each at its pin. Placed with the rest, the buffers of
# the boundary links left the 5 um ring, whose rows fill only a sliver of the placer's bins, and
# drew their wires along the die edge into the arm. The cell is named, because the smallest buffer
# that the cell list allows is a hold buffer.
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R
set block [ord::get_db_block]
set core [$block getCoreArea]
set inset [expr {[$block getDbUnitsPerMicron] / 2}]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] ne "SIGNAL" || $net eq "NULL"} {
    continue
  }
  set buffer ""
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq ""} {
    continue
  }
  set pin [$bterm getBBox]
  set x [expr {min(max([$pin xMin], [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max([$pin yMin], [$core yMin] + $inset), [$core yMax] - $inset)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

source [file join [file dirname [info script]] .. scan_stitch.tcl]

# A port's old net keeps the port's name once the chains take the port, here the tie that fed
# scan_out[32] and a register's constant input. A netlist writer joins nets to ports by name, so
# such a net is renamed.
foreach net [$block getNets] {
  set bterm [$block findBTerm [$net getName]]
  if {$bterm ne "NULL" && [$bterm getNet] ne $net} {
    set name "[regsub -all {\W+} [$net getName] _]_net"
    puts "scan: net [$net getName] is no longer on its port and is renamed $name"
    $net rename $name
  }
}
