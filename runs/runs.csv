run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
first_synthesis,c443a6e,synthesis,,,,,,3128491,"66,206 cells flat (70,532 by unit), 12,027 flip-flops, TAPS 12"
first_placement,c443a6e,detailed placement,0.090,0.000,0.378,0.0998,,3204455,"ideal clocks, slow corner, placement parasitics; 45.03% at the floorplan, 47.3% after repair"
