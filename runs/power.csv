name,figure,value
quad,clock_power_mw,3.15901
quad,combinational_power_mw,2.33135
quad,internal_power_mw,50.477
quad,leakage_power_mw,1.0555
quad,macro_power_mw,389.881
quad,pad_power_mw,0
quad,sequential_power_mw,3.48051
quad,switching_power_mw,3.72611
quad_b,clock_power_mw,3.1723
quad_b,combinational_power_mw,3.07757
quad_b,internal_power_mw,50.6654
quad_b,leakage_power_mw,1.06143
quad_b,macro_power_mw,389.882
quad_b,pad_power_mw,0
quad_b,sequential_power_mw,3.48902
quad_b,switching_power_mw,4.30089
router,clock_power_mw,6.0413
router,combinational_power_mw,3.51551
router,internal_power_mw,61.4574
router,leakage_power_mw,1.62666
router,macro_power_mw,65.949
router,pad_power_mw,0
router,sequential_power_mw,7.3925
router,switching_power_mw,6.21425
