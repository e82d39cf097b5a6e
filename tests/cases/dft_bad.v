module egret_cet (core_clk,
    in_clk,
    core_rst_n,
    in_rst_n,
    scan_mode,
    scan_en,
    scan_in,
    scan_out);
 input core_clk;
 input in_clk;
 input core_rst_n;
 input in_rst_n;
 input scan_mode;
 input scan_en;
 input [7:0] scan_in;
 output [7:0] scan_out;

 wire core_root;
 wire core_leaf_n;
 wire core_leaf;
 wire gated_clock;
 wire write_clock;
 wire and_clock;
 wire core_reset_n;
 wire core_reset_leaf;
 wire in_reset_n;
 wire bad_reset_n;
 wire tie_low;
 wire tie_high;
 wire \u_core_reset_sync.stage[0] ;
 wire \u_core_reset_sync.stage[1] ;
 wire \u_in_reset_sync.stage[0] ;
 wire \u_in_reset_sync.stage[1] ;
 wire state0;
 wire state1;
 wire and_clocked;
 wire divided;
 wire bad_reset;
 wire write;
 wire loose;
 wire kept;
 wire held;
 wire spare_g000_lo_0;
 wire spare_g000_hi_0;
 wire spare_loaded;
 wire spare_load;

 assign scan_out[6:1] = scan_in[6:1];

 // clocks
 sky130_fd_sc_hd__conb_1 u_tie (.HI(tie_high),
    .LO(tie_low));
 sky130_fd_sc_hd__clkbuf_4 u_core_root (.A(core_clk),
    .X(core_root));
 sky130_fd_sc_hd__clkinv_2 u_core_leaf_a (.A(core_root),
    .Y(core_leaf_n));
 sky130_fd_sc_hd__clkinv_2 u_core_leaf_b (.A(core_leaf_n),
    .Y(core_leaf));
 sky130_fd_sc_hd__sdlclkp_1 \u_output.u_gate.u_gate  (.CLK(core_leaf),
    .GATE(state1),
    .SCE(scan_en),
    .GCLK(gated_clock));
 sky130_fd_sc_hd__mux2_1 u_write_clock (.A0(state0),
    .A1(in_clk),
    .S(scan_mode),
    .X(write_clock));
 sky130_fd_sc_hd__and2_1 u_clock_and (.A(core_leaf),
    .B(state1),
    .X(and_clock));

 // resets
 sky130_fd_sc_hd__sdfrtp_1 \u_core_reset_sync.stage[0]$_DFF_PN0_  (.CLK(core_leaf),
    .D(tie_high),
    .RESET_B(core_rst_n),
    .SCD(scan_in[0]),
    .SCE(scan_en),
    .Q(\u_core_reset_sync.stage[0] ));
 sky130_fd_sc_hd__sdfrtp_1 \u_core_reset_sync.stage[1]$_DFF_PN0_  (.CLK(core_leaf),
    .D(\u_core_reset_sync.stage[0] ),
    .RESET_B(core_rst_n),
    .SCD(\u_core_reset_sync.stage[0] ),
    .SCE(scan_en),
    .Q(\u_core_reset_sync.stage[1] ));
 sky130_fd_sc_hd__mux2_1 \u_core_reset_sync.u_bypass  (.A0(\u_core_reset_sync.stage[1] ),
    .A1(core_rst_n),
    .S(scan_mode),
    .X(core_reset_n));
 sky130_fd_sc_hd__buf_2 u_core_reset_leaf (.A(core_reset_n),
    .X(core_reset_leaf));
 sky130_fd_sc_hd__sdfrtp_1 \u_in_reset_sync.stage[0]$_DFF_PN0_  (.CLK(in_clk),
    .D(tie_high),
    .RESET_B(in_rst_n),
    .SCD(scan_in[7]),
    .SCE(scan_en),
    .Q(\u_in_reset_sync.stage[0] ));
 sky130_fd_sc_hd__sdfrtp_1 \u_in_reset_sync.stage[1]$_DFF_PN0_  (.CLK(in_clk),
    .D(\u_in_reset_sync.stage[0] ),
    .RESET_B(in_rst_n),
    .SCD(\u_in_reset_sync.stage[0] ),
    .SCE(scan_en),
    .Q(\u_in_reset_sync.stage[1] ));
 sky130_fd_sc_hd__mux2_1 \u_in_reset_sync.u_bypass  (.A0(\u_in_reset_sync.stage[1] ),
    .A1(in_rst_n),
    .S(scan_mode),
    .X(in_reset_n));
 sky130_fd_sc_hd__and2_1 u_reset_and (.A(core_reset_leaf),
    .B(state1),
    .X(bad_reset_n));

 // chain 0
 sky130_fd_sc_hd__sdfrtp_1 u_state0 (.CLK(gated_clock),
    .D(state1),
    .RESET_B(core_reset_leaf),
    .SCD(\u_core_reset_sync.stage[1] ),
    .SCE(scan_en),
    .Q(state0));
 sky130_fd_sc_hd__sdfstp_1 u_state1 (.CLK(gated_clock),
    .D(state0),
    .SET_B(core_reset_leaf),
    .SCD(state0),
    .SCE(scan_en),
    .Q(state1));
 sky130_fd_sc_hd__sdfxtp_1 u_and_clocked (.CLK(and_clock),
    .D(state0),
    .SCD(state1),
    .SCE(scan_en),
    .Q(and_clocked));
 sky130_fd_sc_hd__sdfxtp_1 u_divided (.CLK(state0),
    .D(and_clocked),
    .SCD(and_clocked),
    .SCE(scan_en),
    .Q(divided));
 sky130_fd_sc_hd__sdfrtp_1 u_bad_reset (.CLK(core_leaf),
    .D(divided),
    .RESET_B(bad_reset_n),
    .SCD(divided),
    .SCE(scan_en),
    .Q(bad_reset));
 sky130_fd_sc_hd__buf_1 u_scan_out0 (.A(bad_reset),
    .X(scan_out[0]));

 // chain 7
 sky130_fd_sc_hd__sdfrtp_1 u_write (.CLK(write_clock),
    .D(state0),
    .RESET_B(in_reset_n),
    .SCD(\u_in_reset_sync.stage[1] ),
    .SCE(scan_en),
    .Q(write));
 sky130_fd_sc_hd__inv_1 u_scan_out7 (.A(write),
    .Y(scan_out[7]));

 // outside the chains
 sky130_fd_sc_hd__sdfxtp_1 u_loose (.CLK(core_leaf),
    .D(write),
    .SCD(tie_low),
    .SCE(scan_en),
    .Q(loose));
 sky130_fd_sc_hd__dfxtp_1 u_kept (.CLK(core_root),
    .D(loose),
    .Q(kept));
 sky130_fd_sc_hd__dlxtp_1 u_hold (.D(kept),
    .GATE(state1),
    .Q(held));

 // spares
 sky130_fd_sc_hd__conb_1 spare_g000_tie_0 (.HI(spare_g000_hi_0),
    .LO(spare_g000_lo_0));
 sky130_fd_sc_hd__sdfrtp_1 spare_g000_sdfrtp_0 (.CLK(spare_g000_lo_0),
    .D(spare_g000_lo_0),
    .RESET_B(spare_g000_hi_0),
    .SCD(spare_g000_lo_0),
    .SCE(spare_g000_lo_0));
 sky130_fd_sc_hd__sdfrtp_1 spare_g000_sdfrtp_1 (.CLK(core_leaf),
    .D(spare_g000_lo_0),
    .RESET_B(spare_g000_hi_0),
    .SCD(spare_g000_lo_0),
    .SCE(spare_g000_lo_0));
 sky130_fd_sc_hd__sdfrtp_1 spare_g000_sdfrtp_2 (.CLK(spare_g000_lo_0),
    .D(spare_g000_lo_0),
    .RESET_B(spare_g000_hi_0),
    .SCD(spare_g000_lo_0),
    .SCE(spare_g000_lo_0),
    .Q(spare_loaded));
 sky130_fd_sc_hd__inv_1 u_spare_load (.A(spare_loaded),
    .Y(spare_load));

 sky130_sram_1kbyte_1rw1r_32x256_8 u_ram (.clk0(gated_clock),
    .csb0(held),
    .web0(tie_high),
    .addr0({state0, state1, state0, state1, state0, state1, state0, state1}),
    .clk1(core_root),
    .csb1(tie_high));
endmodule
