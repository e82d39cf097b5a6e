name,figure,value
egret_cet,bench_cycles_per_cell,7.619
egret_cet,cell_area_um2,904091
egret_cet,cell_power_mw,31.9956
egret_cet,core_area_um2,7.11693e+06
egret_cet,die_area_um2,7.23478e+06
egret_cet,excepted_endpoints,232
egret_cet,exceptions,9
egret_cet,hold_slack_ns,0.095155
egret_cet,max_delays_ns,12.5
egret_cet,period_ns,12.5
egret_cet,power_mw,74.9769
egret_cet,setup_slack_ns,0.886175
egret_cet,synth_cells,68762
egret_cet,timed_endpoints,55157
egret_cet,wire_length_um,4.16565e+06
