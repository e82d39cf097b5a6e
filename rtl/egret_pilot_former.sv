module egret_pilot_former (
  input  logic               clock,
  input  logic               test_enable,

  input  logic [31:0]        cell_slot,
  input  egret_pkg::entry_t  entry_early,
  input  logic [23:0]        cell_value,
  input  logic               csi_ok,
  input  logic signed [13:0] decision_i,
  input  logic signed [13:0] decision_q,
  input  logic [15:0]        reciprocal,
  input  logic               power_ok,
  input  logic [8:0]         weight,

  output logic               sample_valid,
  output logic [31:0]        sample,
  output logic [8:0]         sample_weight,
  output logic               decided
);

  import egret_pkg::*;

  // cell_slot[ENTER + k] is high in cycle k after the equalizer entry
  localparam int ENTER = 10;

  // u, u16 and h are read only by the next stage, and the sample only in
  // cycle 7, so each stage takes its inputs in one cycle of the slot
  logic product_clock;
  logic scaled_clock;
  logic sample_product_clock;

  egret_clock_gate u_product_gate (
    .clock       (clock),
    .enable      (cell_slot[ENTER + 4]),
    .test_enable (test_enable),
    .gated_clock (product_clock)
  );

  egret_clock_gate u_scaled_gate (
    .clock       (clock),
    .enable      (cell_slot[ENTER + 5]),
    .test_enable (test_enable),
    .gated_clock (scaled_clock)
  );

  egret_clock_gate u_sample_product_gate (
    .clock       (clock),
    .enable      (cell_slot[ENTER + 6]),
    .test_enable (test_enable),
    .gated_clock (sample_product_clock)
  );

  function automatic logic [15:0] saturate16(input logic signed [33:0] value);
    if (value > 34'sd32767) begin
      return 16'h7fff;
    end
    if (value < -34'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  logic signed [11:0] value_i;
  logic signed [11:0] value_q;

  assign value_i = cell_value[11:0];
  assign value_q = cell_value[23:12];

  // u = y conj(x) and u16. A reference pilot comes with x = s g and is
  // rounded by 8 bits here, which gives its h.
  logic signed [25:0] product_ii;
  logic signed [25:0] product_qq;
  logic signed [25:0] product_qi;
  logic signed [25:0] product_iq;
  logic signed [15:0] scaled_i;
  logic signed [15:0] scaled_q;

  egret_multiplier #(.A_WIDTH(12), .B_WIDTH(14)) u_product_ii (
    .clock (product_clock), .a (value_i), .b (decision_i), .product (product_ii)
  );

  egret_multiplier #(.A_WIDTH(12), .B_WIDTH(14)) u_product_qq (
    .clock (product_clock), .a (value_q), .b (decision_q), .product (product_qq)
  );

  egret_multiplier #(.A_WIDTH(12), .B_WIDTH(14)) u_product_qi (
    .clock (product_clock), .a (value_q), .b (decision_i), .product (product_qi)
  );

  egret_multiplier #(.A_WIDTH(12), .B_WIDTH(14)) u_product_iq (
    .clock (product_clock), .a (value_i), .b (decision_q), .product (product_iq)
  );

  logic signed [33:0] sum_i;
  logic signed [33:0] sum_q;

  assign sum_i = 34'(product_ii) + 34'(product_qq);
  assign sum_q = 34'(product_qi) - 34'(product_iq);

  always_ff @(posedge scaled_clock) begin
    if (entry_early.reference_pilot) begin
      scaled_i <= saturate16((sum_i + 34'sd128) >>> 8);
      scaled_q <= saturate16((sum_q + 34'sd128) >>> 8);
    end else begin
      scaled_i <= saturate16((sum_i + 34'sd256) >>> 9);
      scaled_q <= saturate16((sum_q + 34'sd256) >>> 9);
    end
  end

  // h = sat16(round(u16 r, 12))
  logic signed [16:0] reciprocal_signed;
  logic signed [32:0] sample_product_i;
  logic signed [32:0] sample_product_q;

  assign reciprocal_signed = {1'b0, reciprocal};

  egret_multiplier #(.A_WIDTH(16), .B_WIDTH(17)) u_sample_i (
    .clock (sample_product_clock), .a (scaled_i), .b (reciprocal_signed), .product (sample_product_i)
  );

  egret_multiplier #(.A_WIDTH(16), .B_WIDTH(17)) u_sample_q (
    .clock (sample_product_clock), .a (scaled_q), .b (reciprocal_signed), .product (sample_product_q)
  );

  // sample and weight
  logic eligible;
  logic reference;

  always_ff @(posedge clock) begin
    if (cell_slot[ENTER + 6]) begin
      reference <= entry_early.reference_pilot;
      eligible <= !entry_early.reference_pilot && !entry_early.continual_pilot && entry_early.decisions_on
                  && csi_ok && power_ok;
    end
  end

  logic decided_next;

  assign decided_next = eligible && weight != 9'd0;

  logic sample_clock;

  egret_clock_gate u_sample_gate (
    .clock       (clock),
    .enable      (cell_slot[ENTER + 7]),
    .test_enable (test_enable),
    .gated_clock (sample_clock)
  );

  always_ff @(posedge sample_clock) begin
    decided <= decided_next;
    sample_valid <= reference || decided_next;
    sample[15:0] <= saturate16((34'(sample_product_i) + 34'sd2048) >>> 12);
    sample[31:16] <= saturate16((34'(sample_product_q) + 34'sd2048) >>> 12);
    sample_weight <= reference ? 9'd256 : decided_next ? weight : 9'd0;
  end

endmodule
