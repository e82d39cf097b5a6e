module egret_estimator (
  input  logic               clock,
  input  logic               reset_n,
  input  logic               test_enable,

  input  logic [31:0]        cell_slot,
  input  egret_pkg::entry_t  entry,
  input  egret_pkg::entry_t  entry_early,
  input  egret_pkg::entry_t  entry_late,
  input  logic               sample_valid,
  input  logic [31:0]        sample,

  output logic               raw_read,
  output logic               raw_write,
  output logic [8:0]         raw_address,
  output logic [31:0]        raw_write_data,
  input  logic [31:0]        raw_read_data,

  input  logic               result_valid,
  input  egret_pkg::result_t result,

  output logic [1:0]         threshold_set,
  output logic [3:0]         threshold_index,
  input  logic [15:0]        threshold_value,

  output logic [3:0]         doppler_class_next,
  output logic [3:0]         delay_class_next,
  output logic [23:0]        report_data
);

  import egret_pkg::*;

  // cell_slot[ENTER + k] is high in cycle k after the equalizer entry
  localparam int ENTER = 10;

  // raw samples of carriers 12 j, kept for one symbol in bank 3, words 193 + j
  logic [3:0] store_phase;
  logic [8:0] store_word;
  logic       store_here;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      store_phase <= 4'd0;
      store_word <= 9'd0;
    end else if (cell_slot[ENTER + 6]) begin
      if (entry_early.flags[0]) begin
        store_phase <= 4'd0;
        store_word <= 9'd0;
      end else if (store_phase == 4'd11) begin
        store_phase <= 4'd0;
        store_word <= store_word + 9'd1;
      end else begin
        store_phase <= store_phase + 4'd1;
      end
    end
  end

  logic signed [11:0] scaled_i;
  logic signed [11:0] scaled_q;

  assign store_here = store_phase == 4'd0;
  assign scaled_i = sample[15:4];
  assign scaled_q = sample[31:20];
  assign raw_read = cell_slot[ENTER + 7] && store_here;
  assign raw_write = cell_slot[ENTER + 8] && store_here;
  assign raw_address = 9'd193 + store_word;
  assign raw_write_data = {7'd0, sample_valid, scaled_q, scaled_i};

  // the previous symbol's raw sample at this carrier
  logic               previous_valid;
  logic signed [11:0] previous_i;
  logic signed [11:0] previous_q;
  logic               lag_clock;

  egret_clock_gate u_lag_gate (
    .clock       (clock),
    .enable      (cell_slot[ENTER + 10]),
    .test_enable (test_enable),
    .gated_clock (lag_clock)
  );

  always_ff @(posedge lag_clock) begin
    previous_valid <= raw_read_data[24];
    previous_i <= raw_read_data[11:0];
    previous_q <= raw_read_data[23:12];
  end

  // the last three samples, for the carrier lag
  logic               recent_valid [3];
  logic signed [11:0] recent_i [3];
  logic signed [11:0] recent_q [3];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int j = 0; j < 3; j++) begin
        recent_valid[j] <= 1'b0;
      end
    end else if (cell_slot[ENTER + 11]) begin
      recent_valid[0] <= sample_valid;
      recent_valid[1] <= recent_valid[0];
      recent_valid[2] <= recent_valid[1];
    end
  end

  logic recent_clock;

  egret_clock_gate u_recent_gate (
    .clock       (clock),
    .enable      (cell_slot[ENTER + 11]),
    .test_enable (test_enable),
    .gated_clock (recent_clock)
  );

  always_ff @(posedge recent_clock) begin
    recent_i[0] <= scaled_i;
    recent_q[0] <= scaled_q;
    recent_i[1] <= recent_i[0];
    recent_q[1] <= recent_q[0];
    recent_i[2] <= recent_i[1];
    recent_q[2] <= recent_q[1];
  end

  // lag 2 with decisions, 3 in P2 symbols, none otherwise
  logic               lag_two;
  logic               lag_three;
  logic               partner_valid;
  logic signed [11:0] partner_i;
  logic signed [11:0] partner_q;

  assign lag_two = entry_late.decisions_on;
  assign lag_three = !entry_late.decisions_on && entry_late.symbol_type == SYMBOL_P2;
  assign partner_valid = lag_two ? recent_valid[1] && entry_late.index >= 12'd2
                                 : recent_valid[2] && entry_late.index >= 12'd3;
  assign partner_i = lag_two ? recent_i[1] : recent_i[2];
  assign partner_q = lag_two ? recent_q[1] : recent_q[2];

  // one multiplier pair: |h|^2 at 8, lag product at 9, partner power at 10,
  // symbol-lag product at 11 and the previous power at 12
  logic signed [11:0] first_i;
  logic signed [11:0] first_q;
  logic signed [11:0] second_i;
  logic signed [11:0] second_q;
  logic signed [23:0] product_i;
  logic signed [23:0] product_q;

  always_comb begin
    first_i = scaled_i;
    first_q = scaled_q;
    second_i = scaled_i;
    second_q = scaled_q;
    if (cell_slot[ENTER + 9]) begin
      second_i = partner_i;
      second_q = partner_q;
    end else if (cell_slot[ENTER + 10]) begin
      first_i = partner_i;
      first_q = partner_q;
      second_i = partner_i;
      second_q = partner_q;
    end else if (cell_slot[ENTER + 11]) begin
      second_i = previous_i;
      second_q = previous_q;
    end else if (cell_slot[ENTER + 12]) begin
      first_i = previous_i;
      first_q = previous_q;
      second_i = previous_i;
      second_q = previous_q;
    end
  end

  logic product_clock;

  // read only in cycles 9 to 13
  egret_clock_gate u_product_gate (
    .clock       (clock),
    .enable      (|cell_slot[ENTER + 12:ENTER + 8]),
    .test_enable (test_enable),
    .gated_clock (product_clock)
  );

  egret_multiplier #(.A_WIDTH(12), .B_WIDTH(12)) u_product_i (
    .clock (product_clock), .a (first_i), .b (second_i), .product (product_i)
  );

  egret_multiplier #(.A_WIDTH(12), .B_WIDTH(12)) u_product_q (
    .clock (product_clock), .a (first_q), .b (second_q), .product (product_q)
  );

  logic [23:0]        power;
  logic signed [24:0] lag_correlation;
  logic [23:0]        partner_power;
  logic signed [24:0] time_correlation;
  logic [23:0]        previous_power;
  logic signed [24:0] product_sum;

  assign product_sum = 25'(product_i) + 25'(product_q);

  // product clocks, those of cycles 12 and 14 shared with the sums
  logic power_clock;
  logic carrier_clock;
  logic previous_power_clock;
  logic time_clock;

  egret_clock_gate u_power_gate (
    .clock       (clock),
    .enable      (cell_slot[ENTER + 9]),
    .test_enable (test_enable),
    .gated_clock (power_clock)
  );

  egret_clock_gate u_carrier_gate (
    .clock       (clock),
    .enable      (cell_slot[ENTER + 12]),
    .test_enable (test_enable),
    .gated_clock (carrier_clock)
  );

  egret_clock_gate u_previous_power_gate (
    .clock       (clock),
    .enable      (cell_slot[ENTER + 13]),
    .test_enable (test_enable),
    .gated_clock (previous_power_clock)
  );

  egret_clock_gate u_time_gate (
    .clock       (clock),
    .enable      (cell_slot[ENTER + 14]),
    .test_enable (test_enable),
    .gated_clock (time_clock)
  );

  always_ff @(posedge power_clock) begin
    power <= product_sum[23:0];
  end

  always_ff @(posedge lag_clock) begin
    lag_correlation <= product_sum;
  end

  always_ff @(posedge recent_clock) begin
    partner_power <= product_sum[23:0];
  end

  always_ff @(posedge carrier_clock) begin
    time_correlation <= product_sum;
  end

  always_ff @(posedge previous_power_clock) begin
    previous_power <= product_sum[23:0];
  end

  // Sums of the symbol, started anew by its first cell. The symbol-lag sums
  // start from the kept average less its leak, S - (S >> 4), so that they end
  // the symbol on the updated average.
  localparam int AVERAGE_SHIFT = 4;

  logic               carrier_term;
  logic               time_term;
  logic               symbol_first;
  logic signed [36:0] carrier_correlation;
  logic [35:0]        carrier_energy;
  logic [11:0]        carrier_count;
  logic signed [36:0] time_correlation_sum;
  logic [35:0]        time_energy;
  logic [11:0]        time_count;
  logic signed [36:0] time_start_correlation;
  logic [35:0]        time_start_energy;

  assign symbol_first = entry_late.flags[0];
  assign carrier_term = (lag_two || lag_three) && sample_valid && partner_valid;
  assign time_term = store_here && sample_valid && previous_valid && entry_late.acquisition_count != 8'd0
                     && !entry_late.frame_symbol_0;

  logic        carrier_add;
  logic [23:0] carrier_term_energy;
  logic [23:0] time_term_energy;
  logic [24:0] carrier_power_sum;
  logic [24:0] time_power_sum;

  assign carrier_power_sum = 25'(power) + 25'(partner_power);
  assign time_power_sum = 25'(power) + 25'(previous_power);
  assign carrier_term_energy = carrier_power_sum[24:1];
  assign time_term_energy = time_power_sum[24:1];

  always_ff @(posedge power_clock) begin
    carrier_add <= carrier_term;
  end

  always_ff @(posedge carrier_clock) begin
    carrier_correlation <= (symbol_first ? 37'sd0 : carrier_correlation)
                           + (carrier_add ? 37'(lag_correlation) : 37'sd0);
    carrier_energy <= (symbol_first ? 36'd0 : carrier_energy)
                      + (carrier_add ? 36'(carrier_term_energy) : 36'd0);
    carrier_count <= (symbol_first ? 12'd0 : carrier_count) + 12'(carrier_add);
  end

  always_ff @(posedge time_clock) begin
    time_correlation_sum <= (symbol_first ? time_start_correlation : time_correlation_sum)
                            + (time_term ? 37'(time_correlation) : 37'sd0);
    time_energy <= (symbol_first ? time_start_energy : time_energy)
                   + (time_term ? 36'(time_term_energy) : 36'd0);
    time_count <= (symbol_first ? 12'd0 : time_count) + 12'(time_term);
  end

  // normalization at the symbol end: least s with E >> s below 2^15
  function automatic logic [4:0] normal_shift(input logic [35:0] energy);
    logic [4:0] shift;
    shift = 5'd0;
    for (int b = 15; b < 36; b++) begin
      if (energy[b]) begin
        shift = 5'(b - 14);
      end
    end
    return shift;
  endfunction

  logic               closing;
  logic [11:0]        closing_min_terms;
  logic               closing_lag_two;
  logic               closing_lag_three;
  logic               ending;
  logic [4:0]         time_shift;
  logic [4:0]         carrier_shift;
  logic               time_ready;
  logic               carrier_ready;
  logic [1:0]         lag_set;
  logic signed [17:0] time_ratio;
  logic [14:0]        time_scale;
  logic signed [17:0] carrier_ratio;
  logic [14:0]        carrier_scale;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      closing <= 1'b0;
    end else if (cell_slot[ENTER + 14]) begin
      closing <= entry_late.flags[1];
    end
  end

  always_ff @(posedge time_clock) begin
    closing_min_terms <= entry_late.min_terms;
    closing_lag_two <= lag_two;
    closing_lag_three <= lag_three;
  end

  assign ending = cell_slot[ENTER + 15] && closing;

  logic shift_clock;
  logic ratio_clock;

  egret_clock_gate u_shift_gate (
    .clock       (clock),
    .enable      (ending),
    .test_enable (test_enable),
    .gated_clock (shift_clock)
  );

  egret_clock_gate u_ratio_gate (
    .clock       (clock),
    .enable      (cell_slot[ENTER + 16] && closing),
    .test_enable (test_enable),
    .gated_clock (ratio_clock)
  );

  always_ff @(posedge shift_clock) begin
    time_shift <= normal_shift(time_energy);
    carrier_shift <= normal_shift(carrier_energy);
  end

  always_ff @(posedge ratio_clock) begin
    time_ratio <= 18'(time_correlation_sum >>> time_shift);
    time_scale <= 15'(time_energy >> time_shift);
    carrier_ratio <= 18'(carrier_correlation >>> carrier_shift);
    carrier_scale <= 15'(carrier_energy >> carrier_shift);
  end

  // Thresholds are read one a cycle from the end cell's cycle 16 on. A
  // threshold write that leaves the core before the end cell is applied after
  // some of these reads, so its value is compared again as it leaves.
  logic       selecting;
  logic       reading;
  logic       read_carrier;
  logic [3:0] read_index;
  logic       end_left;

  logic       patch;
  logic [1:0] patch_set;
  logic [3:0] patch_index;
  logic       patch_carrier;

  assign patch_set = result.index[5:4];
  assign patch_index = result.index[3:0];
  assign patch_carrier = patch_set != 2'd0;
  assign patch = selecting && !end_left && result_valid && result.kind == ENTRY_CONFIG && !result.index[11]
                 && result.index[10:6] == 5'd1 && patch_index != 4'hf
                 && (patch_set == 2'd0 ? time_ready : patch_set == lag_set && carrier_ready);

  assign threshold_set = read_carrier ? lag_set : 2'd0;
  assign threshold_index = read_index;

  logic        compare_valid [2];
  logic        compare_carrier [2];
  logic [3:0]  compare_index [2];
  logic [15:0] compare_threshold;
  logic [14:0] compare_scale;
  logic signed [32:0] threshold_product;
  logic [14:0] time_above;
  logic [14:0] carrier_above;

  logic restart_now;

  assign restart_now = cell_slot[0] && entry.restart;

  // symbol-lag average, kept as the next symbol's start
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      time_start_correlation <= 37'sd0;
      time_start_energy <= 36'd0;
    end else if (restart_now) begin
      time_start_correlation <= 37'sd0;
      time_start_energy <= 36'd0;
    end else if (ending && time_count >= closing_min_terms) begin
      time_start_correlation <= time_correlation_sum - (time_correlation_sum >>> AVERAGE_SHIFT);
      time_start_energy <= time_energy - (time_energy >> AVERAGE_SHIFT);
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      selecting <= 1'b0;
      reading <= 1'b0;
      read_carrier <= 1'b0;
      read_index <= 4'd0;
      end_left <= 1'b0;
      time_ready <= 1'b0;
      carrier_ready <= 1'b0;
      lag_set <= 2'd1;
      compare_valid[0] <= 1'b0;
      compare_valid[1] <= 1'b0;
    end else begin
      compare_valid[0] <= reading && !patch || patch;
      compare_valid[1] <= compare_valid[0];
      if (restart_now) begin
        selecting <= 1'b0;
        reading <= 1'b0;
      end else if (ending) begin
        selecting <= 1'b1;
        end_left <= 1'b0;
        time_ready <= time_count >= closing_min_terms;
        carrier_ready <= (closing_lag_two || closing_lag_three) && carrier_count >= closing_min_terms;
        lag_set <= closing_lag_two ? 2'd1 : 2'd2;
        reading <= time_count >= closing_min_terms
                   || (closing_lag_two || closing_lag_three) && carrier_count >= closing_min_terms;
        read_carrier <= time_count < closing_min_terms;
        read_index <= 4'd0;
      end else if (selecting) begin
        if (result_valid && result.kind == ENTRY_CELL && result.symbol_report) begin
          end_left <= 1'b1;
        end
        if (reading && !patch) begin
          if (read_index != 4'd14) begin
            read_index <= read_index + 4'd1;
          end else if (!read_carrier && carrier_ready) begin
            read_carrier <= 1'b1;
            read_index <= 4'd0;
          end else begin
            reading <= 1'b0;
          end
        end
        if (!reading && !compare_valid[0] && !compare_valid[1]) begin
          selecting <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    if (patch) begin
      compare_threshold <= result.data[15:0];
      compare_carrier[0] <= patch_carrier;
      compare_index[0] <= patch_index;
    end else begin
      compare_threshold <= threshold_value;
      compare_carrier[0] <= read_carrier;
      compare_index[0] <= read_index;
    end
    compare_carrier[1] <= compare_carrier[0];
    compare_index[1] <= compare_index[0];
  end

  assign compare_scale = compare_carrier[0] ? carrier_scale : time_scale;

  logic threshold_clock;

  // read only where compare_valid[1] is high, a cycle after compare_valid[0]
  egret_clock_gate u_threshold_gate (
    .clock       (clock),
    .enable      (compare_valid[0]),
    .test_enable (test_enable),
    .gated_clock (threshold_clock)
  );

  egret_multiplier #(.A_WIDTH(17), .B_WIDTH(16)) u_threshold (
    .clock   (threshold_clock),
    .a       ({1'b0, compare_threshold}),
    .b       ({1'b0, compare_scale}),
    .product (threshold_product)
  );

  // R' 2^15 < T E'
  logic signed [33:0] compare_ratio;
  logic               compare_result;

  assign compare_ratio = 34'(compare_carrier[1] ? carrier_ratio : time_ratio) <<< 15;
  assign compare_result = compare_ratio < 34'(threshold_product);

  logic compare_clock;

  egret_clock_gate u_compare_gate (
    .clock       (clock),
    .enable      (compare_valid[1]),
    .test_enable (test_enable),
    .gated_clock (compare_clock)
  );

  always_ff @(posedge compare_clock) begin
    if (compare_carrier[1]) begin
      carrier_above[compare_index[1]] <= compare_result;
    end else begin
      time_above[compare_index[1]] <= compare_result;
    end
  end

  // classes selected at the end of symbol l serve symbol l + 2
  function automatic logic [3:0] count_ones(input logic [14:0] bits);
    logic [3:0] total;
    total = 4'd0;
    for (int j = 0; j < 15; j++) begin
      total = total + 4'(bits[j]);
    end
    return total;
  endfunction

  logic       selection_done;
  logic [3:0] doppler_used;
  logic [3:0] delay_used;
  logic [3:0] doppler_reported;
  logic [3:0] delay_reported;

  assign selection_done = selecting && !reading && !compare_valid[0] && !compare_valid[1] && !restart_now
                          && !ending;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      doppler_class_next <= 4'd0;
      delay_class_next <= 4'd0;
      doppler_used <= 4'd0;
      delay_used <= 4'd0;
      doppler_reported <= 4'd0;
      delay_reported <= 4'd0;
    end else if (restart_now) begin
      doppler_class_next <= entry.default_doppler_class;
      delay_class_next <= entry.default_delay_class;
      doppler_used <= entry.default_doppler_class;
      delay_used <= entry.default_delay_class;
      doppler_reported <= entry.default_doppler_class;
      delay_reported <= entry.default_delay_class;
    end else begin
      if (cell_slot[0] && entry.flags[0]) begin
        doppler_used <= doppler_reported;
        delay_used <= delay_reported;
      end
      if (cell_slot[0] && entry.flags[1]) begin
        doppler_reported <= doppler_class_next;
        delay_reported <= delay_class_next;
      end
      if (selection_done) begin
        if (time_ready) begin
          doppler_class_next <= count_ones(time_above);
        end
        if (carrier_ready) begin
          delay_class_next <= count_ones(carrier_above);
        end
      end
    end
  end

  // The next entry's threshold write is applied 8 cycles after the end cell
  // leaves, so no read may come later. The check is armed by the first reset.
  logic       read_check_armed = 1'b0;
  logic [5:0] since_end;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_check_armed <= 1'b1;
      since_end <= 6'd0;
    end else if (!selecting || !end_left) begin
      since_end <= 6'd0;
    end else if (since_end != 6'd63) begin
      since_end <= since_end + 6'd1;
    end
  end

  assert property (@(posedge clock) disable iff (!reset_n || !read_check_armed) reading |-> since_end < 6'd8);

  // The front end holds a restarted symbol's first cell for the coefficient
  // load, so the last symbol end has passed its cycle 15 before a restart
  // clears the average.
  assert property (@(posedge clock) disable iff (!reset_n || !read_check_armed)
                   restart_now |-> !(|cell_slot[ENTER + 14:1]));

  // symbol report, taken as the end cell arrives
  logic report_clock;

  egret_clock_gate u_report_gate (
    .clock       (clock),
    .enable      (cell_slot[0] && entry.flags[1]),
    .test_enable (test_enable),
    .gated_clock (report_clock)
  );

  always_ff @(posedge report_clock) begin
    report_data <= {5'd0, entry.symbol_type, entry.acquisition, delay_class_next, doppler_class_next,
                    delay_used, doppler_used};
  end

endmodule
