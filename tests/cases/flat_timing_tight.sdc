source constraints/quad.sdc

# The tile is given 800 of the 952 ps on every flit output, which no router register can meet
# through its crossbar and the quad's port buffers.
set_output_delay {*}[at_mean_arrival clk] -max 800 [get_ports flit_out_*]
