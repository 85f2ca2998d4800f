source [file join [file dirname [info script]] .. .. constraints router.sdc]

# a budget on a port that does not exist, and a setup margin that no path meets
set_input_delay 100 -clock clk [get_ports no_such_port]
set_clock_uncertainty -setup 400 [get_clocks clk]
