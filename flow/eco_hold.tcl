# hold on the extracted layout
# Hold is repaired at global route on estimated wires, and a few boundary paths read some ps worse
# once extracted. The routed design is timed on its own extraction at each corner, and where hold
# still misses the margin the misses get delay cells and only the nets of the changed cells are
# routed again.
set block [ord::get_db_block]
set margin $::env(ECO_HOLD_MARGIN)
set spef $::env(RESULTS_DIR)/5_2_route_eco.spef

proc eco_worst_hold {} {
  set worst ""
  foreach corner $::env(CORNERS) {
    set paths [find_timing_paths -path_delay min -scenes $corner -group_path_count 1]
    foreach path $paths {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  if {$worst eq ""} {
    error "no hold path to time"
  }
  return $worst
}

proc eco_extract {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

eco_extract $spef
set before [eco_worst_hold]
puts "eco: worst hold on the extracted layout [format %.1f $before] ps, margin $margin ps"
if {$before >= $margin} {
  puts "eco: nothing to repair"
  return
}

# cells before the repair
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
repair_timing -hold -hold_margin $margin

# Only new and resized cells may move, so that the rest of the routing stands.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: [llength $changed] cells added or resized"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The nets of the changed cells lose their wires and are routed again.
set rerouted 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
}
puts "eco: $rerouted nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
