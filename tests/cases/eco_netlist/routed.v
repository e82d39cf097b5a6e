module tiny (a,
    b,
    c,
    clk,
    rst_n,
    scan_en,
    scan_in,
    y);
 input a;
 input b;
 input c;
 input clk;
 input rst_n;
 input scan_en;
 input scan_in;
 output y;

 wire _0_;
 wire _1_;
 wire _2_;
 wire \r1 ;
 wire \r2 ;
 wire net1;

 sky130_fd_sc_hd__diode_2 ANTENNA_1 (.DIODE(_1_));
 sky130_fd_sc_hd__nand2_4 _10_ (.A(a),
    .B(b),
    .Y(_0_));
 sky130_fd_sc_hd__xor2_1 _11_ (.A(net1),
    .B(c),
    .X(_1_));
 sky130_fd_sc_hd__o21ai_1 _12_ (.A1(\r1 ),
    .A2(\r2 ),
    .B1(b),
    .Y(_2_));
 sky130_fd_sc_hd__buf_2 _13_ (.A(_2_),
    .X(y));
 sky130_fd_sc_hd__dfrtp_1 \r1$_DFF_PN0_  (.D(_0_),
    .Q(\r1 ),
    .RESET_B(rst_n),
    .CLK(clk));
 sky130_fd_sc_hd__sdfxtp_1 \r2$_DFF_P_  (.D(_1_),
    .Q(\r2 ),
    .SCD(scan_in),
    .SCE(scan_en),
    .CLK(clk));
 sky130_fd_sc_hd__buf_4 rebuffer1 (.A(\r1 ),
    .X(net1));
endmodule
