source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DB)

set out $::env(CHECK_REPORTS)
set mode $::env(CHECK_MODE)
file mkdir $out

# constraints of one mode
# The markers bound the messages of reading the constraints, where a name that matches nothing
# is reported.
set ::clock_tree_built 1
set ::env(SDC_MODE) $mode
puts "checks: constraints begin"
read_sdc $::env(CHECK_SDC)
puts "checks: constraints end"
check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks > $out/check_setup_$mode.txt

# Endpoints that check_setup calls unconstrained stay so unless set_max_delay bounds a path to them,
# as it does for the asynchronous inputs' first stages, or they are input ports that drive nothing.
check_setup -verbose -unconstrained_endpoints > $out/endpoints_$mode.txt
set handle [open $out/endpoints_$mode.txt]
set listed [lmap line [split [read $handle] \n] {string trim $line}]
close $handle
set handle [open $out/check_setup_$mode.txt a]
foreach name $listed {
  if {$name eq "" || [string match Warning* $name]} {
    continue
  }
  set port [get_ports -quiet $name]
  if {[llength $port] == 1 && [get_property $port direction] eq "input"
      && [llength [find_timing_paths -from $port -path_delay max]] == 0} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1 && [llength [find_timing_paths -to $pin -path_delay max]] > 0} {
    continue
  }
  puts $handle "unconstrained endpoint $name"
}
close $handle

# placement, supplies and wiring once, with the functional constraints
if {$mode eq "func"} {
  source [file join [file dirname [info script]] layout_checks.tcl]
}

# slack on extracted wires, read for each corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/$mode.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $out/$mode.spef
}
set handle [open $out/slack_$mode.txt w]
foreach corner $::env(CORNERS) {
  foreach {check delay} {setup max hold min} {
    # one path for each group, the worst of them taken
    set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1]
    if {[llength $paths] == 0} {
      error "no $check path at corner $corner in mode $mode"
    }
    set worst [lindex $paths 0]
    foreach path $paths {
      if {[get_property $path slack] < [get_property $worst slack]} {
        set worst $path
      }
    }
    puts $handle "$check $corner [format %.1f [get_property $worst slack]] [get_full_name [get_property $worst endpoint]]"
  }
}
close $handle
