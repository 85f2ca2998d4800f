name,figure,value
quad,bench_hop_cycles,5
quad,bench_port_gbps,134.3
router,bench_hop_cycles,5
router,bench_port_gbps,134.3
router,cell_area_um2,13106.3
router,core_area_um2,25413.3
router,die_area_um2,26107.3
router,synth_cells,57844
