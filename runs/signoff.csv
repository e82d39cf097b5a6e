name,figure,value
egret_cet,bench_cycles_per_cell,7.617
egret_cet,cell_area_um2,919060
egret_cet,cell_power_mw,31.7676
egret_cet,core_area_um2,7.11693e+06
egret_cet,die_area_um2,7.23478e+06
egret_cet,excepted_endpoints,448
egret_cet,exceptions,12
egret_cet,hold_slack_ns,0.101451
egret_cet,max_delays_ns,12.5
egret_cet,period_ns,12.5
egret_cet,power_mw,74.7489
egret_cet,setup_slack_ns,1.14307
egret_cet,synth_cells,68457
egret_cet,timed_endpoints,110578
egret_cet,wire_length_um,4.19902e+06
egret_cet_eco,bench_cycles_per_cell,7.619
egret_cet_eco,cell_area_um2,904668
egret_cet_eco,cell_power_mw,32.0099
egret_cet_eco,core_area_um2,7.11693e+06
egret_cet_eco,die_area_um2,7.23478e+06
egret_cet_eco,excepted_endpoints,448
egret_cet_eco,exceptions,12
egret_cet_eco,hold_slack_ns,0.095003
egret_cet_eco,max_delays_ns,12.5
egret_cet_eco,period_ns,12.5
egret_cet_eco,power_mw,74.9912
egret_cet_eco,setup_slack_ns,0.886175
egret_cet_eco,synth_cells,68324
egret_cet_eco,timed_endpoints,108416
egret_cet_eco,wire_length_um,4.17336e+06
egret_cet_spare,bench_cycles_per_cell,7.619
egret_cet_spare,cell_area_um2,925794
egret_cet_spare,cell_power_mw,32.0185
egret_cet_spare,core_area_um2,7.11693e+06
egret_cet_spare,die_area_um2,7.23478e+06
egret_cet_spare,excepted_endpoints,448
egret_cet_spare,exceptions,12
egret_cet_spare,hold_slack_ns,0.094711
egret_cet_spare,max_delays_ns,12.5
egret_cet_spare,period_ns,12.5
egret_cet_spare,power_mw,74.9998
egret_cet_spare,setup_slack_ns,0.886025
egret_cet_spare,synth_cells,68324
egret_cet_spare,timed_endpoints,110366
egret_cet_spare,wire_length_um,4.19094e+06
