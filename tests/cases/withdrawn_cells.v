module withdrawn_cells (input a, input b, input c, input d, input clk, output y, output z);
  wire n1;
  sky130_fd_sc_hd__nand4_1 u_wide (.A(a), .B(b), .C(c), .D(d), .Y(n1));
  sky130_fd_sc_hd__dlxtp_1 u_latch (.D(n1), .GATE(clk), .Q(z));
  sky130_fd_sc_hd__inv_2 u_inverter (.A(n1), .Y(y));
endmodule
