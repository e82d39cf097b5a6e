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
  wire \r1 ;
  wire \r2 ;
  sky130_fd_sc_hd__nand2_1 _10_ (
    .A(a),
    .B(b),
    .Y(_0_)
  );
  sky130_fd_sc_hd__dfrtp_1 \r1$_DFF_PN0_  (
    .CLK(clk),
    .D(_0_),
    .RESET_B(rst_n),
    .Q(\r1 )
  );
  sky130_fd_sc_hd__xor2_1 _11_ (
    .A(\r1 ),
    .B(c),
    .X(_1_)
  );
  sky130_fd_sc_hd__dfxtp_1 \r2$_DFF_P_  (
    .CLK(clk),
    .D(_1_),
    .Q(\r2 )
  );
  sky130_fd_sc_hd__o21ai_1 _12_ (
    .A1(\r1 ),
    .A2(\r2 ),
    .B1(b),
    .Y(_2_)
  );
  sky130_fd_sc_hd__buf_2 _13_ (
    .A(_2_),
    .X(y)
  );
endmodule
