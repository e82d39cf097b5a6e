module hold_chain (launch, capture);
  input launch;
  output capture;
  wire first;
  wire second;

  sky130_fd_sc_hd__dlygate4sd3_1 hold1 (.A(launch), .X(first));
  sky130_fd_sc_hd__dlygate4sd3_1 hold2 (.A(first), .X(second));
  sky130_fd_sc_hd__buf_1 hold3 (.A(second), .X(capture));
endmodule
