module egret_cet (in_clk,
    in_rst_n,
    core_clk,
    scan_mode,
    ci_valid,
    ci_data,
    ci_ready);
 input in_clk;
 input in_rst_n;
 input core_clk;
 input scan_mode;
 input ci_valid;
 input ci_data;
 output ci_ready;

 wire tie_high;
 wire tie_low;
 wire tie_high_buffered;
 wire write_ready;
 wire write_empty;
 wire test_enable;
 wire word_enable;
 wire word_clock;
 wire word_leaf;
 wire select_n;
 wire macro_clock;
 wire \u_fifo.write_active ;
 wire \u_fifo.write_taken ;
 wire \u_fifo.write_word[0] ;
 wire \u_fifo.in_reset_level ;
 wire \u_fifo.gen_word[0].stored[0] ;
 wire \u_fifo.gen_word[1].stored[0] ;
 wire level_active;
 wire [31:0] read_data;

 sky130_fd_sc_hd__conb_1 tie (.HI(tie_high),
    .LO(tie_low));
 sky130_fd_sc_hd__buf_2 tie_buffer (.A(tie_high),
    .X(tie_high_buffered));

 // handshake
 sky130_fd_sc_hd__dfrtp_1 \u_fifo.write_active$_DFF_PN0_  (.CLK(in_clk),
    .D(write_empty),
    .RESET_B(in_rst_n),
    .Q(\u_fifo.write_active ));
 sky130_fd_sc_hd__and2_1 ready_and (.A(\u_fifo.write_active ),
    .B(ci_valid),
    .X(write_ready));
 sky130_fd_sc_hd__buf_2 ready_buffer (.A(write_ready),
    .X(ci_ready));
 sky130_fd_sc_hd__and2_1 test_and (.A(\u_fifo.write_active ),
    .B(scan_mode),
    .X(test_enable));

 sky130_fd_sc_hd__dfxtp_1 \u_fifo.write_taken$_DFF_P_  (.CLK(in_clk),
    .D(write_ready),
    .Q(\u_fifo.write_taken ));
 sky130_fd_sc_hd__dfxtp_1 \u_fifo.write_word[0]$_DFF_P_  (.CLK(in_clk),
    .D(ci_data),
    .Q(\u_fifo.write_word[0] ));
 sky130_fd_sc_hd__dfrtp_1 \u_fifo.u_in_reset_level.stage[1]$_DFF_P_  (.CLK(in_clk),
    .D(in_rst_n),
    .RESET_B(tie_high_buffered),
    .Q(\u_fifo.in_reset_level ));
 sky130_fd_sc_hd__nor2_1 empty_nor (.A(\u_fifo.write_taken ),
    .B(\u_fifo.in_reset_level ),
    .Y(write_empty));

 // word storage
 sky130_fd_sc_hd__and2_1 level_and (.A(\u_fifo.in_reset_level ),
    .B(\u_fifo.write_active ),
    .X(level_active));
 sky130_fd_sc_hd__and2_1 word_and (.A(\u_fifo.write_taken ),
    .B(level_active),
    .X(word_enable));
 sky130_fd_sc_hd__sdlclkp_4 \u_fifo.gen_word[0].u_word_gate.u_gate  (.CLK(in_clk),
    .GATE(word_enable),
    .SCE(test_enable),
    .GCLK(word_clock));
 sky130_fd_sc_hd__clkbuf_4 word_leaf_buffer (.A(word_clock),
    .X(word_leaf));
 sky130_fd_sc_hd__sdfxtp_1 \u_fifo.gen_word[0].stored[0]$_DFF_P_  (.CLK(word_leaf),
    .D(\u_fifo.write_word[0] ),
    .SCD(\u_fifo.write_active ),
    .SCE(scan_mode),
    .Q(\u_fifo.gen_word[0].stored[0] ));
 sky130_fd_sc_hd__sdfxtp_1 \u_fifo.gen_word[1].stored[0]$_DFF_P_  (.CLK(word_leaf),
    .D(\u_fifo.write_word[0] ),
    .SCD(\u_fifo.gen_word[0].stored[0] ),
    .SCE(scan_mode),
    .Q(\u_fifo.gen_word[1].stored[0] ));

 // coefficient macro
 sky130_fd_sc_hd__inv_1 select_inverter (.A(\u_fifo.write_taken ),
    .Y(select_n));
 sky130_fd_sc_hd__sdlclkp_4 \u_config.u_coef_ram.u_macro_gate.u_gate  (.CLK(core_clk),
    .GATE(\u_fifo.write_taken ),
    .SCE(scan_mode),
    .GCLK(macro_clock));
 sky130_sram_1kbyte_1rw1r_32x256_8 \u_config.u_coef_ram.u_ram  (.clk0(macro_clock),
    .csb0(select_n),
    .web0(tie_high),
    .wmask0(4'b1111),
    .addr0({tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, \u_fifo.write_word[0] , \u_fifo.write_word[0] }),
    .din0({30'b0, \u_fifo.gen_word[1].stored[0] , \u_fifo.gen_word[0].stored[0] }),
    .dout0(read_data),
    .clk1(macro_clock),
    .csb1(tie_high),
    .addr1(8'b0),
    .dout1());
endmodule
