set mode $::env(SDC_MODE)
set corner $::env(TARGETS_CORNER)
set revision $::env(SDC_REVISION)
set out $::env(TARGETS_OUT)
set source $::env(TARGETS_SOURCE)
file mkdir $out
set summary [open $out/timing.txt w]
set session "$mode $corner revision $revision"

proc say {text} {
  puts $::summary $text
  puts $text
}

proc stop {text} {
  say "FAIL flat timing $::session: $text"
  close $::summary
  exit 1
}

# design
foreach file $::env(TARGETS_LEFS) {
  read_lef $file
}
foreach file $::env(TARGETS_LIBS) {
  read_liberty $file
}
read_verilog $::env(TARGETS_ROUTER_NETLIST)
read_verilog $::env(TARGETS_QUAD_NETLIST)
link_design -hier quad

set copies {nw ne sw se}
foreach copy $copies {
  if {[llength [get_cells -quiet u_router_$copy]] != 1} {
    stop "the quad has no router u_router_$copy"
  }
}

# parasitics
foreach copy $copies {
  read_spef -path u_router_$copy $::env(TARGETS_ROUTER_SPEF)
}
read_spef $::env(TARGETS_QUAD_SPEF)

# constraints
# The quad's SDC is the only one, so the routers' pins are inner pins. Its memory derate names the
# queue memories alone, and the route tables inside the routers get the same one here.
set ::clock_tree_built [expr {$::env(TARGETS_CLOCKS) eq "propagated"}]
read_sdc $::env(TARGETS_SDC)
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x32]
if {[info exists ::env(TARGETS_CASE)]} {
  source $::env(TARGETS_CASE)
}
# The quad's parasitics are read again, since a port load set after them is timed wrongly until then.
read_spef $::env(TARGETS_QUAD_SPEF)

# annotation
# A driver whose net has loads but no parasitics would be timed without its wire.
report_parasitic_annotation -report_unannotated > $out/annotation.txt
set handle [open $out/annotation.txt]
set annotation [read $handle]
close $handle
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  stop "the parasitic annotation report has no count of unannotated drivers"
}
set bare {}
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend bare $name
  }
}
set faults {}
if {[llength $bare] > 0} {
  lappend faults "[llength $bare] drivers with loads have no parasitics, such as [lrange $bare 0 2]"
}

say "source $source"
say "clocks $::env(TARGETS_CLOCKS)"

# slack
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
say [format "setup wns %.1f ps tns %.1f ps" $setup_wns $setup_tns]
say [format "hold wns %.1f ps tns %.1f ps" $hold_wns $hold_tns]
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 > $out/setup_paths.txt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $out/hold_paths.txt

# paths across a router boundary
proc worst {delay args} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    return {}
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set crossing_out [open $out/crossing_paths.txt w]
foreach copy $copies {
  # Scan pins are left out here, since their paths are timed in shift and counted in the slack above.
  set boundary {}
  foreach pin [get_pins u_router_$copy/*] {
    if {![regexp {^(clk|scan_\w+|test_mode)(\[|$)} [get_name $pin]]} {
      lappend boundary $pin
    }
  }
  foreach delay {max min} {
    set found [worst $delay -through $boundary]
    if {[llength $found] == 0} {
      stop "no timed path crosses the boundary of u_router_$copy"
    }
    lassign $found slack from to
    say [format "crossing u_router_%s %s slack %.1f ps from %s to %s" $copy \
      [expr {$delay eq "max" ? "setup" : "hold"}] $slack $from $to]
    puts $crossing_out [report_checks -path_delay $delay -through $boundary -fields {slew cap fanout} -digits 1]
  }
}
close $crossing_out

# mesh port budgets, the split between router and top
if {$mode eq "func"} {
  foreach {name args} [list \
      "router register to flit outputs" [list -to [get_ports flit_out_*]] \
      "credit inputs to router register" [list -from [get_ports credit_in_*]] \
      "flit inputs to router register" [list -from [get_ports flit_in_*]]] {
    set found [worst max {*}$args]
    if {[llength $found] == 0} {
      stop "no timed path for $name"
    }
    lassign $found slack from to
    say [format "budget %s setup slack %.1f ps from %s to %s" $name $slack $from $to]
  }
}

# revision B's moved paths (to and from the SE core port), one line a path, for the ECO's record
if {$revision eq "B"} {
  set moved_out [open $out/moved_paths.txt w]
  set count 0
  foreach {check delay} {setup max hold min} {
    foreach direction {input output} {
      set from_to [expr {$direction eq "input" ? "-from" : "-to"}]
      foreach path [find_timing_paths $from_to [get_ports core_se_* -filter "direction == $direction"] \
          -path_delay $delay -group_path_count 1000 -endpoint_path_count 1] {
        puts $moved_out "$check $corner [format %.1f [get_property $path slack]]\
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]"
        incr count
      }
    }
  }
  close $moved_out
  if {$count == 0} {
    stop "no timed path to or from the SE core port"
  }
}

# verdict
# Setup is judged at the slow corner and hold at both.
set misses {}
if {$corner eq "slow" && $setup_wns < 0} {
  lappend misses setup
}
if {$hold_wns < 0} {
  lappend misses hold
}
foreach kind $misses {
  set wns [expr {$kind eq "setup" ? $setup_wns : $hold_wns}]
  set tns [expr {$kind eq "setup" ? $setup_tns : $hold_tns}]
  set key "quad_flat_${kind}_${mode}_${corner}[expr {$revision eq "B" ? "_revision_b" : ""}]_ps"
  say [format "pending: %-36s flat %s WNS %.1f ps, TNS %.1f ps at %s in %s, revision %s (%s)" \
    $key $kind $wns $tns $corner $mode $revision $source]
}
foreach fault $faults {
  say "cannot judge: $fault"
}
if {[llength $faults] > 0} {
  say [format "pending: %-36s not judged in %s at %s, revision %s: %s (%s)" \
    "quad_flat_timing_${mode}_${corner}[expr {$revision eq "B" ? "_revision_b" : ""}]" $mode $corner $revision [lindex $faults 0] $source]
}
set figures [format "setup wns %.1f ps, hold wns %.1f ps" $setup_wns $hold_wns]
say "[expr {[llength $misses] || [llength $faults] ? "FAIL" : "PASS"}] flat timing $session: $figures"
close $summary

if {[info exists ::env(TARGETS_CLOCK_OUT)]} {
  source [file join [file dirname [info script]] clock_tree.tcl]
}
exit [expr {[llength $misses] || [llength $faults]}]
