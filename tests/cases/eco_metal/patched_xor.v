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
 wire r1;
 wire r10;
 wire r2;
 wire r3;
 wire r5;
 wire r6;
 wire r8;
 wire r9;

 sky130_fd_sc_hd__nand2_1 _20_ (.A(b),
    .B(a),
    .Y(_0_));
 sky130_fd_sc_hd__dfrtp_1 \r1$_DFF_PN0_  (.CLK(clk),
    .D(_0_),
    .RESET_B(rst_n),
    .Q(r1));
 sky130_fd_sc_hd__dfxtp_1 \r2$_DFF_P_  (.CLK(clk),
    .D(_1_),
    .Q(r2));
 sky130_fd_sc_hd__nand2_1 _30_ (.A(b),
    .B(c),
    .Y(_6_));
 sky130_fd_sc_hd__o21ai_1 _24_ (.A1(r1),
    .A2(r2),
    .B1(_6_),
    .Y(_2_));
 sky130_fd_sc_hd__buf_2 _25_ (.A(_2_),
    .X(y));
 sky130_fd_sc_hd__dfrtp_1 \r5$_DFF_PN0_  (.CLK(clk),
    .D(_3_),
    .RESET_B(rst_n),
    .Q(r5));
 sky130_fd_sc_hd__and2_1 _26_ (.A(d),
    .B(e),
    .X(_4_));
 sky130_fd_sc_hd__dfrtp_1 \r6$_DFF_PN0_  (.CLK(clk),
    .D(_4_),
    .RESET_B(rst_n),
    .Q(r6));
 sky130_fd_sc_hd__or2_1 _27_ (.A(r6),
    .B(r5),
    .X(_5_));
 sky130_fd_sc_hd__buf_2 _28_ (.A(_5_),
    .X(z));
 sky130_fd_sc_hd__dfrtp_1 \r9$_DFF_PN0_  (.CLK(clk),
    .D(k),
    .RESET_B(rst_n),
    .Q(r9));
 sky130_fd_sc_hd__buf_2 _29_ (.A(r9),
    .X(w));
 sky130_fd_sc_hd__dfxtp_1 \r10$_DFF_P_  (.CLK(clock_slow),
    .D(g),
    .Q(r10));
 sky130_fd_sc_hd__buf_2 _34_ (.A(r10),
    .X(v));
 sky130_fd_sc_hd__dfrtp_1 \r3$_DFF_PN0_  (.CLK(clk),
    .D(a),
    .RESET_B(rst_n),
    .Q(r3));
 sky130_fd_sc_hd__dfrtp_1 \r8$_DFF_PN0_  (.CLK(clk),
    .D(k),
    .RESET_B(rst_n),
    .Q(r8));
 sky130_fd_sc_hd__xor2_1 _45_ (.A(r3),
    .B(r8),
    .X(_1_));
 sky130_fd_sc_hd__nor2_1 _22_ (.A(c),
    .B(d),
    .Y(_3_));
endmodule
