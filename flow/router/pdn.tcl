# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# M5 straps stand at half the M6 pitch, because at 10.8 um the rails between them dropped 1.7 % of
# the supply against the router's 1 % share. The M6 straps are the block's supply pins. The quad lands its M7 straps on them wherever they cross,
# so the router needs no ring.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 10.8 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# memories
# The core straps are too far apart to be sure of crossing an 8.36 um macro, so each memory gets
# its own M5 straps down to its M4 rails.
define_pdn_grid -name memories -macro -default -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid memories -layer M5 -width 0.12 -pitch 2.16 -offset 1.08
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
