name,figure,value
egret_cet,bench_cycles_per_cell,7.619
egret_cet,cell_area_um2,918461
egret_cet,cell_power_mw,33.028
egret_cet,core_area_um2,7.11693e+06
egret_cet,die_area_um2,7.23478e+06
egret_cet,excepted_endpoints,234
egret_cet,exceptions,9
egret_cet,hold_slack_ns,0.088218
egret_cet,max_delays_ns,12.5
egret_cet,period_ns,12.5
egret_cet,power_mw,76.0094
egret_cet,setup_slack_ns,1.38255
egret_cet,synth_cells,68762
egret_cet,timed_endpoints,55158
egret_cet,wire_length_um,4.16927e+06
