# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Rails and M5/M6 straps feed the arm's own cells. M7 to M9 run over the whole quad and carry the
# routers' supply. The top straps are the quad's supply pins. M5 straps stand at half the M6 pitch
# and M8 and M9 at 16.2 um, because with both at twice that the flow's own drop analysis gave 7 to
# 10 % in the arm, which draws most of the top's current.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 16.2 -offset 8.1
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 16.2 -offset 8.1
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The kit's rules want 45 nm between V6 cuts and more between V8 cuts than the default arrays give.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# routers, joined from M7 to their M6 supply pins
define_pdn_grid -name routers -macro -cells router -voltage_domains CORE
add_pdn_connect -grid routers -layers {M6 M7} -cut_pitch 0.078

# queue memories
define_pdn_grid -name memories -macro -cells fakeregfile_128x64 -voltage_domains CORE -halo 1.0
add_pdn_stripe -grid memories -layer M5 -width 0.12 -pitch 2.16 -offset 1.08
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
