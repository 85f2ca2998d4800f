# The north-east router's branch is made 200 ps later than built, as a branch routed the long way
# round the die would be.
set_propagated_clock [all_clocks]
set late_outer [get_nets -of_objects [get_pins u_router_ne/clk]]
set late_driver [get_pins -quiet -of_objects $late_outer -filter "direction == output"]
if {[llength $late_driver] == 0} {
  set late_driver [get_ports -of_objects $late_outer]
}
foreach load [get_pins -of_objects [get_nets u_router_ne/clk] -filter "direction == input"] {
  set wire [expr {[get_property $load arrival_max_rise] - [get_property $late_driver arrival_max_rise]}]
  set_assigned_delay -net -from $late_driver -to $load [expr {$wire + 200.0}]
}
