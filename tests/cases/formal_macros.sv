// Both macros register their inputs at the rising edge and give read data
// after the falling edge, so a read is seen at the next rising edge. The
// data output keeps its last word where the kit's model turns unknown, and
// the contents start at zero.
module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);

  logic [31:0] memory [0:511];

  always_ff @(posedge clk0) begin
    if (!csb0 && !web0) begin
      for (int b = 0; b < 4; b++) begin
        if (wmask0[b]) begin
          memory[addr0][8 * b +: 8] <= din0[8 * b +: 8];
        end
      end
    end
    if (!csb0 && web0) begin
      dout0 <= memory[addr0];
    end
  end

  always_ff @(posedge clk1) begin
    if (!csb1) begin
      dout1 <= memory[addr1];
    end
  end

endmodule

module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [7:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [7:0]  addr1,
  output logic [31:0] dout1
);

  logic [31:0] memory [0:255];

  always_ff @(posedge clk0) begin
    if (!csb0 && !web0) begin
      for (int b = 0; b < 4; b++) begin
        if (wmask0[b]) begin
          memory[addr0][8 * b +: 8] <= din0[8 * b +: 8];
        end
      end
    end
    if (!csb0 && web0) begin
      dout0 <= memory[addr0];
    end
  end

  always_ff @(posedge clk1) begin
    if (!csb1) begin
      dout1 <= memory[addr1];
    end
  end

endmodule
