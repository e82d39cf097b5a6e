name,figure,value
egret_cet,bench_cycles_per_cell,7.619
egret_cet,cell_area_um2,850210
egret_cet,core_area_um2,7.11693e+06
egret_cet,die_area_um2,7.23478e+06
egret_cet,excepted_endpoints,4200
egret_cet,exceptions,8
egret_cet,hold_slack_ns,0.079583
egret_cet,max_delays_ns,12.5
egret_cet,period_ns,12.5
egret_cet,power_mw,126.69
egret_cet,setup_slack_ns,0.475049
egret_cet,synth_cells,66197
egret_cet,timed_endpoints,52932
egret_cet,wire_length_um,3.79538e+06
