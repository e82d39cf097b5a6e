module egret_grid_ram (
  input  logic        clock,
  input  logic        select,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic [8:0]  address_n;
  logic [8:0]  macro_address;
  logic [31:0] macro_data;
  logic [31:0] unused_data;
  logic        read_pending;

  assign address_n = ~address;

  // drive-8 last stage at the macro face for the 40 ps slew limit
  for (genvar i = 0; i < 9; i++) begin : gen_address
    sky130_fd_sc_hd__inv_8 u_address_driver (
      .A (address_n[i]),
      .Y (macro_address[i])
    );
  end

  sky130_sram_2kbyte_1rw1r_32x512_8 u_ram (
    .clk0   (clock),
    .csb0   (~select),
    .web0   (~write),
    .wmask0 (4'b1111),
    .addr0  (macro_address),
    .din0   (write_data),
    .dout0  (macro_data),
    .clk1   (clock),
    .csb1   (1'b1),
    .addr1  (9'd0),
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
