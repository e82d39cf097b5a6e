module egret_interpolator #(
  parameter int TAPS = 12
) (
  input  logic               clock,
  input  logic               reset_n,
  input  logic               test_enable,

  input  logic [31:0]        cell_slot,
  input  egret_pkg::entry_t  entry,
  input  egret_pkg::entry_t  entry_prepared,
  input  egret_pkg::entry_t  entry_early,
  input  egret_pkg::entry_t  entry_late,

  input  logic               coefficient_valid,
  input  logic [3:0]         coefficient_index,
  input  logic [31:0]        coefficient_word,

  input  logic [31:0]        cell_estimate,
  input  logic               sample_valid,
  input  logic [31:0]        sample,
  input  logic [8:0]         sample_weight,

  input  logic               prediction_valid,
  input  logic [31:0]        prediction,
  input  logic               waiting_valid,
  input  logic [3:0]         waiting_index,
  input  logic [31:0]        waiting_class,
  input  logic [31:0]        waiting_frame,
  input  logic [31:0]        waiting_held,

  output logic [31:0]        estimate_even,
  output logic [31:0]        estimate_odd,
  output logic [31:0]        observation,
  output logic [31:0]        point_prediction
);

  import egret_pkg::*;

  // cell_slot[ENTER + k] is high in cycle k after the equalizer entry
  localparam int ENTER   = 10;
  localparam int HALF    = TAPS / 2;
  localparam int BEHIND  = HALF - 1;
  localparam int NEWEST  = HALF - 2;
  localparam int AHEAD   = HALF + 1;
  localparam int WAITING = HALF + 2;
  localparam int PAIRS   = HALF;
  localparam int GROUP   = (PAIRS + 1) / 2;

  function automatic logic [15:0] saturate16(input logic signed [37:0] value);
    if (value > 38'sd32767) begin
      return 16'h7fff;
    end
    if (value < -38'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // cell controls, early copy for cycles -1 to 6 and late copy for 7 to 14
  logic [11:0] early_index;
  logic [11:0] late_index;
  logic        early_loop;
  logic        late_loop;
  logic        early_shift;
  logic        early_in_band;
  logic        early_last_shift;
  logic        early_first_two;
  logic        late_first_two;
  logic        early_acquiring;

  assign early_index = entry_early.index;
  assign late_index = entry_late.index;
  assign early_loop = early_index + 12'd2 <= entry_early.kmax;
  assign late_loop = late_index + 12'd2 <= entry_late.kmax;
  assign early_shift = early_loop && !early_index[0];
  assign early_in_band = 13'(early_index) + 13'(TAPS + 2) <= 13'(entry_early.kmax);
  assign early_last_shift = early_index + 12'd2 == entry_early.kmax;
  assign early_first_two = early_index < 12'd2;
  assign late_first_two = late_index < 12'd2;
  assign early_acquiring = entry_early.acquisition_count == 8'd0;

  // symbol start: the waiting points enter the window ahead of cell 0
  logic start_now;
  logic start_pass0;
  logic start_sum0;
  logic start_sum1;
  logic start_write0;
  logic start_write1;
  logic start_acquiring;

  assign start_now = cell_slot[0] && entry.flags[0];
  assign start_pass0 = cell_slot[1] && entry_prepared.flags[0];
  assign start_sum0 = cell_slot[ENTER - 6] && entry_prepared.flags[0];
  assign start_sum1 = cell_slot[ENTER - 5] && entry_prepared.flags[0];
  assign start_write0 = cell_slot[ENTER - 5] && entry_prepared.flags[0];
  assign start_write1 = cell_slot[ENTER - 4] && entry_prepared.flags[0];
  assign start_acquiring = entry_prepared.acquisition_count == 8'd0;

  // loop strobes
  logic shift_now;
  logic update_now;
  logic write_now;

  assign shift_now = cell_slot[ENTER + 5] && early_shift;
  assign update_now = cell_slot[ENTER + 9] && late_loop;
  assign write_now = cell_slot[ENTER + 11] && late_loop;

  // coefficient buffers, word m = 8 phase + tap / 2
  logic signed [15:0] taps_second [2][TAPS];
  logic signed [15:0] taps [2][TAPS];

  for (genvar p = 0; p < 2; p++) begin : gen_phase
    for (genvar m = 0; m < HALF; m++) begin : gen_word
      logic word_clock;

      egret_clock_gate u_word_gate (
        .clock       (clock),
        .enable      (coefficient_valid && coefficient_index == 4'(8 * p + m)),
        .test_enable (test_enable),
        .gated_clock (word_clock)
      );

      logic [31:0] word;

      always_ff @(posedge word_clock) begin
        word <= coefficient_word;
      end

      assign taps_second[p][2 * m] = word[15:0];
      assign taps_second[p][2 * m + 1] = word[31:16];
    end
  end

  logic taps_clock;

  egret_clock_gate u_taps_gate (
    .clock       (clock),
    .enable      (start_now),
    .test_enable (test_enable),
    .gated_clock (taps_clock)
  );

  always_ff @(posedge taps_clock) begin
    taps <= taps_second;
  end

  // window: behind entries hold observations, ahead entries predictions
  logic [31:0] behind [BEHIND];
  logic [31:0] ahead [AHEAD];
  logic [31:0] pending;
  logic [31:0] leaving;
  logic [31:0] final_point;
  logic [31:0] waiting_start_point [WAITING];
  logic [31:0] observation_next;

  // next symbol's first points, with the class and the frame prediction
  for (genvar j = 0; j < WAITING; j++) begin : gen_waiting
    logic waiting_clock;

    egret_clock_gate u_waiting_gate (
      .clock       (clock),
      .enable      (waiting_valid && waiting_index == 4'(j)),
      .test_enable (test_enable),
      .gated_clock (waiting_clock)
    );

    logic [31:0] class_point;
    logic [31:0] frame_point;
    logic [31:0] held_point;
    logic        lattice;

    always_ff @(posedge waiting_clock) begin
      class_point <= waiting_class;
      frame_point <= waiting_frame;
      held_point <= waiting_held;
    end

    // a lattice point of a pilots-only symbol starts from its last grid value
    always_comb begin
      case (entry.lattice_step)
        2'd0: lattice = j % 3 != 2;
        2'd1: lattice = j % 3 == 0;
        2'd2: lattice = j % 6 == 0;
        default: lattice = j % 12 == 0;
      endcase
    end

    assign waiting_start_point[j] = entry.frame_symbol_0 ? frame_point
                                  : entry.pilots_only && lattice ? held_point : class_point;
  end

  // ahead entries
  logic ahead_clock;

  egret_clock_gate u_ahead_gate (
    .clock       (clock),
    .enable      (start_now || shift_now),
    .test_enable (test_enable),
    .gated_clock (ahead_clock)
  );

  always_ff @(posedge ahead_clock) begin
    if (start_now) begin
      for (int j = 0; j < AHEAD; j++) begin
        ahead[j] <= waiting_start_point[j];
      end
    end else begin
      for (int j = 0; j < AHEAD - 1; j++) begin
        ahead[j] <= ahead[j + 1];
      end
      if (early_in_band) begin
        ahead[AHEAD - 1] <= pending;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (start_now) begin
      pending <= waiting_start_point[WAITING - 1];
    end else if (prediction_valid) begin
      pending <= prediction;
    end
  end

  logic shift_clock;

  egret_clock_gate u_shift_gate (
    .clock       (clock),
    .enable      (cell_slot[ENTER + 5]),
    .test_enable (test_enable),
    .gated_clock (shift_clock)
  );

  always_ff @(posedge shift_clock) begin
    if (early_shift) begin
      leaving <= ahead[0];
    end
    if (early_shift && early_last_shift) begin
      final_point <= ahead[1];
    end
  end

  // the write-back takes the prediction of the point that has just closed
  assign point_prediction = late_index == entry_late.kmax ? final_point : leaving;

  // behind entries, all copies of point 0 below carrier 2
  logic behind_clock;

  egret_clock_gate u_behind_gate (
    .clock       (clock),
    .enable      (shift_now || update_now),
    .test_enable (test_enable),
    .gated_clock (behind_clock)
  );

  always_ff @(posedge behind_clock) begin
    if (shift_now) begin
      for (int j = 0; j < BEHIND - 1; j++) begin
        behind[j] <= early_index == 12'd0 ? cell_estimate : behind[j + 1];
      end
      behind[NEWEST] <= cell_estimate;
    end else begin
      for (int j = 0; j < BEHIND - 1; j++) begin
        if (late_first_two) begin
          behind[j] <= observation_next;
        end
      end
      behind[NEWEST] <= observation_next;
    end
  end

  // Partial sums take every tap with the newest entry at its old value. The
  // selects are registered a cycle ahead, since they fan out to every
  // multiplier input.
  logic        pass_start;
  logic        pass_phase;
  logic        pass_copies;
  logic        start_next0;
  logic        start_next1;
  logic [31:0] tap_value [TAPS];

  assign start_next0 = start_now;
  assign start_next1 = start_pass0;

  always_ff @(posedge clock) begin
    pass_start <= start_next0 || start_next1;
    pass_phase <= start_next1 || (!start_next0 && early_index[0]);
    pass_copies <= !(start_next0 || start_next1) && early_acquiring;
  end

  for (genvar i = 0; i < TAPS; i++) begin : gen_tap
    if (i < BEHIND) begin : gen_behind
      assign tap_value[i] = pass_start ? ahead[0] : behind[i];
    end else begin : gen_ahead
      assign tap_value[i] = pass_copies ? behind[NEWEST] : ahead[i - BEHIND];
    end
  end

  logic signed [31:0] tap_product_i [TAPS];
  logic signed [31:0] tap_product_q [TAPS];
  logic signed [15:0] tap_coefficient [TAPS];

  logic tap_product_clock;

  // read only by the partial sum in cycles -6, -5 and 9, through the pair and group sums
  egret_clock_gate u_tap_product_gate (
    .clock       (clock),
    .enable      (cell_slot[ENTER - 9] || cell_slot[ENTER - 8] || cell_slot[ENTER + 6]),
    .test_enable (test_enable),
    .gated_clock (tap_product_clock)
  );

  for (genvar i = 0; i < TAPS; i++) begin : gen_multiplier
    logic signed [15:0] coefficient;

    assign coefficient = taps[pass_phase][i];
    assign tap_coefficient[i] = coefficient;

    egret_multiplier #(.A_WIDTH(16), .B_WIDTH(16)) u_tap_i (
      .clock   (tap_product_clock),
      .a       (coefficient),
      .b       (tap_value[i][15:0]),
      .product (tap_product_i[i])
    );

    egret_multiplier #(.A_WIDTH(16), .B_WIDTH(16)) u_tap_q (
      .clock   (tap_product_clock),
      .a       (coefficient),
      .b       (tap_value[i][31:16]),
      .product (tap_product_q[i])
    );
  end

  logic signed [32:0] pair_i [PAIRS];
  logic signed [32:0] pair_q [PAIRS];
  logic signed [35:0] group_i [2];
  logic signed [35:0] group_q [2];
  logic signed [36:0] partial_i;
  logic signed [36:0] partial_q;

  always_ff @(posedge clock) begin
    for (int p = 0; p < PAIRS; p++) begin
      pair_i[p] <= 33'(tap_product_i[2 * p]) + 33'(tap_product_i[2 * p + 1]);
      pair_q[p] <= 33'(tap_product_q[2 * p]) + 33'(tap_product_q[2 * p + 1]);
    end
  end

  logic signed [35:0] group_i_next [2];
  logic signed [35:0] group_q_next [2];

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      group_i_next[g] = '0;
      group_q_next[g] = '0;
    end
    for (int p = 0; p < PAIRS; p++) begin
      if (p < GROUP) begin
        group_i_next[0] = group_i_next[0] + 36'(pair_i[p]);
        group_q_next[0] = group_q_next[0] + 36'(pair_q[p]);
      end else begin
        group_i_next[1] = group_i_next[1] + 36'(pair_i[p]);
        group_q_next[1] = group_q_next[1] + 36'(pair_q[p]);
      end
    end
  end

  always_ff @(posedge clock) begin
    group_i <= group_i_next;
    group_q <= group_q_next;
  end

  logic partial_clock;

  egret_clock_gate u_partial_gate (
    .clock       (clock),
    .enable      (cell_slot[ENTER - 6] || cell_slot[ENTER - 5] || cell_slot[ENTER + 9]),
    .test_enable (test_enable),
    .gated_clock (partial_clock)
  );

  // the rounding constant of the estimate rides in the partial sum
  always_ff @(posedge partial_clock) begin
    if (start_sum0 || start_sum1 || cell_slot[ENTER + 9] && late_loop) begin
      partial_i <= 37'(group_i[0]) + 37'(group_i[1]) + 37'sd8192;
      partial_q <= 37'(group_q[0]) + 37'(group_q[1]) + 37'sd8192;
    end
  end

  // C: the newest entry's tap and the taps of the entries that copy it, from
  // the taps of the cell's phase that the multipliers read in cycle 4
  logic signed [19:0] below_next;
  logic signed [19:0] above_next;
  logic signed [19:0] below_sum;
  logic signed [19:0] above_sum;
  logic signed [15:0] newest_tap;
  logic signed [19:0] copy_weight;

  always_comb begin
    below_next = '0;
    above_next = '0;
    for (int i = 0; i < NEWEST; i++) begin
      below_next = below_next + 20'(tap_coefficient[i]);
    end
    for (int i = NEWEST + 1; i < TAPS; i++) begin
      above_next = above_next + 20'(tap_coefficient[i]);
    end
  end

  logic tap_sum_clock;

  egret_clock_gate u_tap_sum_gate (
    .clock       (clock),
    .enable      (cell_slot[ENTER + 4]),
    .test_enable (test_enable),
    .gated_clock (tap_sum_clock)
  );

  always_ff @(posedge tap_sum_clock) begin
    below_sum <= early_first_two ? below_next : 20'sd0;
    above_sum <= early_acquiring ? above_next : 20'sd0;
    newest_tap <= tap_coefficient[NEWEST];
  end

  always_ff @(posedge shift_clock) begin
    copy_weight <= 20'(newest_tap) + below_sum + above_sum;
  end

  // new observation O and its change d
  logic [31:0]        loop_estimate;
  logic signed [16:0] increment_i;
  logic signed [16:0] increment_q;
  logic [31:0]        base;
  logic signed [16:0] high_gap_i;
  logic signed [16:0] high_gap_q;
  logic signed [16:0] low_gap_i;
  logic signed [16:0] low_gap_q;
  logic signed [16:0] change_i;
  logic signed [16:0] change_q;

  logic loop_estimate_clock;

  egret_clock_gate u_loop_estimate_gate (
    .clock       (clock),
    .enable      (cell_slot[ENTER + 7]),
    .test_enable (test_enable),
    .gated_clock (loop_estimate_clock)
  );

  always_ff @(posedge loop_estimate_clock) begin
    loop_estimate <= cell_estimate;
  end

  // round(wt (h - H), 8) for wt of 256, 128, 64 or 32
  function automatic logic signed [16:0] innovation(input logic signed [15:0] observed, input logic signed [15:0] estimated,
                                                    input logic valid, input logic [8:0] weight);
    logic signed [17:0] raised;
    logic signed [16:0] outcome;
    raised = 18'(observed) - 18'(estimated) + {15'd0, weight[5], weight[6], weight[7]};
    outcome = '0;
    if (valid) begin
      if (weight[8]) begin
        outcome = 17'(raised);
      end else if (weight[7]) begin
        outcome = 17'(raised >>> 1);
      end else if (weight[6]) begin
        outcome = 17'(raised >>> 2);
      end else if (weight[5]) begin
        outcome = 17'(raised >>> 3);
      end
    end
    return outcome;
  endfunction

  // A held point starts from its prediction, which has no sample to add, so
  // its change is the prediction less the old entry Ĥ(c).
  logic        held_next;
  logic        held;
  logic [31:0] base_next;
  logic signed [16:0] held_change_i;
  logic signed [16:0] held_change_q;

  assign held_next = !late_index[0] && entry_late.point_held;

  always_comb begin
    if (late_index[0]) begin
      base_next = behind[NEWEST];
    end else if (held_next) begin
      base_next = leaving;
    end else begin
      base_next = loop_estimate;
    end
  end

  logic increment_clock;

  egret_clock_gate u_increment_gate (
    .clock       (clock),
    .enable      (cell_slot[ENTER + 8]),
    .test_enable (test_enable),
    .gated_clock (increment_clock)
  );

  always_ff @(posedge increment_clock) begin
    increment_i <= innovation(sample[15:0], loop_estimate[15:0], sample_valid, sample_weight);
    increment_q <= innovation(sample[31:16], loop_estimate[31:16], sample_valid, sample_weight);
    held <= held_next;
    held_change_i <= 17'($signed(leaving[15:0])) - 17'($signed(loop_estimate[15:0]));
    held_change_q <= 17'($signed(leaving[31:16])) - 17'($signed(loop_estimate[31:16]));
    base <= base_next;
    high_gap_i <= 17'sd32767 - 17'($signed(base_next[15:0]));
    high_gap_q <= 17'sd32767 - 17'($signed(base_next[31:16]));
    low_gap_i <= -17'sd32768 - 17'($signed(base_next[15:0]));
    low_gap_q <= -17'sd32768 - 17'($signed(base_next[31:16]));
  end

  logic signed [17:0] raised_i;
  logic signed [17:0] raised_q;
  logic signed [16:0] change_i_next;
  logic signed [16:0] change_q_next;

  assign raised_i = 18'($signed(base[15:0])) + 18'(increment_i);
  assign raised_q = 18'($signed(base[31:16])) + 18'(increment_q);

  always_comb begin
    observation_next[15:0] = raised_i[15:0];
    change_i_next = increment_i;
    if (raised_i > 18'sd32767) begin
      observation_next[15:0] = 16'h7fff;
      change_i_next = high_gap_i;
    end else if (raised_i < -18'sd32768) begin
      observation_next[15:0] = 16'h8000;
      change_i_next = low_gap_i;
    end
    observation_next[31:16] = raised_q[15:0];
    change_q_next = increment_q;
    if (raised_q > 18'sd32767) begin
      observation_next[31:16] = 16'h7fff;
      change_q_next = high_gap_q;
    end else if (raised_q < -18'sd32768) begin
      observation_next[31:16] = 16'h8000;
      change_q_next = low_gap_q;
    end
  end

  logic observation_clock;

  egret_clock_gate u_observation_gate (
    .clock       (clock),
    .enable      (cell_slot[ENTER + 9]),
    .test_enable (test_enable),
    .gated_clock (observation_clock)
  );

  always_ff @(posedge observation_clock) begin
    observation <= observation_next;
    change_i <= held ? held_change_i : change_i_next;
    change_q <= held ? held_change_q : change_q_next;
  end

  // C d, added to the partial sum
  logic signed [36:0] correction_i;
  logic signed [36:0] correction_q;

  logic correction_clock;

  // read only in cycle 11, by the estimate registers
  egret_clock_gate u_correction_gate (
    .clock       (clock),
    .enable      (cell_slot[ENTER + 10]),
    .test_enable (test_enable),
    .gated_clock (correction_clock)
  );

  egret_multiplier #(.A_WIDTH(20), .B_WIDTH(17)) u_correction_i (
    .clock   (correction_clock),
    .a       (copy_weight),
    .b       (change_i),
    .product (correction_i)
  );

  egret_multiplier #(.A_WIDTH(20), .B_WIDTH(17)) u_correction_q (
    .clock   (correction_clock),
    .a       (copy_weight),
    .b       (change_q),
    .product (correction_q)
  );

  // estimates of the two coming carriers
  logic [31:0] start_estimate;
  logic [31:0] loop_result;

  assign start_estimate = start_acquiring ? 32'd0
                        : {saturate16(38'(partial_q) >>> 14), saturate16(38'(partial_i) >>> 14)};
  assign loop_result = {saturate16((38'(partial_q) + 38'(correction_q)) >>> 14),
                        saturate16((38'(partial_i) + 38'(correction_i)) >>> 14)};

  // A write for a lost symbol's last cell can meet the first estimate of the
  // restarted symbol, so the symbol start takes precedence.
  always_ff @(posedge clock) begin
    if (start_write0) begin
      estimate_even <= start_estimate;
    end else if (write_now && !late_index[0]) begin
      estimate_even <= loop_result;
    end
    if (start_write1) begin
      estimate_odd <= start_estimate;
    end else if (write_now && late_index[0]) begin
      estimate_odd <= loop_result;
    end
  end

  // loop budget: carrier c + 2 may enter the equalizer 16 cycles after c.
  // The check is armed by the first reset, so that a random start state
  // before it is not taken for a late loop.
  logic loop_armed = 1'b0;
  logic [4:0] loop_age [2];
  logic       loop_open [2];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      loop_armed <= 1'b1;
    end else begin
      loop_armed <= loop_armed;
    end
  end

  for (genvar p = 0; p < 2; p++) begin : gen_loop_check
    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        loop_open[p] <= 1'b0;
        loop_age[p] <= 5'd0;
      end else if (cell_slot[ENTER] && early_loop && early_index[0] == 1'(p)) begin
        loop_open[p] <= 1'b1;
        loop_age[p] <= 5'd1;
      end else if (write_now && late_index[0] == 1'(p)) begin
        loop_open[p] <= 1'b0;
      end else if (loop_open[p] && loop_age[p] != 5'd31) begin
        loop_age[p] <= loop_age[p] + 5'd1;
      end
    end

    assert property (@(posedge clock) disable iff (!reset_n || !loop_armed) loop_open[p] |-> loop_age[p] < 5'd16);
  end

endmodule
