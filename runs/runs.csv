run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
first_synthesis,c443a6e,synthesis,,,,,,3128491,"66,206 cells flat (70,532 by unit), 12,027 flip-flops, TAPS 12"
first_placement,c443a6e,detailed placement,0.090,0.000,0.378,0.0998,,3204455,"ideal clocks, slow corner, placement parasitics; 45.03% at the floorplan, 47.3% after repair"
first_cts,742d058,clock tree,0.242,0.000,0.100,,,3308134,"both clocks propagated, placement parasitics; 2,639 core_clk and 280 in_clk clock cells, latency 4.55 to 4.83 ns (ss); hold at ff"
first_route,8a9fd36,detailed route,0.658,0.000,0.086,0,0,3325969,"extracted; 264 tracks over the adjusted capacity at the channel mouths, none over the real one; sign-off slew at two SRAM clock pins 1.2 ns"
sram_clock_buffers,73f5b9c,detailed route,0.685,0.000,0.094,0,0,3327494,"a clkbuf_8 beside each SRAM clock pin; sign-off electrical and crossings pass, shift-mode reset paths -2.60 ns setup, -2.48 ns recovery"
first_signoff,1c9cd39,sign-off,-2.602,-63.660,0.090,0,14,3327719,"whole run FAIL; func setup +0.824 ns at ss, the misses are the shift-mode reset paths (recovery -2.48 ns); drc npc.2 at 14 and2_0 abutments; power workload misnamed; no record row; LVS and routing pass"
second_signoff,5b2a8dd,sign-off,-1.807,-45.050,,0,0,3316990,"SIGNOFF OPEN: 28 passed, only the pending shift-mode reset paths fail; DRC and LVS clean; flow: setup +0.355 ns ss, hold +0.076 ns ff"
shift_resets,c06be64,sign-off (slack only),8.295,0.000,0.329,0,,,"shift mode with both resets held inactive; slack, sdc, constrained and exceptions pass on the second run's layout; not a whole run"
handoff,7ae0f83,hand-off views,0.475,0.000,0.080,,,,"layout rebuilt as in the second whole run; sign-off slack, electrical and clocks pass (--only); SPEF per corner and the six standalone SDCs equal sign-off's; handoff-check 9 passed, 0 failed"
third_signoff,7b945b7,sign-off,0.475,0.000,0.080,0,0,3317230,"SIGNOFF FAIL: 27 passed, only crossings failed on the stale shift-mode reset entry (removed in 6fa5ec9); shift setup +8.295 ns; 102 minutes at a load of about 30"
clock_tree,7c5819d,"sign-off (slack, electrical, clocks)",1.040,0.000,0.066,,,3338389,"designed clock inverter tree, 14 cells to every core_clk register, mean arrival 3.87 ns at ss against 5.09 ns with the tree builder; port skew 0.613 ns at one register over the 0.5 ns limit, so the flow keeps the tree builder; not a whole run"
post_freeze_rtl,99fc3de,"sign-off (slack, electrical, clocks)",0.532,0.000,0.079,0.0991,,,"pilots-only tracking and the Doppler average in the RTL; 74,935 cells by unit, 70,911 flat; 45.74% at the frozen outline; address chains and read registers at their pins; not a whole run"
clock_tree_ports,f5c0393,"sign-off (slack, electrical, clocks)",0.479,0.000,0.094,,,3419079,"second designed tree on the grown RTL with late port registers fed from higher on their branch; clocks pass (port skew 0.436 ns core_clk, 0.455 ns in_clk), electrical fails on din0[6] of both bank 2 macros at 0.765 ns (a hold buffer), and setup is below the builder's +0.532 ns, so the flow keeps the tree builder; the first run had +0.617 ns and ten slew pins over; not a whole run"
fourth_signoff,d6361f3,sign-off,0.532,0.000,0.079,0.0991,1,3383840,"SIGNOFF FAIL: 28 passed, one npc.2 marker at a rotated and2_0 (padding on both sides since 443a78b); power 131.1 mW, IR 0.066%; 73 minutes"
fifth_signoff,443a78b,sign-off,0.960,0.000,0.092,,0,3393342,"SIGNOFF PASS: 29 passed; make signoff 0 failed; power 132.0 mW, IR 0.066%; 55 minutes"
sixth_signoff,afba124,sign-off,0.960,0.000,0.092,,0,3393342,"SIGNOFF PASS: 30 passed, record within 2%; make signoff 0 failed; the fifth run repeated on a clean build on another machine, with every figure equal; 64 minutes"
release,929ac8f,sign-off (release),0.960,0.000,0.092,,0,3393342,"SIGNOFF PASS with --release: 31 passed, rebuilt and record pass; make signoff 0 failed with the hand-off views, handoff-check and views-check; 84 minutes"
gating_macros,9cd137f,route (flow) and power check,0.342,0.000,0.086,,,3377365,"flow figures; SRAM clocks gated by select, equalizer and former slot groups gated; power 91.8 mW (132.0 before), standard cells 48.8 mW, clock 16.5 mW; 1,690 hold buffers"
gating_slots,998874c,route (flow) and power check,0.377,0.000,0.094,,,3359507,"flow figures; every unit's slot groups gated; power 84.9 mW, standard cells 41.9 mW, clock 15.2 mW; 2,026 hold buffers"
gating_multipliers,3d2f515,route (flow) and power check,0.684,0.000,0.093,,,3372341,"flow figures; equalizer and former multiplier stages gated; power 80.1 mW, standard cells 37.1 mW, clock 13.2 mW; 1,420 hold buffers"
gating_all_multipliers,8a92c36,route (flow) and power check,0.591,0.000,0.073,,,3388087,"flow figures; multiplier stages of the interpolator, predictor and estimator gated; power 76.9 mW, standard cells 33.9 mW, clock 13.3 mW; 3,639 hold buffers, 1,543 of them at scan inputs"
tree_scan_stitch,9cd137f,route (flow),0.502,,,,,,"flow figures; scan chains stitched by clock gate along a Hilbert curve; 774 hold buffers (1,690 before)"
tree_inverters,9cd137f,"sign-off (slack, clocks, electrical)",0.364,0.000,0.095,,,,"core_clk of clock inverters; mean arrival 4.016 ns at ss; 486 hold buffers; electrical fails on clk1 of the SRAMs (1.214 ns slew); not a whole run"
tree_gate_copies,9cd137f,"sign-off (slack, clocks, electrical)",1.097,0.000,0.088,,,,"the builder copies clock gates, clk1 behind a clock buffer; 329 hold buffers; clocks fail on slew, 156.8 ps at tt behind drive-1 copies; not a whole run"
tree_chain_order,9cd137f,"sign-off (slack, clocks, electrical)",0.740,0.000,0.075,,,,"gates at drive 4, chains ordered along the built tree; 168 hold buffers, mean arrival 4.121 ns; all three checks pass; not a whole run"
tree_gates_by_place,aebda12,"sign-off (slack, clocks, electrical) and power",1.103,0.000,0.080,,,3382676,"fully gated RTL; every gate copied by place down to eight registers (1,614 gates); 157 hold buffers, mean arrival 4.075 ns, port skew 0.126 ns, clock slew 133.6 ps at tt; power 81.9 mW, standard cells 38.9 mW, clock 18.1 mW (goal 13.5); not a whole run"
record_1_1,5e3bbfd,sign-off (record),1.103,0.000,0.080,,0,3383119,"SIGNOFF FAIL: 28 passed, crossings failed (core_rst_n on 2,160 reset pins through a consensus term of the reset bypass), goals open on clock power 18.1 mW; power 81.8 mW, standard cells 38.9 mW; 157 hold buffers, core_clk 4.075 ns at ss; make signoff 1 failed; 85 minutes"
tree_parts_8_mux,1d0fd74,"sign-off (slack, clocks, electrical, power, crossings)",1.056,0.000,0.095,,,,"reset bypass as a mux cell, gates copied down to 8 registers (1,742 gates); crossings pass; 327 hold buffers, mean arrival 4.332 ns, clock 20.77 mW; not a whole run"
tree_parts_32,1d0fd74,"sign-off (slack, clocks, electrical, power, crossings)",0.718,0.000,0.093,,,,"gates copied down to 32 registers (496 gates); 536 hold buffers, mean arrival 4.300 ns, clock 13.51 mW; electrical fails on 3 data pins at 0.784 ns of slew at ss; not a whole run"
tree_parts_64,1d0fd74,"sign-off (slack, clocks, electrical, power, crossings)",0.742,0.000,0.085,,,,"gates copied down to 64 registers (313 gates); 313 hold buffers, mean arrival 4.072 ns, port skew 0.230 ns, clock 12.07 mW, power 75.7 mW, standard cells 32.7 mW; not a whole run"
tree_regions_128,1d0fd74,routing (flow),,,,,,,"gates copied by regions of 128 registers of all gates (936 gates); 705 hold buffers, pairs still part 1.8 ns of clock path apart; dropped, script not kept"
tree_pair_parts,3c28c4a,routing (flow),,,,,,,"parts of 64 formed apart for registers that copy one source gate's registers; 389 hold buffers in the flow against 313; dropped, not kept"
hold_delay_cells,a74a38b,"sign-off (slack, clocks, electrical, power, crossings)",0.349,0.000,0.086,,,,"hold repair with delay cells alone; 248 hold buffers; setup goal of 0.5 ns missed on an estimator path that no hold buffer touches, left by the flow's 0.05 ns setup margin; not a whole run"
hold_delay_setup_05,c80eae2,"sign-off (slack, clocks, electrical, power, crossings)",1.383,0.000,0.088,,,,"delay-cell hold repair and setup repair aimed at 0.5 ns; 255 hold buffers, mean arrival 4.097 ns, port skew 0.186 ns, clock 12.09 mW, power 76.0 mW, standard cells 33.0 mW; all five checks pass; not a whole run"
record_1_1_second,0bfa658,sign-off (record),1.383,0.000,0.088,,0,3385481,"SIGNOFF PASS: 30 passed, goals met; power 76.0 mW, standard cells 33.0 mW, clock 12.09 mW; 255 hold buffers, core_clk 4.097 ns at ss, 13 to 17 levels, 3,183 tree cells with 297 gates; every project check of make signoff passes; 55 minutes"
release_1_1_clusters_60,a25b5f8,sign-off (release),1.383,0.000,0.088,,0,3385481,"SIGNOFF PASS: 31 passed, rebuilt 7 of 7, record 17 of 17, goals 7 of 7; every figure equal to the second record run but the bench time (40.9 s, noted); every project check of make signoff passes; 55 minutes"
tree_cluster_100,516f5a3,"sign-off (slack, clocks, electrical, power)",1.267,0.000,0.098,,,,"leaf clusters up to 100 um; 2,326 clock cells, 292 hold buffers, clock 11.16 mW, mean arrival 4.144 ns; clocks fail on 62 pins at 168.5 ps of slew at tt; not a whole run"
tree_cluster_150,516f5a3,"sign-off (slack, clocks, electrical, power)",0.886,0.000,0.095,,,,"leaf clusters up to 150 um; 2,158 clock cells, 221 hold buffers, clock 11.18 mW, standard cells 32.0 mW, mean arrival 3.884 ns, port skew 0.225 ns, clock slew 141.9 ps; all four checks pass; not a whole run"
record_1_1_third,ce0dfb6,sign-off (record),0.886,0.000,0.095,,0,3371111,"SIGNOFF PASS: 30 passed, goals met; leaf clusters of 150 um; power 75.0 mW, standard cells 32.0 mW, clock 11.18 mW; 221 hold buffers, core_clk 3.884 ns at ss, 12 to 19 levels, 1,989 tree cells with 297 gates; every project check of make signoff passes; 55 minutes"
release_1_1,751cbc7,sign-off (release),0.886,0.000,0.095,,0,3371111,"SIGNOFF PASS: 31 passed, rebuilt 7 of 7, record 17 of 17, goals 7 of 7; every figure equal to the third record run; every project check of make signoff passes; 50 minutes"
eco_first_netlist,3ca6418,ECO netlist,,,,,,,"release 1.2 patch against the 1.1 routed netlist, first script (uncommitted): every gate behind a changed net copied, 759 cells added and 1,034 removed; not laid out"
eco_single_pass,3ca6418,ECO route (global route),-22.097,-1385.826,0.456,,,,"new gates placed once at their neighbours' mean (uncommitted stage): nets up to 2 mm; repair added 239 buffers for slew and load and 169 for setup; routed +0.399 ns in the flow's extraction"
eco_settled,66d74c8,"sign-off (frozen, equiv, layout and timing groups)",0.886,0.000,0.095,,0,3371705,"40 rounds of placement: 132 cells from the script and 22 from repair, 70 removed, 0 moved, 424 nets rerouted; clock slew 141.9 ps, port skew 0.225 ns as in 1.1; equiv first failed on addr0[4:7] of the coefficient macro (a same-signature net offered as nearer), fixed by the buffer-tree rule; not a whole run"
record_1_2_base,aed1342,sign-off (record),0.886,0.000,0.095,,0,3371111,"release 1.1 rebuilt in the release 1.2 record run: SIGNOFF PASS, 30 passed, figures equal to the 1.1 record"
record_1_2_eco,aed1342,sign-off (record),0.886,0.000,0.095,,0,3371688,"release 1.2 ECO in the same run: SIGNOFF PASS, 31 passed, goals 11 of 11; 155 cells added, 70 removed, 0 moved, 430 nets rerouted; clock slew 141.9 ps, port skew 0.2246 ns; 222 hold buffers; every project check of make signoff passes; 96 minutes for both"
release_1_2,0ea6cb2,sign-off (release),0.886,0.000,0.095,,0,3371688,"SIGNOFF PASS for both configurations: egret_cet 31 passed, egret_cet_eco 32 passed (rebuilt 7 of 7, record 17 of 17, goals 11 of 11, frozen 9 of 9); every project check of make signoff passes; 115 minutes"
capture_first,35f348d,"sign-off (timing and crossings, capture modes)",-0.352,,0.095,,,,"first capture branch, uncommitted, with the resets free: core_rst_n through the bypass mux to u_fifo.read_gray[4]/D misses the 12.5 ns bound on 10 endpoints at ss; the core reset level crossing unlisted in capture and atspeed; resets then held in every pattern"
record_1_3_base,4445a6a,sign-off (record),0.886,0.000,0.095,,0,3371111,"release 1.1 rebuilt in the release 1.3 record run, timed in func, shift, capture and atspeed: SIGNOFF PASS, 30 passed"
record_1_3_eco,4445a6a,sign-off (record),0.886,0.000,0.095,,0,3371688,"release 1.3 on the release 1.2 ECO layout, four modes at every corner: SIGNOFF PASS, 31 passed, rebuilt 14 of 14, goals 11 of 11; capture +8.558 ns, atspeed +0.886 ns setup at ss, hold +0.095 ns at ff; scan order, DFT rules, scan_en 10.01 ns, test drop 0.097% pass; 116 minutes for both"
release_1_3,151b80d,sign-off (release),0.886,0.000,0.095,,0,3371688,"SIGNOFF PASS for both configurations in func, shift, capture and atspeed: egret_cet 31 passed, egret_cet_eco 32 passed (rebuilt 14 of 14, record 17 of 17, goals 11 of 11, frozen 9 of 9); every project check of make signoff passes, the test hand-off's included; 113 minutes"
capture_resets_eco,d8e5bb5,"sign-off (timing and crossings, four modes)",0.886,0.000,0.095,,,,"release 1.2 ECO layout with the resets timed as tester inputs in capture: recovery +21.254 ns and removal +15.829 ns at ss, crossings 14 of 14; SIGNOFF PARTIAL, 9 passed"
capture_resets_base,d8e5bb5,"sign-off (timing and crossings, four modes)",0.886,0.000,0.095,,,,"release 1.1 configuration with the same SDC: recovery +21.263 ns and removal +15.830 ns at ss; SIGNOFF PARTIAL, 9 passed"
spare_legalized,6f1d19c,"base revision, tie-net routing",,,,,,,"spares legalized onto fill sites under standing met1: DRT-0073, 678 spare pins without an access point; spares then placed only where no standing met1 runs (uncommitted stage)"
spare_free_sites,6f1d19c,"base revision, tie-net routing",,,,0,0,,"wide groups gave long tie nets, the router's antenna repair added 3 diodes and the splice refused them; ties then placed within 40 um of their spares (uncommitted stage)"
spare_try,6f1d19c,"sign-off (logic, layout, timing)",0.886,0.000,0.095,,,3392814,"base revision: 206 groups, 2,083 spares, 410 tie cells, 296,053 decap; 21 checks passed; cells added 2,493, moved 0, removed 0; nets_rerouted 662 are the tie nets, no standing net changed"
record_1_4,f07e759,sign-off (record),0.886,0.000,0.095,,0,3392814,"release 1.4 base revision, four modes at every corner: SIGNOFF PASS, 31 passed, rebuilt 14 of 14, frozen 10 of 10, goals 17 of 17; 2,083 spares and 410 ties in 206 groups, 296,053 decap; reset recovery +21.251 ns and removal +15.828 ns in capture at ss; every project check passes; 62 minutes"
release_1_4,c694639,sign-off (release),0.886,0.000,0.095,,0,3392814,"SIGNOFF PASS for the base revision in func, shift, capture and atspeed: 32 passed (rebuilt 14 of 14, record 17 of 17, goals 17 of 17, frozen 10 of 10); every project check of make signoff passes; figures equal the record run's; 66 minutes"
metal_output_count,uncommitted,metal-only mapping,,,,,,,"LOSS_COUNT counted in the output unit: 128 endpoints changed on the 16 ring words, 507 cells added and 511 removed; refused (no o22ai spare)"
metal_read_stage_flat,uncommitted,metal-only mapping,,,,,,,"count at the front end, OR at the read stage, flat synthesis and then the release 1.2 record of choices: 8 endpoints, 134 cells added and 87 removed; refused (no a221oi spare)"
metal_kept_modules,uncommitted,metal-only mapping,,,,,,,"counter and OR in their own modules from the spare functions, substitutions off: 71 gates and 8 flip-flops; refused an and2 at 135.9 um with every link held to 120 um"
metal_carry_chain,3c7fdfa,"metal-only change, finish stage",-11.452,-73.576,0.494,0,,,"shared decode, links between spares up to 500 um: 77 spares in 16 groups, longest link 472 um; the counter's carry runs through 14 spares"
metal_registered_carry,e8d2c77,"metal-only change, sign-off slack and electrical",-2.249,-3.231,0.092,0,,,"low-half carry and full flag registered: 82 spares (11 flip-flops) in 17 groups, longest link 460 um; 150 pins over the 0.75 ns slew limit at ss, 12 over capacitance"
metal_buffered,da59dcb,"metal-only change, sign-off slack and electrical",-0.191,-0.191,0.093,0,,,"annealed, a spare buffer beside the driver of 27 links over 120 um: 109 spares in 18 groups; 80 pins over the 0.75 ns slew limit at ss, 4 over capacitance"
metal_leaf_reach,c13d089,"metal-only change, sign-off slack, clocks and electrical",-0.007,-0.007,0.092,0,,,"each new flip-flop within 90 um of a leaf driver of its siblings, on the leaf with the lowest typical slew: 111 spares; clocks fail only on the read address gate's leaf (177.1 ps at tt, 12 pins); 79 slew pins over 0.75 ns at ss"
metal_ungated_select,a2c1321,"metal-only change, sign-off slack, clocks and electrical",-0.020,-0.020,0.096,0,,,"read select on core_clk with the read request as enable, counter synthesized for 3 ns (67 cells): 107 spares in 17 groups; clocks pass; 74 slew pins over 0.75 ns at ss (worst 2.03 ns), 1 over capacitance"
metal_signoff_whole,a2c1321,sign-off (whole),-0.020,-0.020,0.096,,0,3392814,"release 1.5 layout, not a clean build: SIGNOFF FAIL, 27 passed; equiv, rtl, bench, gatesim, frozen 10 of 10, clocks, DRC and LVS pass; slack, electrical (74 slew pins at ss), goals and record fail; 44 minutes"
layout_1_6_first,9985cc5,routing (flow estimate),0.681,0.000,0.100,,,884532,"release 1.6 first patch (decision registers, separate binary and Gray pointers): 86,602 standard cells before the spares; 204 spare groups"
slack_1_6_first,daec7b0,"sign-off slack, clocks, electrical",1.091,0.000,0.088,,,,"first layout's base revision: slack 84 of 84, clocks 32 of 32, electrical 37 of 37 pass"
layout_1_6,5bc5797,routing (flow estimate),1.070,0.000,0.114,,,898044,"release 1.6 final RTL (single Gray pointers, synchronous slot count): 87,356 standard cells before the spares; 2,054 spares and 401 ties in 195 groups"
record_1_6_first,5bc5797,sign-off (record),1.143,0.000,0.101,,0,919060,"release 1.6 second layout, empty build: SIGNOFF PASS, 29 passed; every project check passes but clock_arrival (core_clk mean 4.491 ns at ss against 4.2); power 74.749 mW (estimate); 66 minutes"
tree_clusters_48,uncommitted,"sign-off slack, clocks, electrical",1.108,0.000,0.099,,,,"clusters of 48 registers: mean arrival 3.804 ns by the router's parasitics, but 444 clock pins over the 150 ps slew limit at tt (200.3 ps)"
tree_clusters_64,uncommitted,routing (flow estimate),0.983,0.000,0.097,,,,"clusters of 64 registers: mean arrival 4.109 ns by the router's parasitics; not judged further"
tree_root_inverter,uncommitted,"sign-off slack, clocks, electrical",0.672,0.000,0.104,,,,"clkinv_8 as the root buffer: slack, clocks and electrical pass; mean arrival 4.024 ns at ss with sign-off's parasitics, 11 to 17 levels, 1,908 tree cells"
record_1_6_second,d8b40e4,sign-off (record),0.672,0.000,0.104,,0,929155,"clkinv_8 as the root buffer, empty build: SIGNOFF FAIL, 28 passed, goals fail on cell_area_um2 (929,155 against 926,322); clock_arrival met at 4.024 ns; power 76.818 mW (estimate); stopped during the project checks"
record_1_6,8fc7f7d,sign-off (record),1.143,0.000,0.101,,0,919060,"release 1.6, empty build: SIGNOFF PASS, 29 passed; every project check passes, clock_arrival open in signoff/pending (4.491 ns); figures equal the first record run's; about 80 minutes"
