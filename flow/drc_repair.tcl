# violations left by the detailed router
# The router can leave a few violations where a net reaches a memory pin beside the memory's supply
# stripes. The nets named in each violation lose their wires and are routed again with the rest of
# the routing held, for up to three rounds.
proc drc_repair_nets {report} {
  set block [ord::get_db_block]
  set nets [dict create]
  set handle [open $report]
  foreach line [split [read $handle] \n] {
    if {![regexp {^\s*srcs:} $line]} {
      continue
    }
    foreach item [regexp -all -inline {net:\S+} $line] {
      set name [string range $item 4 end]
      set net [$block findNet [string map {\\ {}} $name]]
      if {$net eq "NULL"} {
        set net [$block findNet $name]
      }
      if {$net eq "NULL"} {
        error "drc repair: no net $name in the design"
      }
      if {[$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  close $handle
  return [dict values $nets]
}

set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
for {set round 1} {$round <= 3} {incr round} {
  set nets [drc_repair_nets $drc_report]
  if {[llength $nets] == 0} {
    break
  }
  puts "drc repair: round $round routes [llength $nets] nets again: [lmap net $nets {$net getName}]"
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  detailed_route -output_drc $drc_report -verbose 1
}
