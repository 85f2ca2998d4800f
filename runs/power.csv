name,figure,value
quad,clock_power_mw,4.03208
quad,combinational_power_mw,2.31981
quad,internal_power_mw,50.9614
quad,leakage_power_mw,1.06053
quad,macro_power_mw,389.882
quad,pad_power_mw,0
quad,sequential_power_mw,3.50391
quad,switching_power_mw,4.12272
quad_b,clock_power_mw,4.04508
quad_b,combinational_power_mw,3.07141
quad_b,internal_power_mw,51.1507
quad_b,leakage_power_mw,1.06667
quad_b,macro_power_mw,389.883
quad_b,pad_power_mw,0
quad_b,sequential_power_mw,3.51449
quad_b,switching_power_mw,4.70363
router,clock_power_mw,6.0413
router,combinational_power_mw,3.51551
router,internal_power_mw,61.4574
router,leakage_power_mw,1.62666
router,macro_power_mw,65.949
router,pad_power_mw,0
router,sequential_power_mw,7.3925
router,switching_power_mw,6.21425
