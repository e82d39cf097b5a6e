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

  // the raw port drives every reset in shift mode
  assign synchronized_reset_n = scan_mode ? reset_n : stage[1];

endmodule
