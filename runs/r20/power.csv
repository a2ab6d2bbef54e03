name,figure,value
dsc_r1_1,power_mw,103.435
dsc_r1_1,clock_power_mw,44.263
dsc_r1_1,sequential_power_mw,31.317
dsc_r1_1,combinational_power_mw,7.638
dsc_r1_1,macro_power_mw,20.217
dsc_r1_1,leakage_power_mw,0.016
dsc_eco_r1_1,power_mw,103.437
dsc_eco_r1_1,clock_power_mw,44.265
dsc_eco_r1_1,sequential_power_mw,31.317
dsc_eco_r1_1,combinational_power_mw,7.638
dsc_eco_r1_1,macro_power_mw,20.217
dsc_eco_r1_1,leakage_power_mw,0.016
