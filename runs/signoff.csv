name,figure,value
quad,bench_hop_cycles,5
quad,bench_port_gbps,134.3
quad,cell_area_um2,5256.32
quad,core_area_um2,127618
quad,die_area_um2,129186
quad,excepted_endpoints,302
quad,exceptions,10
quad,hold_slack_ns,0.008669
quad,max_delays_ns,0.952
quad,period_ns,0.952
quad,power_mw,398.852
quad,setup_slack_ns,0.02495
quad,synth_cells,18420
quad,timed_endpoints,47594
quad,wire_length_um,361804
quad_b,bench_hop_cycles,5
quad_b,bench_port_gbps,134.3
quad_b,cell_area_um2,5384.47
quad_b,core_area_um2,127618
quad_b,die_area_um2,129186
quad_b,excepted_endpoints,302
quad_b,exceptions,10
quad_b,hold_slack_ns,0.008197
quad_b,max_delays_ns,0.952
quad_b,period_ns,0.952
quad_b,power_mw,399.621
quad_b,setup_slack_ns,0.022896
quad_b,synth_cells,18420
quad_b,timed_endpoints,47594
quad_b,wire_length_um,445456
router,bench_hop_cycles,5
router,bench_port_gbps,134.3
router,cell_area_um2,13119.1
router,core_area_um2,25413.3
router,die_area_um2,26107.3
router,excepted_endpoints,0
router,exceptions,2
router,hold_slack_ns,0.006588
router,period_ns,0.952
router,power_mw,82.8983
router,setup_slack_ns,0.034497
router,synth_cells,57844
router,timed_endpoints,84550
router,wire_length_um,611293
