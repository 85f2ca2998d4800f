name,figure,value
quad,bench_hop_cycles,5
quad,bench_port_gbps,134.3
quad,cell_area_um2,5469.05
quad,clock_power_mw,4.03208
quad,combinational_power_mw,2.31981
quad,core_area_um2,127618
quad,die_area_um2,129186
quad,excepted_endpoints,302
quad,exceptions,10
quad,hold_slack_ns,0.007393
quad,internal_power_mw,50.9614
quad,leakage_power_mw,1.06053
quad,macro_power_mw,389.882
quad,max_delays_ns,0.952
quad,pad_power_mw,0
quad,period_ns,0.952
quad,power_mw,399.738
quad,sequential_power_mw,3.50391
quad,setup_slack_ns,0.021314
quad,switching_power_mw,4.12272
quad,synth_cells,18429
quad,timed_endpoints,47594
quad,wire_length_um,363882
quad_b,bench_hop_cycles,5
quad_b,bench_port_gbps,134.3
quad_b,cell_area_um2,5594.87
quad_b,clock_power_mw,4.04508
quad_b,combinational_power_mw,3.07141
quad_b,core_area_um2,127618
quad_b,die_area_um2,129186
quad_b,excepted_endpoints,302
quad_b,exceptions,10
quad_b,hold_slack_ns,0.00853
quad_b,internal_power_mw,51.1507
quad_b,leakage_power_mw,1.06667
quad_b,macro_power_mw,389.883
quad_b,max_delays_ns,0.952
quad_b,pad_power_mw,0
quad_b,period_ns,0.952
quad_b,power_mw,400.514
quad_b,sequential_power_mw,3.51449
quad_b,setup_slack_ns,0.019307
quad_b,switching_power_mw,4.70363
quad_b,synth_cells,18429
quad_b,timed_endpoints,47594
quad_b,wire_length_um,447757
router,bench_hop_cycles,5
router,bench_port_gbps,134.3
router,cell_area_um2,13119.1
router,clock_power_mw,6.0413
router,combinational_power_mw,3.51551
router,core_area_um2,25413.3
router,die_area_um2,26107.3
router,excepted_endpoints,0
router,exceptions,2
router,hold_slack_ns,0.006588
router,internal_power_mw,61.4574
router,leakage_power_mw,1.62666
router,macro_power_mw,65.949
router,pad_power_mw,0
router,period_ns,0.952
router,power_mw,82.8983
router,sequential_power_mw,7.3925
router,setup_slack_ns,0.034497
router,switching_power_mw,6.21425
router,synth_cells,57844
router,timed_endpoints,84550
router,wire_length_um,611293
