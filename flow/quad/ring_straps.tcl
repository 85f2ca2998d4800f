# Boundary links cross the ring straight from their die pins to the routers' outer edges, on M5 to
# the north and south and on M6 to the west and east. A core strap of the same layer on a router
# pin's track in the ring left its link no way into the pin, so those pieces of strap are taken out
# with the vias to them. The ring's rails stay fed by the straps beside them.
set block [ord::get_db_block]
set die [$block getDieArea]
set clearance [expr {[$block getDbUnitsPerMicron] / 10}]

# ring stretches outside each router's outer edges, and the pin tracks that cross them
set stretches {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "router"} {
    continue
  }
  set box [$inst getBBox]
  set north [expr {[$box yCenter] > [$die yCenter]}]
  set east [expr {[$box xCenter] > [$die xCenter]}]
  set across_y [expr {$north ? [list [$box yMax] [$die yMax]] : [list [$die yMin] [$box yMin]]}]
  set across_x [expr {$east ? [list [$box xMax] [$die xMax]] : [list [$die xMin] [$box xMin]]}]
  set columns {}
  set rows {}
  foreach iterm [$inst getITerms] {
    set pin [$iterm getBBox]
    if {[$iterm getSigType] ne "SIGNAL" || [$pin dx] == 0} {
      continue
    }
    if {($north && [$pin yMax] == [$box yMax]) || (!$north && [$pin yMin] == [$box yMin])} {
      lappend columns [list [$pin xMin] [$pin xMax]]
    }
    if {($east && [$pin xMax] == [$box xMax]) || (!$east && [$pin xMin] == [$box xMin])} {
      lappend rows [list [$pin yMin] [$pin yMax]]
    }
  }
  lappend stretches [list M5 [$box xMin] [lindex $across_y 0] [$box xMax] [lindex $across_y 1] $columns x]
  lappend stretches [list M6 [lindex $across_x 0] [$box yMin] [lindex $across_x 1] [$box yMax] $rows y]
}

proc overlaps {low high spans clearance} {
  foreach span $spans {
    if {$low - $clearance < [lindex $span 1] && [lindex $span 0] < $high + $clearance} {
      return 1
    }
  }
  return 0
}

proc via_touches {wire layer} {
  set via [$wire getBlockVia]
  if {$via eq "NULL"} {
    set via [$wire getTechVia]
  }
  return [expr {[[$via getBottomLayer] getName] eq $layer || [[$via getTopLayer] getName] eq $layer}]
}

# straps in those stretches that lie on a pin track, with the vias that join them
set removed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    set doomed {}
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      foreach stretch $stretches {
        lassign $stretch layer x_low y_low x_high y_high spans axis
        if {[[$wire getTechLayer] getName] ne $layer || [$wire xMax] <= $x_low || [$wire xMin] >= $x_high
            || [$wire yMax] <= $y_low || [$wire yMin] >= $y_high} {
          continue
        }
        set low [expr {$axis eq "x" ? [$wire xMin] : [$wire yMin]}]
        set high [expr {$axis eq "x" ? [$wire xMax] : [$wire yMax]}]
        if {[overlaps $low $high $spans $clearance]} {
          lappend doomed [list $layer [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        }
      }
    }
    if {[llength $doomed] == 0} {
      continue
    }
    foreach wire [$swire getWires] {
      foreach box $doomed {
        lassign $box layer x_low y_low x_high y_high
        if {[$wire xMin] < $x_low || [$wire xMax] > $x_high || [$wire yMin] < $y_low || [$wire yMax] > $y_high} {
          continue
        }
        if {[$wire isVia] ? [via_touches $wire $layer] : [[$wire getTechLayer] getName] eq $layer} {
          odb::dbSBox_destroy $wire
          incr removed
          break
        }
      }
    }
  }
}
puts "pdn: $removed supply shapes taken off router pin tracks in the ring"
