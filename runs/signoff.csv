name,figure,value
egret_cet,bench_cycles_per_cell,7.619
egret_cet,cell_area_um2,916099
egret_cet,cell_power_mw,38.8684
egret_cet,core_area_um2,7.11693e+06
egret_cet,die_area_um2,7.23478e+06
egret_cet,excepted_endpoints,4548
egret_cet,exceptions,9
egret_cet,hold_slack_ns,0.079812
egret_cet,max_delays_ns,12.5
egret_cet,period_ns,12.5
egret_cet,power_mw,81.8497
egret_cet,setup_slack_ns,1.10263
egret_cet,synth_cells,68195
egret_cet,timed_endpoints,58015
egret_cet,wire_length_um,4.09761e+06
