source $::env(PLATFORM_DIR)/setRC.tcl

# The platform prices clock wires at 51 ohm/um, but the trees are routed on M4 to M6, and M5
# has 19. Estimates of the tree take M5's values.
set_wire_rc -clock -layer M5
