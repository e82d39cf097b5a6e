module egret_time_predictor #(
  parameter int TAPS = 12
) (
  input  logic                          clock,
  input  logic                          reset_n,
  input  logic                          test_enable,

  input  logic [31:0]                   cell_slot,
  input  egret_pkg::entry_t             entry_early,
  input  egret_pkg::entry_t             entry_late,
  input  egret_pkg::time_coefficients_t time_next,

  input  logic [31:0]                   observation,
  input  logic [31:0]                   point_prediction,

  input  logic                          raw_read,
  input  logic                          raw_write,
  input  logic [8:0]                    raw_address,
  input  logic [31:0]                   raw_write_data,
  output logic [31:0]                   raw_read_data,

  output logic                          prediction_valid,
  output logic [31:0]                   prediction,
  output logic                          waiting_valid,
  output logic [3:0]                    waiting_index,
  output logic [31:0]                   waiting_class,
  output logic [31:0]                   waiting_frame,
  output logic [31:0]                   waiting_held
);

  import egret_pkg::*;

  // cell_slot[ENTER + k] is high in cycle k after the equalizer entry
  localparam int ENTER = 10;
  localparam int HALF  = TAPS / 2;

  localparam logic signed [15:0] ONE = 16'sh4000;

  function automatic logic [15:0] saturate16(input logic signed [33:0] value);
    if (value > 34'sd32767) begin
      return 16'h7fff;
    end
    if (value < -34'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // symbol l writes the macros of its parity, which hold G(l - 2)
  logic parity;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      parity <= 1'b0;
    end else if (cell_slot[ENTER + 6] && entry_early.flags[0]) begin
      parity <= !parity;
    end
  end

  // the previous symbol's last write-back still uses its own b
  time_coefficients_t time_current;
  logic               time_clock;

  egret_clock_gate u_time_gate (
    .clock       (clock),
    .enable      (cell_slot[ENTER - 1] && entry_early.flags[0]),
    .test_enable (test_enable),
    .gated_clock (time_clock)
  );

  always_ff @(posedge time_clock) begin
    time_current <= time_next;
  end

  // write-back of a closed point, G = P + b (O - P)
  logic [11:0] late_index;
  logic        late_odd;
  logic        late_final;
  logic        writeback;
  logic        blend_one;
  logic [15:0] blend;
  logic [31:0] writeback_prediction;
  logic [10:0] writeback_point;

  assign late_index = entry_late.index;
  assign late_odd = late_index[0];
  assign late_final = late_index == entry_late.kmax;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      writeback <= 1'b0;
    end else if (cell_slot[ENTER + 7]) begin
      writeback <= late_odd || late_final;
    end
  end

  logic writeback_clock;

  egret_clock_gate u_writeback_gate (
    .clock       (clock),
    .enable      (cell_slot[ENTER + 7]),
    .test_enable (test_enable),
    .gated_clock (writeback_clock)
  );

  always_ff @(posedge writeback_clock) begin
    blend_one <= entry_late.acquisition_count == 8'd0
                 || entry_late.acquisition_count != 8'd1 && entry_late.frame_symbol_0
                 || entry_late.lattice_pilot;
    blend <= time_current.b;
    writeback_prediction <= point_prediction;
    writeback_point <= late_index[11:1];
  end

  logic signed [16:0] innovation_i;
  logic signed [16:0] innovation_q;
  logic               read_clock;

  egret_clock_gate u_read_gate (
    .clock       (clock),
    .enable      (cell_slot[ENTER + 10]),
    .test_enable (test_enable),
    .gated_clock (read_clock)
  );

  always_ff @(posedge read_clock) begin
    innovation_i <= 17'($signed(observation[15:0])) - 17'($signed(writeback_prediction[15:0]));
    innovation_q <= 17'($signed(observation[31:16])) - 17'($signed(writeback_prediction[31:16]));
  end

  // predictions: a regular point of this symbol, or a first point of the next
  localparam int FIRST_WAITING = TAPS + 3;

  logic [11:0] read_point;
  logic        regular_read;
  logic        waiting_read;
  logic [11:0] waiting_offset;
  logic        late_acquiring;
  logic        late_first_loop;

  assign read_point = {1'b0, late_index[11:1]} + 12'(HALF + 2);

  // A lattice point of a pilots-only symbol is predicted as its last grid
  // value, since a class predictor run open loop between its pilots can grow.
  function automatic logic [1:0] modulo_three(input logic [11:0] value);
    logic [4:0] digits;
    digits = '0;
    for (int i = 0; i < 6; i++) begin
      digits = digits + 5'(value[2 * i +: 2]);
    end
    return 2'(digits % 5'd3);
  endfunction

  logic [1:0] read_third;
  logic       read_lattice;

  assign read_third = modulo_three(read_point);

  always_comb begin
    case (entry_late.lattice_step)
      2'd0: read_lattice = read_third != 2'd2;
      2'd1: read_lattice = read_third == 2'd0;
      2'd2: read_lattice = read_third == 2'd0 && !read_point[0];
      default: read_lattice = read_third == 2'd0 && read_point[1:0] == 2'd0;
    endcase
  end
  assign regular_read = !late_odd && 13'(late_index) + 13'(TAPS + 4) <= 13'(entry_late.kmax);
  assign waiting_offset = late_index - (entry_late.kmax - 12'(FIRST_WAITING));
  assign waiting_read = 13'(late_index) + 13'(FIRST_WAITING) >= 13'(entry_late.kmax)
                        && waiting_offset <= 12'(HALF + 1);
  assign late_acquiring = entry_late.acquisition_count == 8'd0;
  assign late_first_loop = entry_late.acquisition_count == 8'd1;

  logic               read_regular;
  logic               read_waiting;
  logic [10:0]        read_address;
  logic signed [15:0] class_first;
  logic signed [15:0] class_second;
  logic signed [15:0] frame_first;
  logic signed [15:0] frame_second;
  logic               older_unused;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_regular <= 1'b0;
      read_waiting <= 1'b0;
    end else if (cell_slot[ENTER + 10]) begin
      read_regular <= regular_read;
      read_waiting <= waiting_read;
    end
  end

  always_ff @(posedge read_clock) begin
    if (regular_read) begin
      read_address <= read_point[10:0];
      older_unused <= late_first_loop || entry_late.pilots_only && read_lattice;
      if (late_first_loop || entry_late.pilots_only && read_lattice) begin
        class_first <= ONE;
        class_second <= '0;
      end else if (entry_late.frame_symbol_0) begin
        class_first <= time_current.frame_a1_0;
        class_second <= time_current.frame_a2_0;
      end else if (entry_late.frame_symbol_1) begin
        class_first <= time_current.frame_a1_1;
        class_second <= time_current.frame_a2_1;
      end else begin
        class_first <= time_current.a1;
        class_second <= time_current.a2;
      end
      frame_first <= ONE;
      frame_second <= '0;
    end else begin
      read_address <= 11'(waiting_offset);
      older_unused <= late_acquiring;
      if (late_acquiring) begin
        class_first <= ONE;
        class_second <= '0;
        frame_first <= ONE;
        frame_second <= '0;
      end else begin
        if (entry_late.frame_symbol_0) begin
          class_first <= time_next.frame_a1_1;
          class_second <= time_next.frame_a2_1;
        end else begin
          class_first <= time_next.a1;
          class_second <= time_next.a2;
        end
        frame_first <= time_next.frame_a1_0;
        frame_second <= time_next.frame_a2_0;
      end
    end
  end

  // Interpolated points of pilots-only symbols are written in cycle 12 of a
  // slot, once the lattice point two spacings above them has closed.
  logic        lattice_write;
  logic [31:0] lattice_data;

  function automatic logic [15:0] saturate_sum(input logic signed [26:0] value);
    if (value > 27'sd32767) begin
      return 16'h7fff;
    end
    if (value < -27'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // cubic weights between lattice points, by twelfths of the spacing
  function automatic logic [35:0] twelfth_weights(input logic [3:0] twelfths);
    case (twelfths)
      4'd1: return {-9'sd4, 9'sd22, 9'sd244, -9'sd6};
      4'd2: return {-9'sd7, 9'sd46, 9'sd228, -9'sd11};
      4'd3: return {-9'sd10, 9'sd70, 9'sd210, -9'sd14};
      4'd4: return {-9'sd13, 9'sd95, 9'sd190, -9'sd16};
      4'd5: return {-9'sd15, 9'sd120, 9'sd167, -9'sd16};
      4'd6: return {-9'sd16, 9'sd144, 9'sd144, -9'sd16};
      4'd7: return {-9'sd16, 9'sd167, 9'sd120, -9'sd15};
      4'd8: return {-9'sd16, 9'sd190, 9'sd95, -9'sd13};
      4'd9: return {-9'sd14, 9'sd210, 9'sd70, -9'sd10};
      4'd10: return {-9'sd11, 9'sd228, 9'sd46, -9'sd7};
      4'd11: return {-9'sd6, 9'sd244, 9'sd22, -9'sd4};
      default: return '0;
    endcase
  endfunction

  // closing cell of a lattice point in a pilots-only symbol, in cycle 10
  logic [10:0] closing_point;
  logic        lattice_close;
  logic        symbol_first;

  assign closing_point = late_index[11:1];
  assign lattice_close = cell_slot[ENTER + 10] && (late_odd || late_final) && entry_late.pilots_only
                         && entry_late.lattice_point;
  assign symbol_first = cell_slot[ENTER + 10] && entry_late.flags[0];

  // the last four lattice observations of the symbol, newest first
  logic [31:0] lattice_value [4];
  logic [10:0] lattice_index [4];
  logic [3:0]  lattice_valid;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      lattice_valid <= '0;
    end else if (symbol_first) begin
      lattice_valid <= '0;
    end else if (lattice_close) begin
      lattice_valid <= {lattice_valid[2:0], 1'b1};
    end
  end

  always_ff @(posedge read_clock) begin
    if (lattice_close) begin
      lattice_value[0] <= observation;
      lattice_index[0] <= closing_point;
      for (int i = 1; i < 4; i++) begin
        lattice_value[i] <= lattice_value[i - 1];
        lattice_index[i] <= lattice_index[i - 1];
      end
    end
  end

  // A closing lattice point completes the interval two lattice points below
  // it, and G_last completes the last interval as well.
  logic        regular_interval;
  logic        final_interval;
  logic        trigger;
  logic [10:0] regular_gap;
  logic [10:0] final_gap;

  assign regular_gap = lattice_index[0] - lattice_index[1];
  assign final_gap = closing_point - lattice_index[0];
  assign regular_interval = lattice_valid[1] && regular_gap > 11'd1;
  assign final_interval = late_final && lattice_valid[0] && final_gap > 11'd1;
  assign trigger = lattice_close && (regular_interval || final_interval);

  // interval state: the five values cover both intervals at G_last
  logic        busy;
  logic        start;
  logic        second_pending;
  logic        upper;
  logic [31:0] span [5];
  logic [10:0] middle_index;
  logic [10:0] high_index;
  logic [10:0] current_point;
  logic [10:0] last_point;
  logic [3:0]  position;
  logic [1:0]  step;
  logic        span_parity;
  logic        ready;
  logic        issue;

  assign issue = cell_slot[ENTER + 12] && ready;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      busy <= 1'b0;
      start <= 1'b0;
      second_pending <= 1'b0;
    end else if (symbol_first && entry_late.restart) begin
      busy <= 1'b0;
      start <= 1'b0;
      second_pending <= 1'b0;
    end else if (trigger) begin
      busy <= 1'b1;
      start <= 1'b1;
      second_pending <= regular_interval && final_interval;
    end else if (issue) begin
      start <= busy && (current_point != last_point || second_pending);
      busy <= current_point != last_point || second_pending;
      if (current_point == last_point) begin
        second_pending <= 1'b0;
      end
    end else begin
      start <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (trigger) begin
      span[0] <= lattice_valid[2] ? lattice_value[2] : lattice_value[1];
      span[1] <= lattice_value[1];
      span[2] <= lattice_value[0];
      span[3] <= observation;
      span[4] <= observation;
      middle_index <= lattice_index[0];
      high_index <= closing_point;
      step <= entry_late.lattice_step;
      span_parity <= parity;
      position <= 4'd1;
      if (regular_interval) begin
        upper <= 1'b0;
        current_point <= lattice_index[1] + 11'd1;
        last_point <= lattice_index[0] - 11'd1;
      end else begin
        upper <= 1'b1;
        current_point <= lattice_index[0] + 11'd1;
        last_point <= closing_point - 11'd1;
      end
    end else if (issue && current_point != last_point) begin
      current_point <= current_point + 11'd1;
      position <= position + 4'd1;
    end else if (issue) begin
      upper <= 1'b1;
      current_point <= middle_index + 11'd1;
      last_point <= high_index - 11'd1;
      position <= 4'd1;
    end
  end

  // weights of the point, then its four products in turn on one multiplier
  // pair, which leaves a point every second slot and so still finishes an
  // interval before the next one closes
  logic [35:0]        weight_set;
  logic [3:0]         twelfths;
  logic               feed;
  logic [1:0]         term;
  logic signed [8:0]  term_weight;
  logic [31:0]        term_value;
  logic               fed;
  logic               fed_first;
  logic               fed_last;
  logic               taken;
  logic               taken_first;
  logic               taken_last;
  logic               summed;

  always_comb begin
    case (step)
      2'd1: twelfths = {position[1:0], 2'b00};
      2'd2: twelfths = {position[2:0], 1'b0};
      default: twelfths = position;
    endcase
    if (step == 2'd0) begin
      weight_set = {-9'sd43, 9'sd171, 9'sd171, -9'sd43};
    end else begin
      weight_set = twelfth_weights(twelfths);
    end
  end

  assign term_weight = weight_set[9 * term +: 9];
  assign term_value = span[{1'b0, term} + {2'b00, upper}];

  logic signed [24:0] lattice_product_i;
  logic signed [24:0] lattice_product_q;
  logic signed [24:0] lattice_taken_i;
  logic signed [24:0] lattice_taken_q;
  logic signed [26:0] lattice_sum_i;
  logic signed [26:0] lattice_sum_q;

  logic lattice_product_clock;

  // read only where taken is high, which is two cycles after feed
  egret_clock_gate u_lattice_product_gate (
    .clock       (clock),
    .enable      (feed),
    .test_enable (test_enable),
    .gated_clock (lattice_product_clock)
  );

  egret_multiplier #(.A_WIDTH(9), .B_WIDTH(16)) u_lattice_product_i (
    .clock   (lattice_product_clock),
    .a       (term_weight),
    .b       (term_value[15:0]),
    .product (lattice_product_i)
  );

  egret_multiplier #(.A_WIDTH(9), .B_WIDTH(16)) u_lattice_product_q (
    .clock   (lattice_product_clock),
    .a       (term_weight),
    .b       (term_value[31:16]),
    .product (lattice_product_q)
  );

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      feed <= 1'b0;
      fed <= 1'b0;
      taken <= 1'b0;
      summed <= 1'b0;
      ready <= 1'b0;
    end else if (symbol_first && entry_late.restart) begin
      feed <= 1'b0;
      fed <= 1'b0;
      taken <= 1'b0;
      summed <= 1'b0;
      ready <= 1'b0;
    end else begin
      feed <= start || feed && term != 2'd3;
      fed <= feed;
      taken <= fed;
      summed <= taken && taken_last;
      if (summed) begin
        ready <= 1'b1;
      end else if (issue) begin
        ready <= 1'b0;
      end
    end
  end

  always_ff @(posedge clock) begin
    term <= start ? 2'd0 : feed ? term + 2'd1 : term;
    fed_first <= term == 2'd0;
    fed_last <= term == 2'd3;
    taken_first <= fed_first;
    taken_last <= fed_last;
    lattice_taken_i <= lattice_product_i;
    lattice_taken_q <= lattice_product_q;
  end

  logic lattice_sum_clock;
  logic lattice_data_clock;

  egret_clock_gate u_lattice_sum_gate (
    .clock       (clock),
    .enable      (taken),
    .test_enable (test_enable),
    .gated_clock (lattice_sum_clock)
  );

  always_ff @(posedge lattice_sum_clock) begin
    lattice_sum_i <= (taken_first ? 27'sd128 : lattice_sum_i) + 27'(lattice_taken_i);
    lattice_sum_q <= (taken_first ? 27'sd128 : lattice_sum_q) + 27'(lattice_taken_q);
  end

  egret_clock_gate u_lattice_data_gate (
    .clock       (clock),
    .enable      (summed),
    .test_enable (test_enable),
    .gated_clock (lattice_data_clock)
  );

  always_ff @(posedge lattice_data_clock) begin
    lattice_data <= {saturate_sum(lattice_sum_q >>> 8), saturate_sum(lattice_sum_i >>> 8)};
  end

  assign lattice_write = issue;

  // the next trigger comes two lattice spacings after this one, long after
  // its interval has been written
  assert property (@(posedge clock) disable iff (!reset_n) trigger |-> !busy);

  // grid requests, one at a time: raw read 7, raw write 8, grid read 10,
  // interpolated write 12, grid write 14, so that cells eight cycles apart
  // never meet on a macro
  logic        grid_read;
  logic        grid_write;
  logic [31:0] grid_value;
  logic [7:0]  select_next;
  logic [7:0]  write_next;
  logic [3:0]  address_load;
  logic [3:0]  data_load;
  logic [8:0]  address_next [4];
  logic [31:0] data_next [4];
  logic [7:0]  select;
  logic [7:0]  write;
  logic [8:0]  bank_address [4];
  logic [31:0] bank_data [4];
  logic [31:0] read_data [8];

  assign grid_read = cell_slot[ENTER + 10] && (regular_read || waiting_read);
  assign grid_write = cell_slot[ENTER + 14] && writeback;

  always_comb begin
    select_next = '0;
    write_next = '0;
    address_load = '0;
    data_load = '0;
    for (int b = 0; b < 4; b++) begin
      address_next[b] = raw_address;
      data_next[b] = raw_write_data;
    end
    if (raw_read) begin
      select_next[{2'd3, !parity}] = 1'b1;
      address_load[3] = 1'b1;
    end
    if (raw_write) begin
      select_next[{2'd3, parity}] = 1'b1;
      write_next[{2'd3, parity}] = 1'b1;
      address_load[3] = 1'b1;
      data_load[3] = 1'b1;
    end
    if (grid_read) begin
      if (regular_read) begin
        select_next[{read_point[10:9], 1'b0}] = 1'b1;
        select_next[{read_point[10:9], 1'b1}] = 1'b1;
        address_load[read_point[10:9]] = 1'b1;
        address_next[read_point[10:9]] = read_point[8:0];
      end else begin
        select_next[0] = 1'b1;
        select_next[1] = 1'b1;
        address_load[0] = 1'b1;
        address_next[0] = 9'(waiting_offset);
      end
    end
    if (lattice_write) begin
      select_next[{current_point[10:9], span_parity}] = 1'b1;
      write_next[{current_point[10:9], span_parity}] = 1'b1;
      address_load[current_point[10:9]] = 1'b1;
      address_next[current_point[10:9]] = current_point[8:0];
      data_load[current_point[10:9]] = 1'b1;
      data_next[current_point[10:9]] = lattice_data;
    end
    if (grid_write) begin
      select_next[{writeback_point[10:9], parity}] = 1'b1;
      write_next[{writeback_point[10:9], parity}] = 1'b1;
      address_load[writeback_point[10:9]] = 1'b1;
      address_next[writeback_point[10:9]] = writeback_point[8:0];
      data_load[writeback_point[10:9]] = 1'b1;
      data_next[writeback_point[10:9]] = grid_value;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      select <= '0;
      write <= '0;
    end else begin
      select <= select_next;
      write <= write_next;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : gen_bank_request
    always_ff @(posedge clock) begin
      if (address_load[b]) begin
        bank_address[b] <= address_next[b];
      end
      if (data_load[b]) begin
        bank_data[b] <= data_next[b];
      end
    end
  end

  // grid macros, index {bank, odd symbol}
  egret_grid_ram u_grid_bank0_even (
    .clock (clock), .test_enable (test_enable), .select (select[0]), .write (write[0]), .address (bank_address[0]),
    .write_data (bank_data[0]), .read_data (read_data[0])
  );

  egret_grid_ram u_grid_bank0_odd (
    .clock (clock), .test_enable (test_enable), .select (select[1]), .write (write[1]), .address (bank_address[0]),
    .write_data (bank_data[0]), .read_data (read_data[1])
  );

  egret_grid_ram u_grid_bank1_even (
    .clock (clock), .test_enable (test_enable), .select (select[2]), .write (write[2]), .address (bank_address[1]),
    .write_data (bank_data[1]), .read_data (read_data[2])
  );

  egret_grid_ram u_grid_bank1_odd (
    .clock (clock), .test_enable (test_enable), .select (select[3]), .write (write[3]), .address (bank_address[1]),
    .write_data (bank_data[1]), .read_data (read_data[3])
  );

  egret_grid_ram u_grid_bank2_even (
    .clock (clock), .test_enable (test_enable), .select (select[4]), .write (write[4]), .address (bank_address[2]),
    .write_data (bank_data[2]), .read_data (read_data[4])
  );

  egret_grid_ram u_grid_bank2_odd (
    .clock (clock), .test_enable (test_enable), .select (select[5]), .write (write[5]), .address (bank_address[2]),
    .write_data (bank_data[2]), .read_data (read_data[5])
  );

  egret_grid_ram u_grid_bank3_even (
    .clock (clock), .test_enable (test_enable), .select (select[6]), .write (write[6]), .address (bank_address[3]),
    .write_data (bank_data[3]), .read_data (read_data[6])
  );

  egret_grid_ram u_grid_bank3_odd (
    .clock (clock), .test_enable (test_enable), .select (select[7]), .write (write[7]), .address (bank_address[3]),
    .write_data (bank_data[3]), .read_data (read_data[7])
  );

  assign raw_read_data = read_data[{2'd3, !parity}];

  // G(l - 1) and G(l - 2), or G(l) and G(l - 1) for a first point of the next symbol
  logic [1:0]  read_bank;
  logic        newer_odd;
  logic [31:0] newer_grid;
  logic [31:0] older_grid;

  assign read_bank = read_waiting ? 2'd0 : read_address[10:9];
  assign newer_odd = read_waiting ? parity : !parity;

  logic grid_data_clock;

  egret_clock_gate u_grid_data_gate (
    .clock       (clock),
    .enable      (cell_slot[ENTER + 13]),
    .test_enable (test_enable),
    .gated_clock (grid_data_clock)
  );

  always_ff @(posedge grid_data_clock) begin
    newer_grid <= read_data[{read_bank, newer_odd}];
    older_grid <= older_unused ? 32'd0 : read_data[{read_bank, !newer_odd}];
  end

  // one multiplier pair, its operands registered: write-back at 11, then
  // a1 G1, a2 G2 and the frame pair at 14 to 17
  logic signed [15:0] factor_next;
  logic signed [16:0] operand_i_next;
  logic signed [16:0] operand_q_next;
  logic signed [15:0] factor;
  logic signed [16:0] operand_i;
  logic signed [16:0] operand_q;
  logic signed [32:0] product_i;
  logic signed [32:0] product_q;

  always_comb begin
    factor_next = class_first;
    operand_i_next = 17'($signed(newer_grid[15:0]));
    operand_q_next = 17'($signed(newer_grid[31:16]));
    if (cell_slot[ENTER + 11]) begin
      factor_next = blend;
      operand_i_next = innovation_i;
      operand_q_next = innovation_q;
    end else if (cell_slot[ENTER + 15]) begin
      factor_next = class_second;
      operand_i_next = 17'($signed(older_grid[15:0]));
      operand_q_next = 17'($signed(older_grid[31:16]));
    end else if (cell_slot[ENTER + 16]) begin
      factor_next = frame_first;
    end else if (cell_slot[ENTER + 17]) begin
      factor_next = frame_second;
      operand_i_next = 17'($signed(older_grid[15:0]));
      operand_q_next = 17'($signed(older_grid[31:16]));
    end
  end

  always_ff @(posedge clock) begin
    factor <= factor_next;
    operand_i <= operand_i_next;
    operand_q <= operand_q_next;
  end

  logic product_clock;

  // read only in cycles 13 and 16 to 19
  egret_clock_gate u_product_gate (
    .clock       (clock),
    .enable      (cell_slot[ENTER + 12] || cell_slot[ENTER + 15] || cell_slot[ENTER + 16] || cell_slot[ENTER + 17]
                  || cell_slot[ENTER + 18]),
    .test_enable (test_enable),
    .gated_clock (product_clock)
  );

  egret_multiplier #(.A_WIDTH(16), .B_WIDTH(17)) u_product_i (
    .clock (product_clock), .a (factor), .b (operand_i), .product (product_i)
  );

  egret_multiplier #(.A_WIDTH(16), .B_WIDTH(17)) u_product_q (
    .clock (product_clock), .a (factor), .b (operand_q), .product (product_q)
  );

  // write-back value
  logic signed [17:0] step_i;
  logic signed [17:0] step_q;

  always_ff @(posedge grid_data_clock) begin
    step_i <= 18'((34'(product_i) + 34'sd8192) >>> 14);
    step_q <= 18'((34'(product_q) + 34'sd8192) >>> 14);
  end

  assign grid_value = blend_one ? observation
                    : {saturate16(34'($signed(writeback_prediction[31:16])) + 34'(step_q)),
                       saturate16(34'($signed(writeback_prediction[15:0])) + 34'(step_i))};

  // sums of the two products
  logic signed [33:0] class_sum_i;
  logic signed [33:0] class_sum_q;
  logic signed [33:0] frame_sum_i;
  logic signed [33:0] frame_sum_q;

  always_ff @(posedge clock) begin
    if (cell_slot[ENTER + 16]) begin
      class_sum_i <= 34'(product_i);
      class_sum_q <= 34'(product_q);
    end
    if (cell_slot[ENTER + 17]) begin
      class_sum_i <= class_sum_i + 34'(product_i) + 34'sd8192;
      class_sum_q <= class_sum_q + 34'(product_q) + 34'sd8192;
    end
    if (cell_slot[ENTER + 18]) begin
      frame_sum_i <= 34'(product_i);
      frame_sum_q <= 34'(product_q);
    end
    if (cell_slot[ENTER + 19]) begin
      frame_sum_i <= frame_sum_i + 34'(product_i) + 34'sd8192;
      frame_sum_q <= frame_sum_q + 34'(product_q) + 34'sd8192;
    end
  end

  logic       tag_waiting;
  logic [3:0] tag_index;
  logic       prediction_clock;
  logic       waiting_clock;

  egret_clock_gate u_prediction_gate (
    .clock       (clock),
    .enable      (cell_slot[ENTER + 18]),
    .test_enable (test_enable),
    .gated_clock (prediction_clock)
  );

  egret_clock_gate u_waiting_gate (
    .clock       (clock),
    .enable      (cell_slot[ENTER + 20]),
    .test_enable (test_enable),
    .gated_clock (waiting_clock)
  );

  always_ff @(posedge prediction_clock) begin
    prediction <= {saturate16(class_sum_q >>> 14), saturate16(class_sum_i >>> 14)};
    tag_index <= read_address[3:0];
  end

  always_ff @(posedge waiting_clock) begin
    waiting_class <= prediction;
    waiting_frame <= {saturate16(frame_sum_q >>> 14), saturate16(frame_sum_i >>> 14)};
    waiting_held <= newer_grid;
    waiting_index <= tag_index;
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      prediction_valid <= 1'b0;
      waiting_valid <= 1'b0;
      tag_waiting <= 1'b0;
    end else begin
      prediction_valid <= cell_slot[ENTER + 18] && read_regular;
      if (cell_slot[ENTER + 18]) begin
        tag_waiting <= read_waiting;
      end
      waiting_valid <= cell_slot[ENTER + 20] && tag_waiting;
    end
  end

endmodule
