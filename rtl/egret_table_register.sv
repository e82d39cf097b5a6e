module egret_table_register #(
  parameter int WIDTH = 16,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clock,
  input  logic             reset_n,
  input  logic             test_enable,
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  output logic [WIDTH-1:0] value
);

  logic register_clock;

  // The clock also runs during reset, because a two-state simulation can
  // start with the reset low and never see its falling edge.
  egret_clock_gate u_gate (
    .clock       (clock),
    .enable      (write || !reset_n),
    .test_enable (test_enable),
    .gated_clock (register_clock)
  );

  always_ff @(posedge register_clock or negedge reset_n) begin
    if (!reset_n) begin
      value <= RESET_VALUE;
    end else begin
      value <= write_data;
    end
  end

endmodule
