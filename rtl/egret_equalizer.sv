module egret_equalizer (
  input  logic                clock,
  input  logic                test_enable,

  input  logic [31:0]         cell_slot,
  input  egret_pkg::entry_t   entry_prepared,
  input  egret_pkg::entry_t   entry_early,
  input  logic [31:0]         estimate_even,
  input  logic [31:0]         estimate_odd,

  output logic [23:0]         cell_value,
  output logic [31:0]         cell_estimate,
  output logic [23:0]         equalized,
  output logic [7:0]          csi,
  output logic                csi_ok,
  output logic signed [13:0]  decision_i,
  output logic signed [13:0]  decision_q,
  output logic [15:0]         reciprocal,
  output logic                power_ok,
  output logic [8:0]          weight
);

  import egret_pkg::*;

  // cell_slot[ENTER + k] is high in cycle k after the equalizer entry
  localparam int ENTER = 10;

  // slot gates
  logic square_clock;
  logic energy_clock;
  logic scale_clock;
  logic entry_clock;
  logic product_clock;

  // |H|^2 is read only in cycle -3
  egret_clock_gate u_square_gate (
    .clock       (clock),
    .enable      (cell_slot[ENTER - 4]),
    .test_enable (test_enable),
    .gated_clock (square_clock)
  );

  egret_clock_gate u_energy_gate (
    .clock       (clock),
    .enable      (cell_slot[ENTER - 3]),
    .test_enable (test_enable),
    .gated_clock (energy_clock)
  );

  egret_clock_gate u_scale_gate (
    .clock       (clock),
    .enable      (cell_slot[ENTER - 2]),
    .test_enable (test_enable),
    .gated_clock (scale_clock)
  );

  egret_clock_gate u_entry_gate (
    .clock       (clock),
    .enable      (cell_slot[ENTER - 1]),
    .test_enable (test_enable),
    .gated_clock (entry_clock)
  );

  // the cell and its estimate change only at the edge that ends cycle -1
  egret_clock_gate u_product_gate (
    .clock       (clock),
    .enable      (cell_slot[ENTER]),
    .test_enable (test_enable),
    .gated_clock (product_clock)
  );

  // projected levels of the constellation in use, unit 4096
  function automatic logic [12:0] level(input logic [1:0] constellation, input logic rotated, input int k);
    logic [12:0] value;
    value = 13'd0;
    case ({constellation, rotated})
      {CONSTELLATION_QPSK, 1'b0}: begin
        if (k == 0) value = 13'd2896;
      end
      {CONSTELLATION_QPSK, 1'b1}: begin
        if (k == 0) value = 13'd1129;
        if (k == 1) value = 13'd3937;
      end
      {CONSTELLATION_QAM16, 1'b0}: begin
        if (k == 0) value = 13'd1295;
        if (k == 1) value = 13'd3886;
      end
      {CONSTELLATION_QAM16, 1'b1}: begin
        case (k)
          0: value = 13'd117;
          1: value = 13'd866;
          2: value = 13'd1614;
          3: value = 13'd2363;
          4: value = 13'd2597;
          5: value = 13'd3346;
          6: value = 13'd4094;
          7: value = 13'd4843;
          default: value = 13'd0;
        endcase
      end
      default: value = 13'd0;
    endcase
    return value;
  endfunction

  // half the least distance between two levels
  function automatic logic [12:0] step(input logic [1:0] constellation, input logic rotated);
    case ({constellation, rotated})
      {CONSTELLATION_QPSK, 1'b0}:  return 13'd2896;
      {CONSTELLATION_QPSK, 1'b1}:  return 13'd1129;
      {CONSTELLATION_QAM16, 1'b0}: return 13'd1295;
      {CONSTELLATION_QAM16, 1'b1}: return 13'd117;
      default:                     return 13'd0;
    endcase
  endfunction

  // compares between neighbouring levels that the constellation uses
  function automatic logic [6:0] compare_mask(input logic [1:0] constellation, input logic rotated);
    case ({constellation, rotated})
      {CONSTELLATION_QPSK, 1'b1},
      {CONSTELLATION_QAM16, 1'b0}: return 7'b0000001;
      {CONSTELLATION_QAM16, 1'b1}: return 7'b1111111;
      default:                     return 7'b0000000;
    endcase
  endfunction

  // round(2^37 / s_x) for the decided level pair, and whether s_x reaches 2^21
  function automatic logic [16:0] reciprocal_entry(input logic [1:0] constellation, input logic rotated,
                                                   input logic [2:0] index_i, input logic [2:0] index_q);
    logic [2:0]  lower;
    logic [2:0]  upper;
    logic        valid;
    logic [15:0] value;
    lower = index_i < index_q ? index_i : index_q;
    upper = index_i < index_q ? index_q : index_i;
    valid = 1'b1;
    value = 16'd0;
    case ({constellation, rotated})
      {CONSTELLATION_QPSK, 1'b0}: value = 16'd8194;
      {CONSTELLATION_QPSK, 1'b1}: begin
        case ({lower[0], upper[0]})
          2'b00:   value = 16'd53913;
          2'b01:   value = 16'd8193;
          default: value = 16'd4434;
        endcase
      end
      {CONSTELLATION_QAM16, 1'b0}: begin
        case ({lower[0], upper[0]})
          2'b00:   value = 16'd40977;
          2'b01:   value = 16'd8192;
          default: value = 16'd4551;
        endcase
      end
      {CONSTELLATION_QAM16, 1'b1}: begin
        case ({lower, upper})
          6'o02:   value = 16'd52484;
          6'o03:   value = 16'd24554;
          6'o04:   value = 16'd20337;
          6'o05:   value = 16'd12261;
          6'o06:   value = 16'd8193;
          6'o07:   value = 16'd5856;
          6'o12:   value = 16'd40966;
          6'o13:   value = 16'd21700;
          6'o14:   value = 16'd18339;
          6'o15:   value = 16'd11505;
          6'o16:   value = 16'd7849;
          6'o17:   value = 16'd5678;
          6'o22:   value = 16'd26380;
          6'o23:   value = 16'd16784;
          6'o24:   value = 16'd14700;
          6'o25:   value = 16'd9959;
          6'o26:   value = 16'd7097;
          6'o27:   value = 16'd5274;
          6'o33:   value = 16'd12307;
          6'o34:   value = 16'd11148;
          6'o35:   value = 16'd8191;
          6'o36:   value = 16'd6151;
          6'o37:   value = 16'd4733;
          6'o44:   value = 16'd10189;
          6'o45:   value = 16'd7661;
          6'o46:   value = 16'd5847;
          6'o47:   value = 16'd4551;
          6'o55:   value = 16'd6138;
          6'o56:   value = 16'd4916;
          6'o57:   value = 16'd3966;
          6'o66:   value = 16'd4100;
          6'o67:   value = 16'd3418;
          6'o77:   value = 16'd2930;
          default: valid = 1'b0;
        endcase
      end
      default: valid = 1'b0;
    endcase
    return {valid, value};
  endfunction

  // |H|^2 from the estimate of the coming cell
  logic [31:0]        estimate_word;
  logic signed [15:0] estimate_i;
  logic signed [15:0] estimate_q;
  logic signed [31:0] square_i;
  logic signed [31:0] square_q;
  logic [31:0]        energy;

  assign estimate_word = entry_prepared.index[0] ? estimate_odd : estimate_even;
  assign estimate_i = estimate_word[15:0];
  assign estimate_q = estimate_word[31:16];

  egret_multiplier #(.A_WIDTH(16), .B_WIDTH(16)) u_square_i (
    .clock   (square_clock),
    .a       (estimate_i),
    .b       (estimate_i),
    .product (square_i)
  );

  egret_multiplier #(.A_WIDTH(16), .B_WIDTH(16)) u_square_q (
    .clock   (square_clock),
    .a       (estimate_q),
    .b       (estimate_q),
    .product (square_q)
  );

  always_ff @(posedge energy_clock) begin
    energy <= unsigned'(square_i) + unsigned'(square_q);
  end

  // CSI and the slicer scale
  logic [14:0] csi_full;
  logic [7:0]  csi_next;
  logic [15:0] energy_scaled;

  assign csi_full = 15'(({1'b0, energy} + 33'h0_0002_0000) >> 18);
  assign csi_next = csi_full > 15'd255 ? 8'd255 : csi_full[7:0];
  assign energy_scaled = energy[31] ? 16'hffff : energy[30:15];

  always_ff @(posedge scale_clock) begin
    csi <= csi_next;
    csi_ok <= csi_next >= entry_prepared.csi_floor;
  end

  // level products L_k and the weight limit Q
  logic signed [16:0] scale;
  logic signed [30:0] level_product [8];
  logic signed [30:0] step_product;
  logic [16:0]        level_scaled [8];
  logic [16:0]        limit;

  assign scale = {1'b0, energy_scaled};

  // the level and step products are read only in cycle -1
  for (genvar k = 0; k < 8; k++) begin : gen_level
    egret_multiplier #(.A_WIDTH(14), .B_WIDTH(17)) u_level (
      .clock   (scale_clock),
      .a       ({1'b0, level(entry_prepared.constellation, entry_prepared.rotated, k)}),
      .b       (scale),
      .product (level_product[k])
    );

    always_ff @(posedge entry_clock) begin
      level_scaled[k] <= level_product[k][28:12];
    end
  end

  egret_multiplier #(.A_WIDTH(14), .B_WIDTH(17)) u_step (
    .clock   (scale_clock),
    .a       ({1'b0, step(entry_prepared.constellation, entry_prepared.rotated)}),
    .b       (scale),
    .product (step_product)
  );

  always_ff @(posedge entry_clock) begin
    limit <= step_product[28:12];
  end

  // cell and estimate at the equalizer entry
  logic [31:0] entry_estimate;

  assign entry_estimate = entry_early.index[0] ? estimate_odd : estimate_even;

  always_ff @(posedge entry_clock) begin
    cell_value <= entry_early.data;
    cell_estimate <= entry_estimate;
  end

  // z = y conj(H)
  logic signed [11:0] value_i;
  logic signed [11:0] value_q;
  logic signed [15:0] held_i;
  logic signed [15:0] held_q;
  logic signed [27:0] product_ii;
  logic signed [27:0] product_qq;
  logic signed [27:0] product_qi;
  logic signed [27:0] product_iq;

  assign value_i = cell_value[11:0];
  assign value_q = cell_value[23:12];
  assign held_i = cell_estimate[15:0];
  assign held_q = cell_estimate[31:16];

  egret_multiplier #(.A_WIDTH(12), .B_WIDTH(16)) u_product_ii (
    .clock (product_clock), .a (value_i), .b (held_i), .product (product_ii)
  );

  egret_multiplier #(.A_WIDTH(12), .B_WIDTH(16)) u_product_qq (
    .clock (product_clock), .a (value_q), .b (held_q), .product (product_qq)
  );

  egret_multiplier #(.A_WIDTH(12), .B_WIDTH(16)) u_product_qi (
    .clock (product_clock), .a (value_q), .b (held_i), .product (product_qi)
  );

  egret_multiplier #(.A_WIDTH(12), .B_WIDTH(16)) u_product_iq (
    .clock (product_clock), .a (value_i), .b (held_q), .product (product_iq)
  );

  logic signed [29:0] z_i;
  logic signed [29:0] z_q;

  always_ff @(posedge clock) begin
    z_i <= 30'(product_ii) + 30'(product_qq);
    z_q <= 30'(product_qi) - 30'(product_iq);
  end

  // decision thresholds L_j + L_(j+1)
  logic [18:0] midpoint [7];

  for (genvar j = 0; j < 7; j++) begin : gen_midpoint
    always_ff @(posedge clock) begin
      midpoint[j] <= 19'(level_scaled[j]) + 19'(level_scaled[j + 1]);
    end
  end

  // equalized output
  function automatic logic [11:0] output_axis(input logic signed [29:0] value);
    logic signed [30:0] rounded;
    logic signed [18:0] shifted;
    rounded = 31'(value) + 31'sd2048;
    shifted = 19'(rounded >>> 12);
    if (shifted > 19'sd2047) begin
      return 12'h7ff;
    end
    if (shifted < -19'sd2048) begin
      return 12'h800;
    end
    return shifted[11:0];
  endfunction

  always_ff @(posedge clock) begin
    equalized <= {output_axis(z_q), output_axis(z_i)};
  end

  // per-axis compares against the midpoints
  logic [6:0]         mask;
  logic signed [18:0] sliced_i;
  logic signed [18:0] sliced_q;
  logic [6:0]         above_i;
  logic [6:0]         above_q;
  logic [17:0]        magnitude_i;
  logic [17:0]        magnitude_q;
  logic               negative_i;
  logic               negative_q;

  assign mask = compare_mask(entry_early.constellation, entry_early.rotated);
  assign sliced_i = 19'(z_i >>> 11);
  assign sliced_q = 19'(z_q >>> 11);

  function automatic logic [6:0] thermometer(input logic signed [18:0] value, input logic [18:0] bounds [7],
                                             input logic [6:0] used);
    logic signed [20:0] twice;
    logic [6:0]         outcome;
    twice = 21'(value) <<< 1;
    for (int j = 0; j < 7; j++) begin
      if (value < 0) begin
        outcome[j] = used[j] && twice <= -$signed({2'b00, bounds[j]});
      end else begin
        outcome[j] = used[j] && twice >= $signed({2'b00, bounds[j]});
      end
    end
    return outcome;
  endfunction

  function automatic logic [17:0] absolute(input logic signed [18:0] value);
    logic signed [18:0] outcome;
    outcome = value < 0 ? -value : value;
    return outcome[17:0];
  endfunction

  always_ff @(posedge clock) begin
    above_i <= thermometer(sliced_i, midpoint, mask);
    above_q <= thermometer(sliced_q, midpoint, mask);
    magnitude_i <= absolute(sliced_i);
    magnitude_q <= absolute(sliced_q);
    negative_i <= sliced_i < 0;
    negative_q <= sliced_q < 0;
  end

  // A reference pilot takes the path of a decided cell with x = s g, so that
  // u = s y g, and 1.0 in place of the reciprocal.
  logic [12:0] gain;

  always_comb begin
    case (entry_early.boost)
      BOOST_4_3: gain = 13'd3072;
      BOOST_7_4: gain = 13'd2341;
      BOOST_7_3: gain = 13'd1755;
      default:   gain = 13'd3678;
    endcase
  end

  // level index, decided point and distance from the thermometer of compares
  function automatic logic [7:0] boundary(input logic [6:0] above);
    return {above, 1'b1} & {1'b1, ~above};
  endfunction

  function automatic logic [2:0] encode(input logic [7:0] onehot);
    return {|onehot[7:4], onehot[7] | onehot[6] | onehot[3] | onehot[2],
            onehot[7] | onehot[5] | onehot[3] | onehot[1]};
  endfunction

  logic [7:0]         boundary_i;
  logic [7:0]         boundary_q;
  logic [12:0]        level_i;
  logic [12:0]        level_q;
  logic [16:0]        scaled_level_i;
  logic [16:0]        scaled_level_q;
  logic [2:0]         index_i;
  logic [2:0]         index_q;
  logic signed [19:0] offset_i;
  logic signed [19:0] offset_q;

  assign boundary_i = boundary(above_i);
  assign boundary_q = boundary(above_q);

  always_comb begin
    level_i = '0;
    level_q = '0;
    scaled_level_i = '0;
    scaled_level_q = '0;
    for (int k = 0; k < 8; k++) begin
      level_i = level_i | (boundary_i[k] ? level(entry_early.constellation, entry_early.rotated, k) : 13'd0);
      level_q = level_q | (boundary_q[k] ? level(entry_early.constellation, entry_early.rotated, k) : 13'd0);
      scaled_level_i = scaled_level_i | (boundary_i[k] ? level_scaled[k] : 17'd0);
      scaled_level_q = scaled_level_q | (boundary_q[k] ? level_scaled[k] : 17'd0);
    end
  end

  always_ff @(posedge clock) begin
    index_i <= encode(boundary_i);
    index_q <= encode(boundary_q);
    if (entry_early.reference_pilot) begin
      decision_i <= entry_early.pilot_negative ? -$signed({1'b0, gain}) : $signed({1'b0, gain});
      decision_q <= '0;
    end else begin
      decision_i <= negative_i ? -$signed({1'b0, level_i}) : $signed({1'b0, level_i});
      decision_q <= negative_q ? -$signed({1'b0, level_q}) : $signed({1'b0, level_q});
    end
    offset_i <= $signed({2'b00, magnitude_i}) - $signed({3'b000, scaled_level_i});
    offset_q <= $signed({2'b00, magnitude_q}) - $signed({3'b000, scaled_level_q});
  end

  // total distance and the reciprocal of |x|^2
  logic [18:0] distance;
  logic [16:0] reciprocal_next;

  assign reciprocal_next = reciprocal_entry(entry_early.constellation, entry_early.rotated, index_i, index_q);

  always_ff @(posedge clock) begin
    distance <= 19'(offset_i < 0 ? -offset_i : offset_i) + 19'(offset_q < 0 ? -offset_q : offset_q);
    power_ok <= reciprocal_next[16];
    reciprocal <= entry_early.reference_pilot ? 16'd4096 : reciprocal_next[15:0];
  end

  // decision weight
  logic [20:0] limit_wide;

  assign limit_wide = 21'(limit);

  always_ff @(posedge clock) begin
    if ({distance, 2'b00} < limit_wide) begin
      weight <= 9'd128;
    end else if ({1'b0, distance, 1'b0} < limit_wide) begin
      weight <= 9'd64;
    end else if ({2'b00, distance} < limit_wide) begin
      weight <= 9'd32;
    end else begin
      weight <= 9'd0;
    end
  end

endmodule
