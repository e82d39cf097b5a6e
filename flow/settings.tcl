# Flow settings by stage. The Python steps read the plain "set NAME VALUE"
# lines of this file too, so values stay literal.

# run
set top egret_cet
set site unithd
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_cell sky130_fd_sc_hd__conb_1
set power_net vccd1
set ground_net vssd1
set signal_layers met1-met4

# floorplan
set utilization 0.45
set height_over_width 2.0
set core_margin_x 10.12
set core_margin_y 10.88
set frozen_core_width 1886.46
set frozen_core_height 3772.64
set row_height 2.72
set site_width 0.46

# macros
set grid_macro sky130_sram_2kbyte_1rw1r_32x512_8
set coef_macro sky130_sram_1kbyte_1rw1r_32x256_8
set channel 55.0
set channel_max 80.0
set back_gap 10.0
set column_end 9.0
set fallback_gap 55.0
set macro_pin_track_pitch 0.68
set macro_pin_track_offset 0.15
set mouth_blockage_depth 0.0
set mouth_blockage_density 50

# taps
set tap_distance 14

# pins
set west_pin_layer met3
set south_pin_layer met2
set west_pin_pitch 6.8
set south_pin_pitch 9.2
set south_pin_start 120.0
set pin_length 2.0

# power grid
set rail_width 0.48
set strap4_width 1.6
set strap4_pitch 55.2
set strap4_offset 27.6
set strap5_width 3.2
set strap5_pitch 54.4
set strap5_offset 13.6
set macro_grid_halo 2.0

# scan
set scan_chains 8
set core_chains 7
set scan_curve_cell 4.0
set scan_curve_order 10

# address drivers at the SRAM faces
set address_driver sky130_fd_sc_hd__clkinv_8
set address_driver_alternative sky130_fd_sc_hd__inv_8
set address_predriver sky130_fd_sc_hd__clkinv_8
set address_prestage sky130_fd_sc_hd__buf_4
set address_driver_gap 1.0

# placement
set npc_left_padded sky130_fd_sc_hd__and2_0
set place_density 0.55
set max_fanout 16
set repair_slew_margin 10
set repair_cap_margin 10

# clock tree
# Inverters alone: a stage of clkinv_8 costs 0.2 to 0.3 ns at ss against 0.3
# to 0.45 ns for a clock buffer, which took the tree 0.5 ns later.
set cts_buffers {sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8}
# The builder also puts the root buffer at the trunk's level buffers and at
# every gated subtree's root. clkinv_8 there took release 1.6's mean arrival
# from 4.491 to 4.024 ns at ss, but timing repair then added about 10,000 um2
# of cells, over the area goal (runs/record_1_6.rst).
set cts_root_buffer sky130_fd_sc_hd__clkbuf_8
set cts_cluster_size 32
# A gate copy's 64 registers spread over more than 60 um, so clusters of 60 um
# held five registers on average and the gated subtrees took 2,700 cells.
# At 150 um the tree has a third fewer cells; at 100 um the clock slew at
# tt was 169 ps at some leaves, against 142 ps here.
set cts_cluster_diameter 150
set cts_gate sky130_fd_sc_hd__sdlclkp_4
# Each gate copy takes the clock edge in every cycle (2.1 uW for its clock pin
# at tt, besides the wire to it). Parts of 8 registers gave 1,742 gates and
# copies and 18.1 mW of clock power; parts of 64 give 313 and 12.1 mW
# (Clock tree, release 1.1, in runs/).
set gate_part_size 64
set sram_clk1_buffer sky130_fd_sc_hd__clkbuf_8
set setup_margin 0.5
set hold_margin 0.1
set hold_cells_withheld {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__buf_4
    sky130_fd_sc_hd__buf_6 sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2
    sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__bufbuf_8}

# routing
set route_adjust_met1 0.45
set route_adjust_met2 0.35
set route_adjust_met3 0.15
set route_adjust_met4 0.1
set route_least_setup -0.1
set route_least_hold -0.05
set antenna_diode sky130_fd_sc_hd__diode_2
set antenna_margin 30
set fill_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}

# engineering change
set eco_rounds 3

# spares and decap
# Groups stand on a lattice whose points lie at most one pitch from any
# place, so that with the spread of a legalized group every standard cell has
# a group centre within spare_distance. Points with spare_full_cells or more
# standard cells take a full group, the others a small one.
set spare_lattice 110
set spare_distance 120
set spare_full_cells 300
set spare_keep_out 5.0
set spare_reach 100
set spare_extra_groups 20
set spare_tie_loads 25
set spare_tie_reach 40
set spare_full_mix {inv_1 inv_1 buf_2 buf_4 nand2_1 nand2_1 nor2_1 and2_1 or2_1 xor2_1 xnor2_1 mux2_1
    a21oi_1 o21ai_1 a22o_1 a22o_1 sdfrtp_1 sdfrtp_1}
set spare_small_mix {inv_1 nand2_1 nor2_1 a22o_1 sdfrtp_1}
set decap_cells {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
    sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3}
