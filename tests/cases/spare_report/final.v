module egret_cet (clk,
    rst_n);
 input clk;
 input rst_n;
 wire n0;
 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire n6;
 wire n7;
 wire n8;
 wire n9;
 wire n10;
 wire n11;
 wire n12;
 wire n13;
 wire n14;
 wire n15;
 wire n16;
 wire n17;
 wire n18;
 wire n19;
 wire n20;
 wire n21;
 wire n22;
 wire n23;
 wire standing_hi;
 wire standing_lo;
 wire q0;
 wire q1;
 wire q2;
 wire q3;
 wire q4;
 wire q5;
 wire q6;
 wire q7;
 wire q8;
 wire q9;
 wire q10;
 wire spare_g000_lo_0;
 wire spare_g000_hi_0;
 wire spare_g001_lo_0;
 wire spare_g001_hi_0;
 wire used_output;
 wire spare_g002_lo_0;
 wire spare_g002_hi_0;
 wire spare_g003_lo_0;
 wire spare_g003_hi_0;
 wire spare_g004_lo_0;
 wire spare_g004_hi_0;
 wire spare_g005_lo_0;
 wire spare_g005_hi_0;
 wire used_load;
 wire north_hi;
 wire north_lo;
 wire spare_g006_lo_0;
 wire spare_g006_hi_0;

 sky130_fd_sc_hd__buf_1 _000000_ (.A(clk),
    .X(n0));
 sky130_fd_sc_hd__buf_1 _000001_ (.A(n0),
    .X(n1));
 sky130_fd_sc_hd__buf_1 _000002_ (.A(n1),
    .X(n2));
 sky130_fd_sc_hd__buf_1 _000003_ (.A(n2),
    .X(n3));
 sky130_fd_sc_hd__buf_1 _000004_ (.A(n3),
    .X(n4));
 sky130_fd_sc_hd__buf_1 _000005_ (.A(n4),
    .X(n5));
 sky130_fd_sc_hd__buf_1 _000006_ (.A(n5),
    .X(n6));
 sky130_fd_sc_hd__buf_1 _000007_ (.A(n6),
    .X(n7));
 sky130_fd_sc_hd__buf_1 _000008_ (.A(n7),
    .X(n8));
 sky130_fd_sc_hd__buf_1 _000009_ (.A(n8),
    .X(n9));
 sky130_fd_sc_hd__buf_1 _000010_ (.A(n9),
    .X(n10));
 sky130_fd_sc_hd__buf_1 _000011_ (.A(n10),
    .X(n11));
 sky130_fd_sc_hd__buf_1 _000012_ (.A(n11),
    .X(n12));
 sky130_fd_sc_hd__buf_1 _000013_ (.A(n12),
    .X(n13));
 sky130_fd_sc_hd__buf_1 _000014_ (.A(n13),
    .X(n14));
 sky130_fd_sc_hd__buf_1 _000015_ (.A(n14),
    .X(n15));
 sky130_fd_sc_hd__buf_1 _000016_ (.A(n15),
    .X(n16));
 sky130_fd_sc_hd__buf_1 _000017_ (.A(n16),
    .X(n17));
 sky130_fd_sc_hd__buf_1 _000018_ (.A(n17),
    .X(n18));
 sky130_fd_sc_hd__buf_1 _000019_ (.A(n18),
    .X(n19));
 sky130_fd_sc_hd__buf_1 _000020_ (.A(n19),
    .X(n20));
 sky130_fd_sc_hd__buf_1 _000021_ (.A(n20),
    .X(n21));
 sky130_fd_sc_hd__buf_1 _000022_ (.A(n21),
    .X(n22));
 sky130_fd_sc_hd__buf_1 _000023_ (.A(n22),
    .X(n23));
 sky130_fd_sc_hd__conb_1 u_tie_standing (.HI(standing_hi),
    .LO(standing_lo));
 sky130_fd_sc_hd__dfrtp_1 \u_front.loss_pending$_DFF_PN0_ (.CLK(clk),
    .D(standing_lo),
    .RESET_B(rst_n),
    .Q(q0));
 sky130_fd_sc_hd__dfrtp_1 \u_front.capture_loss$_DFF_PN0_ (.CLK(clk),
    .D(standing_lo),
    .RESET_B(rst_n),
    .Q(q1));
 sky130_fd_sc_hd__dfrtp_1 \u_front.word_loss$_DFF_PN0_ (.CLK(clk),
    .D(standing_lo),
    .RESET_B(rst_n),
    .Q(q2));
 sky130_fd_sc_hd__dfrtp_1 \u_front.dropping$_DFF_PN1_ (.CLK(clk),
    .D(standing_lo),
    .RESET_B(rst_n),
    .Q(q3));
 sky130_fd_sc_hd__dfrtp_1 \u_front.stage_valid[0]$_DFF_PN0_ (.CLK(clk),
    .D(standing_lo),
    .RESET_B(rst_n),
    .Q(q4));
 sky130_fd_sc_hd__dfrtp_1 \u_output.write_pointer[0]$_DFF_PN0_ (.CLK(clk),
    .D(standing_lo),
    .RESET_B(rst_n),
    .Q(q5));
 sky130_fd_sc_hd__dfrtp_1 \u_config.read_address[0]$_DFF_P_ (.CLK(clk),
    .D(standing_lo),
    .RESET_B(rst_n),
    .Q(q6));
 sky130_fd_sc_hd__dfrtp_1 \u_config.read_stage[0]$_DFF_P_ (.CLK(clk),
    .D(standing_lo),
    .RESET_B(rst_n),
    .Q(q7));
 sky130_fd_sc_hd__dfrtp_1 \u_config.tap_read[0]$_DFF_PN0_ (.CLK(clk),
    .D(standing_lo),
    .RESET_B(rst_n),
    .Q(q8));
 sky130_fd_sc_hd__dfrtp_1 \u_config.tap_high$_DFF_P_ (.CLK(clk),
    .D(standing_lo),
    .RESET_B(rst_n),
    .Q(q9));
 sky130_fd_sc_hd__dfrtp_1 \u_front.stage_read[0]$_DFF_PN0_ (.CLK(clk),
    .D(standing_lo),
    .RESET_B(rst_n),
    .Q(q10));
 sky130_fd_sc_hd__conb_1 spare_g000_tie_0 (.HI(spare_g000_hi_0),
    .LO(spare_g000_lo_0));
 sky130_fd_sc_hd__inv_1 spare_g000_inv_0 (.A(spare_g000_lo_0));
 sky130_fd_sc_hd__inv_1 spare_g000_inv_1 (.A(spare_g000_lo_0));
 sky130_fd_sc_hd__nand2_1 spare_g000_nand2_0 (.A(spare_g000_lo_0),
    .B(spare_g000_lo_0));
 sky130_fd_sc_hd__nor2_1 spare_g000_nor2_0 (.A(spare_g000_lo_0),
    .B(spare_g000_lo_0));
 sky130_fd_sc_hd__a22o_1 spare_g000_a22o_0 (.A1(spare_g000_lo_0),
    .A2(spare_g000_lo_0),
    .B1(spare_g000_lo_0),
    .B2(spare_g000_lo_0));
 sky130_fd_sc_hd__mux2_1 spare_g000_mux2_0 (.A0(spare_g000_lo_0),
    .A1(spare_g000_lo_0),
    .S(spare_g000_lo_0));
 sky130_fd_sc_hd__sdfrtp_1 spare_g000_sdfrtp_0 (.CLK(spare_g000_lo_0),
    .D(spare_g000_lo_0),
    .RESET_B(spare_g000_hi_0),
    .SCD(spare_g000_lo_0),
    .SCE(spare_g000_lo_0));
 sky130_fd_sc_hd__conb_1 spare_g001_tie_0 (.HI(spare_g001_hi_0),
    .LO(spare_g001_lo_0));
 sky130_fd_sc_hd__inv_1 spare_g001_inv_0 (.A(spare_g001_lo_0));
 sky130_fd_sc_hd__inv_1 spare_g001_inv_1 (.A(spare_g001_lo_0),
    .Y(used_output));
 sky130_fd_sc_hd__nand2_1 spare_g001_nand2_0 (.A(spare_g001_lo_0),
    .B(spare_g001_lo_0));
 sky130_fd_sc_hd__nor2_1 spare_g001_nor2_0 (.A(spare_g001_lo_0),
    .B(spare_g001_lo_0));
 sky130_fd_sc_hd__a22o_1 spare_g001_a22o_0 (.A1(spare_g001_lo_0),
    .A2(spare_g001_lo_0),
    .B1(spare_g001_lo_0),
    .B2(spare_g001_lo_0));
 sky130_fd_sc_hd__mux2_1 spare_g001_mux2_0 (.A0(spare_g001_lo_0),
    .A1(spare_g001_lo_0),
    .S(spare_g001_lo_0));
 sky130_fd_sc_hd__sdfrtp_1 spare_g001_sdfrtp_0 (.CLK(spare_g001_lo_0),
    .D(spare_g001_lo_0),
    .RESET_B(spare_g001_hi_0),
    .SCD(spare_g001_lo_0),
    .SCE(spare_g001_lo_0));
 sky130_fd_sc_hd__conb_1 spare_g002_tie_0 (.HI(spare_g002_hi_0),
    .LO(spare_g002_lo_0));
 sky130_fd_sc_hd__inv_1 spare_g002_inv_0 (.A(spare_g002_lo_0));
 sky130_fd_sc_hd__inv_1 spare_g002_inv_1 (.A(spare_g002_lo_0));
 sky130_fd_sc_hd__nand2_1 spare_g002_nand2_0 (.A(spare_g002_lo_0),
    .B(spare_g002_lo_0));
 sky130_fd_sc_hd__nor2_1 spare_g002_nor2_0 (.A(spare_g002_lo_0),
    .B(spare_g002_lo_0));
 sky130_fd_sc_hd__a22o_1 spare_g002_a22o_0 (.A1(spare_g002_lo_0),
    .A2(spare_g002_lo_0),
    .B1(spare_g002_lo_0),
    .B2(spare_g002_lo_0));
 sky130_fd_sc_hd__mux2_1 spare_g002_mux2_0 (.A0(spare_g002_lo_0),
    .A1(spare_g002_lo_0),
    .S(spare_g002_lo_0));
 sky130_fd_sc_hd__sdfrtp_1 spare_g002_sdfrtp_0 (.CLK(spare_g002_lo_0),
    .D(spare_g002_lo_0),
    .RESET_B(spare_g002_hi_0),
    .SCD(spare_g002_lo_0),
    .SCE(spare_g002_lo_0));
 sky130_fd_sc_hd__conb_1 spare_g003_tie_0 (.HI(spare_g003_hi_0),
    .LO(spare_g003_lo_0));
 sky130_fd_sc_hd__inv_1 spare_g003_inv_0 (.A(spare_g003_lo_0));
 sky130_fd_sc_hd__inv_1 spare_g003_inv_1 (.A(spare_g003_lo_0));
 sky130_fd_sc_hd__nand2_1 spare_g003_nand2_0 (.A(spare_g003_lo_0),
    .B(spare_g003_lo_0));
 sky130_fd_sc_hd__nor2_1 spare_g003_nor2_0 (.A(spare_g003_lo_0),
    .B(spare_g003_lo_0));
 sky130_fd_sc_hd__a22o_1 spare_g003_a22o_0 (.A1(spare_g003_lo_0),
    .A2(spare_g003_lo_0),
    .B1(spare_g003_lo_0),
    .B2(spare_g003_lo_0));
 sky130_fd_sc_hd__mux2_1 spare_g003_mux2_0 (.A0(spare_g003_lo_0),
    .A1(spare_g003_lo_0),
    .S(spare_g003_lo_0));
 sky130_fd_sc_hd__sdfrtp_1 spare_g003_sdfrtp_0 (.CLK(spare_g003_lo_0),
    .D(spare_g003_lo_0),
    .RESET_B(spare_g003_hi_0),
    .SCD(spare_g003_lo_0),
    .SCE(spare_g003_lo_0));
 sky130_fd_sc_hd__conb_1 spare_g004_tie_0 (.HI(spare_g004_hi_0),
    .LO(spare_g004_lo_0));
 sky130_fd_sc_hd__inv_1 spare_g004_inv_0 (.A(spare_g004_lo_0));
 sky130_fd_sc_hd__nand2_1 spare_g004_nand2_0 (.A(spare_g004_lo_0),
    .B(spare_g004_lo_0));
 sky130_fd_sc_hd__sdfrtp_1 spare_g004_sdfrtp_0 (.CLK(spare_g004_lo_0),
    .D(spare_g004_lo_0),
    .RESET_B(spare_g004_hi_0),
    .SCD(spare_g004_lo_0),
    .SCE(spare_g004_lo_0));
 sky130_fd_sc_hd__conb_1 spare_g005_tie_0 (.HI(spare_g005_hi_0),
    .LO(spare_g005_lo_0));
 sky130_fd_sc_hd__inv_1 spare_g005_inv_0 (.A(spare_g005_lo_0));
 sky130_fd_sc_hd__nand2_1 spare_g005_nand2_0 (.A(spare_g005_lo_0),
    .B(spare_g005_lo_0));
 sky130_fd_sc_hd__sdfrtp_1 spare_g005_sdfrtp_0 (.CLK(spare_g005_lo_0),
    .D(spare_g005_lo_0),
    .RESET_B(spare_g005_hi_0),
    .SCD(spare_g005_lo_0),
    .SCE(spare_g005_lo_0));
 sky130_fd_sc_hd__conb_1 u_tie_north (.HI(north_hi),
    .LO(north_lo));
 sky130_fd_sc_hd__conb_1 spare_g006_tie_0 (.HI(spare_g006_hi_0),
    .LO(spare_g006_lo_0));
 sky130_fd_sc_hd__inv_1 spare_g006_inv_0 (.A(spare_g006_lo_0));
 sky130_fd_sc_hd__nand2_1 spare_g006_nand2_0 (.A(spare_g006_lo_0),
    .B(spare_g006_lo_0));
 sky130_fd_sc_hd__sdfrtp_1 spare_g006_sdfrtp_0 (.CLK(spare_g006_lo_0),
    .D(spare_g006_lo_0),
    .RESET_B(spare_g006_hi_0),
    .SCD(spare_g006_lo_0),
    .SCE(spare_g006_lo_0));
 sky130_fd_sc_hd__buf_1 u_used_load (.A(used_output),
    .X(used_load));
endmodule
