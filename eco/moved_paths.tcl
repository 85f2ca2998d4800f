# Slack of revision B's moved paths (to and from the SE core port) on an extracted layout: the
# worst setup path to each endpoint at the slow corner and the worst hold path at the fast corner,
# one line each, and the worst of each kind on standard output. It reads the routed database, the
# extraction of the final checks (MOVED_SPEF, read for both corners) and revision B's func
# constraints, and stops with an error if it finds no moved path.
set_thread_count $::env(MOVED_THREADS)
read_db $::env(MOVED_DB)
define_corners slow fast
foreach corner {slow fast} {
  foreach file $::env(MOVED_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $file
  }
}
set ::clock_tree_built 1
set ::env(SDC_MODE) func
set ::env(SDC_REVISION) B
read_sdc $::env(MOVED_SDC)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(MOVED_SPEF)
}

set handle [open $::env(MOVED_OUT) w]
foreach {check delay corner} {setup max slow hold min fast} {
  set paths {}
  foreach direction {input output} {
    set selected [get_ports core_se_* -filter "direction == $direction"]
    set from_to [expr {$direction eq "input" ? "-from" : "-to"}]
    lappend paths {*}[find_timing_paths $from_to $selected -path_delay $delay -scenes $corner \
      -group_path_count 1000 -endpoint_path_count 1]
  }
  if {[llength $paths] == 0} {
    error "no $check path on the moved ports at corner $corner"
  }
  set worst ""
  foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts $handle "$check $corner [format %.1f [get_property $path slack]] $start $end"
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  puts "moved paths: [llength $paths] $check paths at $corner, worst\
    [format %.1f [get_property $worst slack]] ps, [get_full_name [get_property $worst startpoint]]\
    to [get_full_name [get_property $worst endpoint]]"
}
close $handle
