run,commit,level,netlist,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,cell_area_um2,utilization_pct
router-s1,a44a1d3 without repair; die 153.36 x 167.4,router,scratch synthesis of the working tree after 001be9a (19509 registers),place,-264.2,-136080.6,19.3,12 edges / 13 tracks,not run,67957,11943,59.6
router-s2,a44a1d3; die 153.36 x 167.4,router,scratch synthesis of the working tree after 001be9a (19509 registers),place,-111.5,-58770.5,19.3,9 edges / 9 tracks,not run,68954,12045,60.0
router-01,a44a1d3,router,earlier synthesis (19509 registers),place,-83.9,-3879.2,17.7,25 edges / 22 tracks,not run,65484,11959,58.7
router-02,a44a1d3,router,RTL 1b59969 (19912 registers),place,41.9,0.0,18.0,1 edge / 1 track,not run,64429,11945,58.6
router-03,47c6ff4,router,RTL 1b59969 (19912 registers),place,44.2,0.0,15.5,2 edges / 2 tracks,not run,64749,12001,58.8
quad-01,eb8e00c with the outline of a44a1d3,quad,earlier synthesis,place,11.7,0.0,23.9,10587 edges short of tracks,not run,24605,4786,88.0
quad-02,a44a1d3,quad,earlier synthesis,place,-5.5,-5.5,24.7,0,not run,24472,4776,87.4
quad-03,a44a1d3,quad,synthesized against router-02 views,place,-6.4,-16.8,9.9,0,not run,24443,4812,87.4
quad-04,47c6ff4,quad,synthesized against router-02 views,place,26.0,0.0,20.9,0,not run,24408,4776,87.3
quad-05,086924c,quad,synthesized against router-03 views,place,26.7,0.0,12.6,0,not run,24552,4810,87.4
router-04,086924c,router,RTL 41d9045 (19942 registers),place,39.1,0.0,15.2,48 edges / 44 tracks,not run,65183,12030,58.9
quad-06,086924c,quad,synthesized against router-03 views,place,-36.0,-69.2,22.7,0,not run,24766,4795,87.3
router-05,87759c4,router,RTL 41d9045 (19942 registers),place,28.2,0.0,17.4,76 edges / 58 tracks,not run,65221,12054,59.0
quad-07,87759c4,quad,synthesized against router-05 views,place,0.9,0.0,23.2,0,not run,24987,4810,87.4
router-10a,4804970,router,RTL 41d9045 (rerun of router-10 flow as committed),route,26.8,0.0,4.5,not read,0,not counted,not measured,not measured
quad-08,4804970,quad,synthesized against router-10a views,route,71.2,0.0,-1.2,not read,0,not counted,not measured,not measured
router-11,318c9d5,router,RTL 95e8089,route,not timed,not timed,not timed,not read,3 (extraction refused),not counted,not measured,not measured
router-12,934edfd,router,RTL 95e8089,route,29.0,0.0,-1.3,not read,0,not counted,not measured,not measured
router-13,e914e74,router,RTL 95e8089,route,29.0,0.0,6.9,119 edges after global route,0,78058,16163,64
quad-09,e914e74,quad,synthesized against router-13 views,route,45.0,0.0,8.2,0,0,31175,112187,88
quad-10,3c17d74,quad,synthesized against router-13 views,route,45.0,0.0,8.2,0,0,31175,not measured,not measured
router-14,9431528,router,RTL 95e8089 (synthesized netlist unchanged),route,24.7,0.0,5.5,5 edges after global route,0,78452,16175,64
quad-11,9431528,quad,synthesized against router-14 views,route,20.7,0.0,4.3,not read,0,not counted,not measured,not measured
quad-b-01,working tree after 0e3a6d5,quad,revision B as an ECO on the routed quad-10 (31175 cells),route,12.9,0.0,8.2,93 edges after the ECO's global route,0,31435,5328 without macros,88
quad-b-02,working tree after e347864,quad,revision B as an ECO on the routed quad-11,route,-15.9,not read,6.3,not read,0,not counted,not measured,not measured
quad-b-03,working tree after 29905be,quad,revision B as an ECO on the routed quad-11 (32116 cells),route,-1.3,not read,6.3,not read,0,not counted,not measured,not measured
quad-b-04,working tree after 29905be,quad,revision B as an ECO on the routed quad-11 (32116 cells),route,13.4,0.0,6.3,2394 edges over the derated capacity after the ECO's global route (none over the tracks),0,32376,5385 without macros,88
quad-12,f510d07,quad,synthesized against router-14 views,route,23.5,0.0,7.1,0,0,32959,112394,88
quad-b-05,f510d07,quad,revision B as an ECO on the routed quad-12 (32959 cells),route,13.3,0.0,8.3,2076 edges over the derated capacity after the ECO's global route (none over the tracks),0,33219,112458 (5533 without macros or taps),88
quad-b-06,88369c0,quad,revision B as an ECO on the routed quad-12 (32959 cells),route,14.3,0.0,7.0,2203 edges over the derated capacity after the ECO's global route (none over the tracks),0,33219,112463 (5538 without macros or taps),88
quad-b-07,dd915d8 (ECO_OUTPUT_MARGIN 50 ps); 01d953a builds the same DEF by default,quad,revision B as an ECO on the routed quad-12 (32959 cells),route,9.4,0.0,8.7,2551 tracks of overflow left by the ECO's last incremental global route (0 gcell edges with more wires than free tracks),0,33219,112468 (5543 without macros or taps),88
quad-b-08,0ad9f72,quad,revision B as an ECO on the routed quad-12 (32959 cells); revision A's wiring held and repeaters at the derived spacing,route,17.4,0.0,8.9,1846 tracks of overflow left by the ECO's last incremental global route,0,33450,112521 (5596 without macros or taps),88
quad-b-09,d0023e6,quad,revision B as an ECO on the routed quad-12 (32959 cells); revision A's wiring held and repeaters at the derived spacing,route,17.7,0.0,8.3,426 tracks of overflow left by the ECO's last incremental global route,0,33450,112520 (5595 without macros or taps),88
quad-13,8ac45ef,quad,RTL 3f7d2bd synthesized against router-14 views; whole sign-off failed electrical on two ports left without a buffer (apb_paddr[3] and apb_paddr[4]),route,28.4,0.0,6.5,0,0,30980,112174,88
quad-b-10,8ac45ef,quad,revision B as an ECO on the routed quad-13 (30980 cells); the ECO of quad-b-09 unchanged,route,21.4,0.0,6.4,702 tracks of overflow left by the ECO's last incremental global route,0,31475,112302 (5377 without macros or taps),88
quad-14,b115a6d,quad,RTL 3f7d2bd synthesized against router-14 views; placement of quad-13 and 354 port nets held from the clock tree to the final stage,route,28.7,0.0,5.8,0,0,31047,112181,88
quad-b-11,b115a6d,quad,revision B as an ECO on the routed quad-14 (31047 cells); the ECO of quad-b-09 unchanged,route,21.2,0.0,6.3,596 tracks of overflow left by the ECO's last incremental global route,0,31541,112310 (5384 without macros or taps),88
