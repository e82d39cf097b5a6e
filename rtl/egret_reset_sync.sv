module egret_reset_sync (
  input  logic clock,
  input  logic reset_n,
  input  logic scan_mode,
  output logic synchronized_reset_n
);

  logic [1:0] stage;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // The raw port drives every reset in shift mode. The bypass is a mux cell
  // kept through synthesis: written as logic, it may be mapped to an
  // and-or cell with the consensus term reset_n AND stage[1], through which
  // the raw port reaches the resets in func mode too.
  sky130_fd_sc_hd__mux2_1 u_bypass (
    .A0 (stage[1]),
    .A1 (reset_n),
    .S  (scan_mode),
    .X  (synchronized_reset_n)
  );

endmodule
