// written by generate.py in tests/cases/eco_metal
module base (a,
    b,
    c,
    d,
    e,
    f,
    g,
    k,
    m,
    n,
    clk,
    clock_slow,
    rst_n,
    scan_en,
    scan_in,
    y,
    z,
    w,
    v);
 input a;
 input b;
 input c;
 input d;
 input e;
 input f;
 input g;
 input k;
 input m;
 input n;
 input clk;
 input clock_slow;
 input rst_n;
 input scan_en;
 input scan_in;
 output y;
 output z;
 output w;
 output v;

 wire _0_;
 wire _1_;
 wire _2_;
 wire _3_;
 wire _4_;
 wire _5_;
 wire _6_;
 wire net1;
 wire r1;
 wire r10;
 wire r2;
 wire r5;
 wire r6;
 wire r9;
 wire rst_left;
 wire rst_right;
 wire spare_g000_hi_1;
 wire spare_g000_hi_2;
 wire spare_g000_hi_3;
 wire spare_g000_hi_4;
 wire spare_g000_lo_1;
 wire spare_g000_lo_2;
 wire spare_g000_lo_3;
 wire spare_g000_lo_4;
 wire spare_g001_hi_1;
 wire spare_g001_hi_2;
 wire spare_g001_hi_3;
 wire spare_g001_hi_4;
 wire spare_g001_lo_1;
 wire spare_g001_lo_2;
 wire spare_g001_lo_3;
 wire spare_g001_lo_4;
 wire spare_g002_hi_1;
 wire spare_g002_hi_2;
 wire spare_g002_hi_3;
 wire spare_g002_hi_4;
 wire spare_g002_lo_1;
 wire spare_g002_lo_2;
 wire spare_g002_lo_3;
 wire spare_g002_lo_4;
 wire spare_g003_hi_1;
 wire spare_g003_hi_2;
 wire spare_g003_hi_3;
 wire spare_g003_hi_4;
 wire spare_g003_lo_1;
 wire spare_g003_lo_2;
 wire spare_g003_lo_3;
 wire spare_g003_lo_4;

 sky130_fd_sc_hd__nand2_4 _10_ (.A(a),
    .B(b),
    .Y(_0_));
 sky130_fd_sc_hd__buf_4 reset_left (.A(rst_n),
    .X(rst_left));
 sky130_fd_sc_hd__buf_4 reset_right (.A(rst_n),
    .X(rst_right));
 sky130_fd_sc_hd__sdfrtp_1 \r1$_DFF_PN0_  (.D(_0_),
    .Q(r1),
    .RESET_B(rst_left),
    .CLK(clk),
    .SCD(scan_in),
    .SCE(scan_en));
 sky130_fd_sc_hd__buf_4 rebuffer1 (.A(r1),
    .X(net1));
 sky130_fd_sc_hd__xor2_1 _11_ (.A(net1),
    .B(c),
    .X(_1_));
 sky130_fd_sc_hd__diode_2 ANTENNA_1 (.DIODE(_1_));
 sky130_fd_sc_hd__sdfxtp_1 \r2$_DFF_P_  (.D(_1_),
    .Q(r2),
    .CLK(clk),
    .SCD(r1),
    .SCE(scan_en));
 sky130_fd_sc_hd__o21ai_1 _12_ (.A1(r1),
    .A2(r2),
    .B1(_6_),
    .Y(_2_));
 sky130_fd_sc_hd__buf_2 _13_ (.A(_2_),
    .X(y));
 sky130_fd_sc_hd__nor2_1 _16_ (.A(c),
    .B(d),
    .Y(_3_));
 sky130_fd_sc_hd__sdfrtp_1 \r5$_DFF_PN0_  (.D(_3_),
    .Q(r5),
    .RESET_B(rst_left),
    .CLK(clk),
    .SCD(r2),
    .SCE(scan_en));
 sky130_fd_sc_hd__and2_1 _14_ (.A(d),
    .B(e),
    .X(_4_));
 sky130_fd_sc_hd__sdfrtp_1 \r6$_DFF_PN0_  (.D(_4_),
    .Q(r6),
    .RESET_B(rst_right),
    .CLK(clk),
    .SCD(r5),
    .SCE(scan_en));
 sky130_fd_sc_hd__or2_1 _15_ (.A(r6),
    .B(r5),
    .X(_5_));
 sky130_fd_sc_hd__buf_2 _17_ (.A(_5_),
    .X(z));
 sky130_fd_sc_hd__sdfrtp_1 \r9$_DFF_PN0_  (.D(k),
    .Q(r9),
    .RESET_B(rst_right),
    .CLK(clk),
    .SCD(r6),
    .SCE(scan_en));
 sky130_fd_sc_hd__buf_2 _18_ (.A(r9),
    .X(w));
 sky130_fd_sc_hd__sdfxtp_1 \r10$_DFF_P_  (.D(g),
    .Q(r10),
    .CLK(clock_slow),
    .SCD(r9),
    .SCE(scan_en));
 sky130_fd_sc_hd__buf_2 _19_ (.A(r10),
    .X(v));
 sky130_fd_sc_hd__sdfrtp_1 spare_g000_sdfrtp_1 (.CLK(spare_g000_lo_1),
    .D(spare_g000_lo_1),
    .SCD(spare_g000_lo_1),
    .SCE(spare_g000_lo_1),
    .RESET_B(spare_g000_hi_1));
 sky130_fd_sc_hd__sdfrtp_1 spare_g000_sdfrtp_2 (.CLK(spare_g000_lo_1),
    .D(spare_g000_lo_1),
    .SCD(spare_g000_lo_1),
    .SCE(spare_g000_lo_1),
    .RESET_B(spare_g000_hi_1));
 sky130_fd_sc_hd__inv_1 spare_g000_inv_1 (.A(spare_g000_lo_1));
 sky130_fd_sc_hd__inv_1 spare_g000_inv_2 (.A(spare_g000_lo_1));
 sky130_fd_sc_hd__buf_2 spare_g000_buf_1 (.A(spare_g000_lo_1));
 sky130_fd_sc_hd__buf_4 spare_g000_buf_2 (.A(spare_g000_lo_1));
 sky130_fd_sc_hd__nand2_1 spare_g000_nand2_1 (.A(b),
    .B(c),
    .Y(_6_));
 sky130_fd_sc_hd__nand2_1 spare_g000_nand2_2 (.A(spare_g000_lo_1),
    .B(spare_g000_lo_1));
 sky130_fd_sc_hd__nand2_1 spare_g000_nand2_3 (.A(spare_g000_lo_1),
    .B(spare_g000_lo_1));
 sky130_fd_sc_hd__nor2_1 spare_g000_nor2_1 (.A(spare_g000_lo_2),
    .B(spare_g000_lo_2));
 sky130_fd_sc_hd__and2_1 spare_g000_and2_1 (.A(spare_g000_lo_2),
    .B(spare_g000_lo_2));
 sky130_fd_sc_hd__or2_1 spare_g000_or2_1 (.A(spare_g000_lo_2),
    .B(spare_g000_lo_2));
 sky130_fd_sc_hd__conb_1 spare_g000_tie_1 (.LO(spare_g000_lo_1),
    .HI(spare_g000_hi_1));
 sky130_fd_sc_hd__conb_1 spare_g000_tie_2 (.LO(spare_g000_lo_2),
    .HI(spare_g000_hi_2));
 sky130_fd_sc_hd__xor2_1 spare_g000_xor2_1 (.A(spare_g000_lo_2),
    .B(spare_g000_lo_2));
 sky130_fd_sc_hd__xnor2_1 spare_g000_xnor2_1 (.A(spare_g000_lo_2),
    .B(spare_g000_lo_2));
 sky130_fd_sc_hd__mux2_1 spare_g000_mux2_1 (.A0(spare_g000_lo_2),
    .A1(spare_g000_lo_2),
    .S(spare_g000_lo_2));
 sky130_fd_sc_hd__a21oi_1 spare_g000_a21oi_1 (.A1(spare_g000_lo_2),
    .A2(spare_g000_lo_2),
    .B1(spare_g000_lo_2));
 sky130_fd_sc_hd__o21ai_1 spare_g000_o21ai_1 (.A1(spare_g000_lo_3),
    .A2(spare_g000_lo_3),
    .B1(spare_g000_lo_3));
 sky130_fd_sc_hd__a22o_1 spare_g000_a22o_1 (.A1(spare_g000_lo_3),
    .A2(spare_g000_lo_3),
    .B1(spare_g000_lo_3),
    .B2(spare_g000_lo_3));
 sky130_fd_sc_hd__a22o_1 spare_g000_a22o_2 (.A1(spare_g000_lo_3),
    .A2(spare_g000_lo_3),
    .B1(spare_g000_lo_3),
    .B2(spare_g000_lo_3));
 sky130_fd_sc_hd__a22oi_1 spare_g000_a22oi_1 (.A1(spare_g000_lo_3),
    .A2(spare_g000_lo_3),
    .B1(spare_g000_lo_3),
    .B2(spare_g000_lo_3));
 sky130_fd_sc_hd__conb_1 spare_g000_tie_3 (.LO(spare_g000_lo_3),
    .HI(spare_g000_hi_3));
 sky130_fd_sc_hd__conb_1 spare_g000_tie_4 (.LO(spare_g000_lo_4),
    .HI(spare_g000_hi_4));
 sky130_fd_sc_hd__sdfrtp_1 spare_g001_sdfrtp_1 (.CLK(spare_g001_lo_1),
    .D(spare_g001_lo_1),
    .SCD(spare_g001_lo_1),
    .SCE(spare_g001_lo_1),
    .RESET_B(spare_g001_hi_1));
 sky130_fd_sc_hd__sdfrtp_1 spare_g001_sdfrtp_2 (.CLK(spare_g001_lo_1),
    .D(spare_g001_lo_1),
    .SCD(spare_g001_lo_1),
    .SCE(spare_g001_lo_1),
    .RESET_B(spare_g001_hi_1));
 sky130_fd_sc_hd__inv_1 spare_g001_inv_1 (.A(spare_g001_lo_1));
 sky130_fd_sc_hd__inv_1 spare_g001_inv_2 (.A(spare_g001_lo_1));
 sky130_fd_sc_hd__buf_2 spare_g001_buf_1 (.A(spare_g001_lo_1));
 sky130_fd_sc_hd__buf_4 spare_g001_buf_2 (.A(spare_g001_lo_1));
 sky130_fd_sc_hd__nand2_1 spare_g001_nand2_1 (.A(spare_g001_lo_1),
    .B(spare_g001_lo_1));
 sky130_fd_sc_hd__nand2_1 spare_g001_nand2_2 (.A(spare_g001_lo_1),
    .B(spare_g001_lo_1));
 sky130_fd_sc_hd__nand2_1 spare_g001_nand2_3 (.A(spare_g001_lo_2),
    .B(spare_g001_lo_2));
 sky130_fd_sc_hd__nor2_1 spare_g001_nor2_1 (.A(spare_g001_lo_2),
    .B(spare_g001_lo_2));
 sky130_fd_sc_hd__and2_1 spare_g001_and2_1 (.A(spare_g001_lo_2),
    .B(spare_g001_lo_2));
 sky130_fd_sc_hd__or2_1 spare_g001_or2_1 (.A(spare_g001_lo_2),
    .B(spare_g001_lo_2));
 sky130_fd_sc_hd__conb_1 spare_g001_tie_1 (.LO(spare_g001_lo_1),
    .HI(spare_g001_hi_1));
 sky130_fd_sc_hd__conb_1 spare_g001_tie_2 (.LO(spare_g001_lo_2),
    .HI(spare_g001_hi_2));
 sky130_fd_sc_hd__xor2_1 spare_g001_xor2_1 (.A(spare_g001_lo_2),
    .B(spare_g001_lo_2));
 sky130_fd_sc_hd__xnor2_1 spare_g001_xnor2_1 (.A(spare_g001_lo_2),
    .B(spare_g001_lo_2));
 sky130_fd_sc_hd__mux2_1 spare_g001_mux2_1 (.A0(spare_g001_lo_2),
    .A1(spare_g001_lo_2),
    .S(spare_g001_lo_2));
 sky130_fd_sc_hd__a21oi_1 spare_g001_a21oi_1 (.A1(spare_g001_lo_2),
    .A2(spare_g001_lo_3),
    .B1(spare_g001_lo_3));
 sky130_fd_sc_hd__o21ai_1 spare_g001_o21ai_1 (.A1(spare_g001_lo_3),
    .A2(spare_g001_lo_3),
    .B1(spare_g001_lo_3));
 sky130_fd_sc_hd__a22o_1 spare_g001_a22o_1 (.A1(spare_g001_lo_3),
    .A2(spare_g001_lo_3),
    .B1(spare_g001_lo_3),
    .B2(spare_g001_lo_3));
 sky130_fd_sc_hd__a22o_1 spare_g001_a22o_2 (.A1(spare_g001_lo_3),
    .A2(spare_g001_lo_3),
    .B1(spare_g001_lo_3),
    .B2(spare_g001_lo_3));
 sky130_fd_sc_hd__a22oi_1 spare_g001_a22oi_1 (.A1(spare_g001_lo_3),
    .A2(spare_g001_lo_3),
    .B1(spare_g001_lo_3),
    .B2(spare_g001_lo_4));
 sky130_fd_sc_hd__conb_1 spare_g001_tie_3 (.LO(spare_g001_lo_3),
    .HI(spare_g001_hi_3));
 sky130_fd_sc_hd__conb_1 spare_g001_tie_4 (.LO(spare_g001_lo_4),
    .HI(spare_g001_hi_4));
 sky130_fd_sc_hd__sdfrtp_1 spare_g002_sdfrtp_1 (.CLK(spare_g002_lo_1),
    .D(spare_g002_lo_1),
    .SCD(spare_g002_lo_1),
    .SCE(spare_g002_lo_1),
    .RESET_B(spare_g002_hi_1));
 sky130_fd_sc_hd__sdfrtp_1 spare_g002_sdfrtp_2 (.CLK(spare_g002_lo_1),
    .D(spare_g002_lo_1),
    .SCD(spare_g002_lo_1),
    .SCE(spare_g002_lo_1),
    .RESET_B(spare_g002_hi_1));
 sky130_fd_sc_hd__inv_1 spare_g002_inv_1 (.A(spare_g002_lo_1));
 sky130_fd_sc_hd__inv_1 spare_g002_inv_2 (.A(spare_g002_lo_1));
 sky130_fd_sc_hd__buf_2 spare_g002_buf_1 (.A(spare_g002_lo_1));
 sky130_fd_sc_hd__buf_4 spare_g002_buf_2 (.A(spare_g002_lo_1));
 sky130_fd_sc_hd__nand2_1 spare_g002_nand2_1 (.A(spare_g002_lo_1),
    .B(spare_g002_lo_1));
 sky130_fd_sc_hd__nand2_1 spare_g002_nand2_2 (.A(spare_g002_lo_1),
    .B(spare_g002_lo_1));
 sky130_fd_sc_hd__nand2_1 spare_g002_nand2_3 (.A(spare_g002_lo_2),
    .B(spare_g002_lo_2));
 sky130_fd_sc_hd__nor2_1 spare_g002_nor2_1 (.A(spare_g002_lo_2),
    .B(spare_g002_lo_2));
 sky130_fd_sc_hd__and2_1 spare_g002_and2_1 (.A(spare_g002_lo_2),
    .B(spare_g002_lo_2));
 sky130_fd_sc_hd__or2_1 spare_g002_or2_1 (.A(spare_g002_lo_2),
    .B(spare_g002_lo_2));
 sky130_fd_sc_hd__conb_1 spare_g002_tie_1 (.LO(spare_g002_lo_1),
    .HI(spare_g002_hi_1));
 sky130_fd_sc_hd__conb_1 spare_g002_tie_2 (.LO(spare_g002_lo_2),
    .HI(spare_g002_hi_2));
 sky130_fd_sc_hd__xor2_1 spare_g002_xor2_1 (.A(spare_g002_lo_2),
    .B(spare_g002_lo_2));
 sky130_fd_sc_hd__xnor2_1 spare_g002_xnor2_1 (.A(spare_g002_lo_2),
    .B(spare_g002_lo_2));
 sky130_fd_sc_hd__mux2_1 spare_g002_mux2_1 (.A0(spare_g002_lo_2),
    .A1(spare_g002_lo_2),
    .S(spare_g002_lo_2));
 sky130_fd_sc_hd__a21oi_1 spare_g002_a21oi_1 (.A1(spare_g002_lo_2),
    .A2(spare_g002_lo_3),
    .B1(spare_g002_lo_3));
 sky130_fd_sc_hd__o21ai_1 spare_g002_o21ai_1 (.A1(spare_g002_lo_3),
    .A2(spare_g002_lo_3),
    .B1(spare_g002_lo_3));
 sky130_fd_sc_hd__a22o_1 spare_g002_a22o_1 (.A1(spare_g002_lo_3),
    .A2(spare_g002_lo_3),
    .B1(spare_g002_lo_3),
    .B2(spare_g002_lo_3));
 sky130_fd_sc_hd__a22o_1 spare_g002_a22o_2 (.A1(spare_g002_lo_3),
    .A2(spare_g002_lo_3),
    .B1(spare_g002_lo_3),
    .B2(spare_g002_lo_3));
 sky130_fd_sc_hd__a22oi_1 spare_g002_a22oi_1 (.A1(spare_g002_lo_3),
    .A2(spare_g002_lo_3),
    .B1(spare_g002_lo_3),
    .B2(spare_g002_lo_4));
 sky130_fd_sc_hd__conb_1 spare_g002_tie_3 (.LO(spare_g002_lo_3),
    .HI(spare_g002_hi_3));
 sky130_fd_sc_hd__conb_1 spare_g002_tie_4 (.LO(spare_g002_lo_4),
    .HI(spare_g002_hi_4));
 sky130_fd_sc_hd__sdfrtp_1 spare_g003_sdfrtp_1 (.CLK(spare_g003_lo_1),
    .D(spare_g003_lo_1),
    .SCD(spare_g003_lo_1),
    .SCE(spare_g003_lo_1),
    .RESET_B(spare_g003_hi_1));
 sky130_fd_sc_hd__sdfrtp_1 spare_g003_sdfrtp_2 (.CLK(spare_g003_lo_1),
    .D(spare_g003_lo_1),
    .SCD(spare_g003_lo_1),
    .SCE(spare_g003_lo_1),
    .RESET_B(spare_g003_hi_1));
 sky130_fd_sc_hd__inv_1 spare_g003_inv_1 (.A(spare_g003_lo_1));
 sky130_fd_sc_hd__inv_1 spare_g003_inv_2 (.A(spare_g003_lo_1));
 sky130_fd_sc_hd__buf_2 spare_g003_buf_1 (.A(spare_g003_lo_1));
 sky130_fd_sc_hd__buf_4 spare_g003_buf_2 (.A(spare_g003_lo_1));
 sky130_fd_sc_hd__nand2_1 spare_g003_nand2_1 (.A(spare_g003_lo_1),
    .B(spare_g003_lo_1));
 sky130_fd_sc_hd__nand2_1 spare_g003_nand2_2 (.A(spare_g003_lo_1),
    .B(spare_g003_lo_1));
 sky130_fd_sc_hd__nand2_1 spare_g003_nand2_3 (.A(spare_g003_lo_2),
    .B(spare_g003_lo_2));
 sky130_fd_sc_hd__nor2_1 spare_g003_nor2_1 (.A(spare_g003_lo_2),
    .B(spare_g003_lo_2));
 sky130_fd_sc_hd__and2_1 spare_g003_and2_1 (.A(spare_g003_lo_2),
    .B(spare_g003_lo_2));
 sky130_fd_sc_hd__or2_1 spare_g003_or2_1 (.A(spare_g003_lo_2),
    .B(spare_g003_lo_2));
 sky130_fd_sc_hd__conb_1 spare_g003_tie_1 (.LO(spare_g003_lo_1),
    .HI(spare_g003_hi_1));
 sky130_fd_sc_hd__conb_1 spare_g003_tie_2 (.LO(spare_g003_lo_2),
    .HI(spare_g003_hi_2));
 sky130_fd_sc_hd__xor2_1 spare_g003_xor2_1 (.A(spare_g003_lo_2),
    .B(spare_g003_lo_2));
 sky130_fd_sc_hd__xnor2_1 spare_g003_xnor2_1 (.A(spare_g003_lo_2),
    .B(spare_g003_lo_2));
 sky130_fd_sc_hd__mux2_1 spare_g003_mux2_1 (.A0(spare_g003_lo_2),
    .A1(spare_g003_lo_2),
    .S(spare_g003_lo_2));
 sky130_fd_sc_hd__a21oi_1 spare_g003_a21oi_1 (.A1(spare_g003_lo_2),
    .A2(spare_g003_lo_3),
    .B1(spare_g003_lo_3));
 sky130_fd_sc_hd__o21ai_1 spare_g003_o21ai_1 (.A1(spare_g003_lo_3),
    .A2(spare_g003_lo_3),
    .B1(spare_g003_lo_3));
 sky130_fd_sc_hd__a22o_1 spare_g003_a22o_1 (.A1(spare_g003_lo_3),
    .A2(spare_g003_lo_3),
    .B1(spare_g003_lo_3),
    .B2(spare_g003_lo_3));
 sky130_fd_sc_hd__a22o_1 spare_g003_a22o_2 (.A1(spare_g003_lo_3),
    .A2(spare_g003_lo_3),
    .B1(spare_g003_lo_3),
    .B2(spare_g003_lo_3));
 sky130_fd_sc_hd__a22oi_1 spare_g003_a22oi_1 (.A1(spare_g003_lo_3),
    .A2(spare_g003_lo_3),
    .B1(spare_g003_lo_3),
    .B2(spare_g003_lo_4));
 sky130_fd_sc_hd__conb_1 spare_g003_tie_3 (.LO(spare_g003_lo_3),
    .HI(spare_g003_hi_3));
 sky130_fd_sc_hd__conb_1 spare_g003_tie_4 (.LO(spare_g003_lo_4),
    .HI(spare_g003_hi_4));
endmodule
