module tiny (clk, rst_n, a, b, c, scan_en, scan_in, y);
  input clk;
  input rst_n;
  input a;
  input b;
  input c;
  input scan_en;
  input scan_in;
  output y;
  wire _0_;
  wire _1_;
  wire _2_;
  wire _3_;
  wire _4_;
  wire \r1 ;
  wire \r2 ;
  wire \r3 ;
  sky130_fd_sc_hd__nand2_1 _20_ (
    .A(b),
    .B(a),
    .Y(_0_)
  );
  sky130_fd_sc_hd__dfrtp_1 \r1$_DFF_PN0_  (
    .CLK(clk),
    .D(_0_),
    .RESET_B(rst_n),
    .Q(\r1 )
  );
  sky130_fd_sc_hd__nor2_1 _21_ (
    .A(a),
    .B(c),
    .Y(_1_)
  );
  sky130_fd_sc_hd__dfrtp_1 \r3$_DFF_PN0_  (
    .CLK(clk),
    .D(_1_),
    .RESET_B(rst_n),
    .Q(\r3 )
  );
  sky130_fd_sc_hd__and2_1 _22_ (
    .A(c),
    .B(\r3 ),
    .X(_2_)
  );
  sky130_fd_sc_hd__xor2_1 _23_ (
    .A(\r1 ),
    .B(_2_),
    .X(_3_)
  );
  sky130_fd_sc_hd__dfxtp_1 \r2$_DFF_P_  (
    .CLK(clk),
    .D(_3_),
    .Q(\r2 )
  );
  sky130_fd_sc_hd__o21ai_1 _24_ (
    .A1(\r2 ),
    .A2(\r1 ),
    .B1(b),
    .Y(_4_)
  );
  sky130_fd_sc_hd__buf_2 _25_ (
    .A(_4_),
    .X(y)
  );
endmodule
