module egret_coef_ram (
  input  logic        clock,
  input  logic        test_enable,
  input  logic        select,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic [7:0]  address_n;
  logic [7:0]  macro_address;
  logic [31:0] macro_data;
  logic [31:0] unused_data;
  logic        read_pending;

  assign address_n = ~address;

  // The macro's Liberty counts its internal power on every edge of clk0 and
  // clk1, selected or not, so both ports are clocked only in an access cycle.
  logic macro_clock;

  egret_clock_gate u_macro_gate (
    .clock       (clock),
    .enable      (select),
    .test_enable (test_enable),
    .gated_clock (macro_clock)
  );

  // drive-8 last stage at the macro face for the 40 ps slew limit
  for (genvar i = 0; i < 8; i++) begin : gen_address
    sky130_fd_sc_hd__inv_8 u_address_driver (
      .A (address_n[i]),
      .Y (macro_address[i])
    );
  end

  sky130_sram_1kbyte_1rw1r_32x256_8 u_ram (
    .clk0   (macro_clock),
    .csb0   (~select),
    .web0   (~write),
    .wmask0 (4'b1111),
    .addr0  (macro_address),
    .din0   (write_data),
    .dout0  (macro_data),
    .clk1   (macro_clock),
    .csb1   (1'b1),
    .addr1  (8'd0),
    .dout1  (unused_data)
  );

  always_ff @(posedge clock) begin
    read_pending <= select && !write;
  end

  // the macro drives dout0 after the falling edge
  always_ff @(posedge clock) begin
    if (read_pending) begin
      read_data <= macro_data;
    end
  end

endmodule
