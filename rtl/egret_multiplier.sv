module egret_multiplier #(
  parameter int A_WIDTH   = 16,
  parameter int B_WIDTH   = 16,
  parameter int LOW_WIDTH = B_WIDTH / 2
) (
  input  logic                              clock,
  input  logic signed [A_WIDTH-1:0]         a,
  input  logic signed [B_WIDTH-1:0]         b,
  output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

  // first stage: a times each half of b
  logic signed [LOW_WIDTH:0]             b_low;
  logic signed [B_WIDTH-LOW_WIDTH-1:0]   b_high;
  logic signed [A_WIDTH+LOW_WIDTH:0]     partial_low;
  logic signed [A_WIDTH+B_WIDTH-LOW_WIDTH-1:0] partial_high;

  assign b_low = {1'b0, b[LOW_WIDTH-1:0]};
  assign b_high = b[B_WIDTH-1:LOW_WIDTH];

  always_ff @(posedge clock) begin
    partial_low <= a * b_low;
    partial_high <= a * b_high;
  end

  // The halves are added here, and the reader registers the product (or a sum
  // of products) as the second stage.
  assign product = ((A_WIDTH + B_WIDTH)'(partial_high) <<< LOW_WIDTH) + (A_WIDTH + B_WIDTH)'(partial_low);

endmodule
