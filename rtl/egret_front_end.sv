module egret_front_end (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        test_enable,

  input  logic        fifo_valid,
  output logic        fifo_read,
  input  logic [41:0] fifo_data,
  input  logic        input_reset,

  input  logic [4:0]  output_free,
  input  logic        result_valid,

  output logic        access_valid,
  output logic [11:0] access_index,
  output logic [15:0] access_data,
  input  logic [15:0] access_read_value,
  output logic        load_active,
  input  logic [7:0]  written_mode,
  input  logic [12:0] written_frame,
  input  logic [3:0]  written_acquisition,
  input  logic [7:0]  written_csi_floor,
  input  logic [11:0] written_min_terms,
  input  logic [7:0]  written_default_class,
  input  logic [7:0]  active_mode,
  input  logic [7:0]  active_csi_floor,
  input  logic [11:0] active_min_terms,
  input  logic [7:0]  active_default_class,
  output logic        coefficient_load,
  output logic [3:0]  coefficient_load_index,
  output logic        restart_load,
  input  logic        restart_busy,

  output logic        entry_valid,
  output egret_pkg::entry_t entry
);

  import egret_pkg::*;

  // pilot spacing of PP1 to PP8
  function automatic logic [4:0] pattern_dx(input logic [2:0] pattern);
    case (pattern)
      3'd0: return 5'd3;
      3'd1, 3'd2, 3'd7: return 5'd6;
      3'd3, 3'd4: return 5'd12;
      default: return 5'd24;
    endcase
  endfunction

  function automatic logic [4:0] pattern_dy(input logic [2:0] pattern);
    case (pattern)
      3'd1, 3'd3, 3'd5: return 5'd2;
      3'd7: return 5'd16;
      default: return 5'd4;
    endcase
  endfunction

  // slot issue
  logic [2:0] slot_count;
  logic [4:0] in_flight;
  logic       room;
  logic       slot_open;
  logic       loss_pending;
  logic       dropping;
  logic       take_loss;
  logic       take_word;
  logic       holding;

  // Room for every entry in flight, this one and one symbol report, with one
  // word more because the check is registered a cycle ahead of its use.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      room <= 1'b0;
    end else begin
      room <= {1'b0, in_flight} + 6'd3 <= {1'b0, output_free};
    end
  end

  assign slot_open = slot_count == 3'd0 && !holding;
  assign take_loss = slot_open && loss_pending && !dropping && room;
  assign take_word = slot_open && !loss_pending && !input_reset && fifo_valid && room;
  assign fifo_read = take_word;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      slot_count <= 3'd0;
    end else if (take_loss || take_word) begin
      slot_count <= 3'd7;
    end else if (slot_count != 3'd0 && !holding) begin
      slot_count <= slot_count - 3'd1;
    end
  end

  // an input reset ends the symbol once, unless cells are being dropped
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      loss_pending <= 1'b0;
    end else if (input_reset) begin
      loss_pending <= 1'b1;
    end else if (take_loss || (slot_open && dropping)) begin
      loss_pending <= 1'b0;
    end
  end

  // The word is captured, its order compares are registered a cycle later, and
  // everything else acts in the third cycle of the slot.
  logic        capture_valid;
  logic        capture_loss;
  logic        word_valid;
  logic        word_loss;
  logic [5:0]  word_flags;
  logic [11:0] word_index;
  logic [23:0] word_data;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      capture_valid <= 1'b0;
      capture_loss <= 1'b0;
      word_valid <= 1'b0;
      word_loss <= 1'b0;
    end else begin
      capture_valid <= take_word;
      capture_loss <= take_loss;
      word_valid <= capture_valid;
      word_loss <= capture_loss;
    end
  end

  // The gate opens while the slot is free, and take_word picks the cycle,
  // because the FIFO's flag is too deep to feed the gate.
  logic word_clock;

  egret_clock_gate u_word_gate (
    .clock       (clock),
    .enable      (slot_count == 3'd0),
    .test_enable (test_enable),
    .gated_clock (word_clock)
  );

  always_ff @(posedge word_clock) begin
    if (take_word) begin
      word_flags <= fifo_data[41:36];
      word_index <= fifo_data[35:24];
      word_data <= fifo_data[23:0];
    end
  end

  logic symbol_start;
  logic symbol_end;
  logic frame_start;
  logic continual_flag;
  logic configuration;
  logic pn_chip;

  assign symbol_start = word_flags[0];
  assign symbol_end = word_flags[1];
  assign frame_start = word_flags[2];
  assign continual_flag = word_flags[3];
  assign configuration = word_flags[4];
  assign pn_chip = word_flags[5];

  // configuration of this cell's symbol
  logic [7:0]  mode;
  logic [7:0]  csi_floor;
  logic [11:0] min_terms;
  logic [7:0]  default_class;

  always_comb begin
    if (symbol_start) begin
      mode = written_mode;
      csi_floor = written_csi_floor;
      min_terms = written_min_terms;
      default_class = written_default_class;
    end else begin
      mode = active_mode;
      csi_floor = active_csi_floor;
      min_terms = active_min_terms;
      default_class = active_default_class;
    end
  end

  logic [11:0] kmax;
  logic [4:0]  pilot_dx;
  logic [4:0]  pilot_dy;
  logic [6:0]  pilot_period;
  logic [1:0]  pattern_boost;

  always_comb begin
    case ({mode[0], mode[1]})
      2'b00: kmax = 12'd1704;
      2'b01: kmax = 12'd1728;
      2'b10: kmax = 12'd3408;
      default: kmax = 12'd3456;
    endcase
  end

  assign pilot_dx = pattern_dx(mode[4:2]);
  assign pilot_dy = pattern_dy(mode[4:2]);

  always_comb begin
    case (mode[4:2])
      3'd0, 3'd1: pattern_boost = BOOST_4_3;
      3'd2, 3'd3: pattern_boost = BOOST_7_4;
      default: pattern_boost = BOOST_7_3;
    endcase
  end

  assign pilot_period = 7'(pilot_dx * pilot_dy);

  // order check
  logic        in_symbol;
  logic [11:0] expected_index;
  logic        expected_last;
  logic        restart_cell;
  logic        out_of_order;
  logic        cell_word;
  logic        accepted;
  logic        mode_change;
  logic        restart;

  // the next cell in order, and whether it must end the symbol
  logic index_zero;
  logic index_expected;
  logic end_expected;

  always_ff @(posedge clock) begin
    if (capture_valid) begin
      index_zero <= word_index == 12'd0;
      index_expected <= word_index == expected_index;
      end_expected <= symbol_end == expected_last;
    end
  end

  assign cell_word = word_valid && !configuration;
  assign restart_cell = dropping && frame_start && symbol_start && index_zero;
  assign mode_change = written_mode[4:0] != active_mode[4:0];

  always_comb begin
    if (symbol_start) begin
      out_of_order = !index_zero || in_symbol || symbol_end;
    end else begin
      out_of_order = !in_symbol || !index_expected || !end_expected;
    end
  end

  assign accepted = cell_word && (dropping ? restart_cell && !symbol_end : !out_of_order);
  assign restart = restart_cell || mode_change;

  // clocks of the cell word and of the symbol's first word
  logic cell_clock;
  logic symbol_clock;

  egret_clock_gate u_cell_gate (
    .clock       (clock),
    .enable      (cell_word),
    .test_enable (test_enable),
    .gated_clock (cell_clock)
  );

  egret_clock_gate u_symbol_gate (
    .clock       (clock),
    .enable      (cell_word && symbol_start),
    .test_enable (test_enable),
    .gated_clock (symbol_clock)
  );

  // symbol state
  logic [11:0] frame_symbol;
  logic [7:0]  complete_symbols;
  logic [1:0]  symbol_type;
  logic [7:0]  symbol_count;
  logic [7:0]  count_after;
  logic        symbol_pn;
  logic        symbol_decisions;
  logic [6:0]  symbol_pilot_offset;
  logic [11:0] cell_frame_symbol;
  logic [7:0]  cell_count;
  logic [1:0]  cell_type;
  logic        cell_pn;
  logic        cell_decisions;
  logic        cell_acquisition;
  logic        symbol_acquisition;
  logic [3:0]  symbol_phase;

  assign symbol_phase = frame_symbol[3:0] & 4'(pattern_dy(active_mode[4:2]) - 5'd1);

  // The position, type and decision threshold of a symbol that starts without
  // frame start are registered ahead from the written copy, to keep the
  // incrementer and compares off the symbol start path. Both inputs change at
  // least a slot before the next symbol start.
  logic [11:0] following_symbol;
  logic [11:0] following_increment;
  logic [1:0]  following_type;
  logic        following_acquired;
  logic [3:0]  written_p2_symbols;
  logic [5:0]  written_decision_start;

  assign following_increment = frame_symbol + 12'd1;
  assign written_p2_symbols = written_mode[0] ? 4'd4 : 4'd8;
  assign written_decision_start = {1'b0, pattern_dy(written_mode[4:2])} + {2'b00, written_acquisition};

  always_ff @(posedge clock) begin
    if (following_increment == written_frame[11:0]) begin
      following_symbol <= 12'd0;
    end else begin
      following_symbol <= following_increment;
    end
    if (following_symbol < {8'd0, written_p2_symbols}) begin
      following_type <= SYMBOL_P2;
    end else if (written_frame[12] && {1'b0, following_symbol} == {1'b0, written_frame[11:0]} - 13'd1) begin
      following_type <= SYMBOL_CLOSING;
    end else begin
      following_type <= SYMBOL_DATA;
    end
    following_acquired <= {2'b00, complete_symbols} >= {4'd0, written_decision_start};
  end

  // a frame start gives symbol 0, a P2 symbol, and a restart gives n = 0
  always_comb begin
    if (!symbol_start) begin
      cell_frame_symbol = frame_symbol;
      cell_count = symbol_count;
      cell_pn = symbol_pn;
      cell_type = symbol_type;
      cell_acquisition = symbol_acquisition;
      cell_decisions = symbol_decisions;
    end else if (frame_start) begin
      cell_frame_symbol = 12'd0;
      cell_count = restart ? 8'd0 : complete_symbols;
      cell_pn = pn_chip;
      cell_type = SYMBOL_P2;
      cell_acquisition = restart || !following_acquired;
      cell_decisions = 1'b0;
    end else begin
      cell_frame_symbol = following_symbol;
      cell_count = restart ? 8'd0 : complete_symbols;
      cell_pn = pn_chip;
      cell_type = following_type;
      cell_acquisition = restart || !following_acquired;
      cell_decisions = !restart && following_type != SYMBOL_P2 && following_acquired && !written_mode[6];
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      dropping <= 1'b1;
      in_symbol <= 1'b0;
      complete_symbols <= 8'd0;
    end else if (word_loss) begin
      dropping <= 1'b1;
      in_symbol <= 1'b0;
    end else if (cell_word && !accepted) begin
      dropping <= 1'b1;
      in_symbol <= 1'b0;
    end else if (accepted) begin
      dropping <= 1'b0;
      in_symbol <= !symbol_end;
      if (symbol_end) begin
        complete_symbols <= count_after;
      end else if (symbol_start && restart) begin
        complete_symbols <= 8'd0;
      end
    end
  end

  always_ff @(posedge cell_clock) begin
    if (accepted) begin
      expected_index <= word_index + 12'd1;
      expected_last <= word_index + 12'd1 == kmax;
    end
  end

  always_ff @(posedge symbol_clock) begin
    if (accepted) begin
      frame_symbol <= cell_frame_symbol;
      symbol_count <= cell_count;
      symbol_pn <= cell_pn;
      symbol_type <= cell_type;
      symbol_decisions <= cell_decisions;
      symbol_acquisition <= cell_acquisition;
    end
  end

  // symbols complete after this one, saturating
  always_ff @(posedge clock) begin
    count_after <= symbol_count + {7'd0, symbol_count != 8'hff};
  end

  // The scattered pilot offset Dx·(l mod Dy) is registered from the stored
  // frame symbol and the active pattern, a cycle after the symbol start, to
  // keep the multiplier off the symbol start path. Its first use is at cell 1.
  always_ff @(posedge clock) begin
    symbol_pilot_offset <= 7'(pattern_dx(active_mode[4:2]) * symbol_phase);
  end

  // carrier position counters and the reference sequence
  logic [1:0]  count_three;
  logic [4:0]  count_dx;
  logic [6:0]  count_period;
  logic [10:0] sequence_state;
  logic [1:0]  cell_three;
  logic [4:0]  cell_dx;
  logic [6:0]  cell_period;
  logic [10:0] cell_sequence;
  logic        reference_pilot;

  assign cell_three = symbol_start ? 2'd0 : count_three;
  assign cell_dx = symbol_start ? 5'd0 : count_dx;
  assign cell_period = symbol_start ? 7'd0 : count_period;
  assign cell_sequence = symbol_start ? 11'h7ff : sequence_state;

  always_ff @(posedge cell_clock) begin
    if (accepted) begin
      count_three <= cell_three == 2'd2 ? 2'd0 : cell_three + 2'd1;
      count_dx <= cell_dx == pilot_dx - 5'd1 ? 5'd0 : cell_dx + 5'd1;
      count_period <= cell_period == pilot_period - 7'd1 ? 7'd0 : cell_period + 7'd1;
      sequence_state <= {cell_sequence[2] ^ cell_sequence[0], cell_sequence[10:1]};
    end
  end

  // Lattice points hold a carrier k with k mod Dx = 0. A held point must have
  // no pilot on its odd carrier either, which only PP1 can place there.
  logic [6:0] next_period;
  logic       next_pilot;
  logic       lattice_point;
  logic       pilots_only;
  logic [1:0] lattice_step;

  // the even carrier's pilot, for the odd carrier that closes its point
  logic previous_pilot;

  always_ff @(posedge cell_clock) begin
    if (accepted) begin
      previous_pilot <= reference_pilot;
    end
  end

  assign next_period = cell_period == pilot_period - 7'd1 ? 7'd0 : cell_period + 7'd1;
  assign next_pilot = cell_type == SYMBOL_DATA && next_period == symbol_pilot_offset;
  assign pilots_only = cell_type != SYMBOL_P2 && !cell_decisions;

  always_comb begin
    if (pilot_dx == 5'd3) begin
      lattice_point = word_index[0] ? cell_dx != 5'd2 : cell_dx != 5'd1;
    end else begin
      lattice_point = cell_dx == {4'd0, word_index[0]};
    end
    case (pilot_dx)
      5'd3: lattice_step = 2'd0;
      5'd6: lattice_step = 2'd1;
      5'd12: lattice_step = 2'd2;
      default: lattice_step = 2'd3;
    endcase
  end

  // cell 0 is a reference pilot in every symbol type
  always_comb begin
    if (symbol_start) begin
      reference_pilot = 1'b1;
    end else begin
      case (cell_type)
        SYMBOL_P2: reference_pilot = cell_three == 2'd0;
        SYMBOL_CLOSING: reference_pilot = cell_dx == 5'd0;
        default: reference_pilot = cell_period == symbol_pilot_offset || word_index == kmax;
      endcase
    end
  end

  // requests to the configuration unit
  assign access_valid = word_valid && configuration;
  assign access_index = word_index;
  assign access_data = word_data[15:0];
  assign load_active = accepted && symbol_start;
  assign restart_load = accepted && symbol_start && restart;
  assign coefficient_load = accepted && word_index[11:4] == 8'd1;
  assign coefficient_load_index = word_index[3:0];

  // entry of this word
  entry_t word_entry;

  always_comb begin
    word_entry = '0;
    if (word_loss) begin
      word_entry.kind = ENTRY_LOSS;
      word_entry.data = 24'd1;
    end else if (configuration) begin
      word_entry.kind = ENTRY_CONFIG;
      word_entry.data = word_data;
      word_entry.index = word_index;
      word_entry.flags = word_flags;
    end else if (!accepted) begin
      word_entry.kind = ENTRY_LOSS;
      word_entry.data = 24'd2;
      word_entry.index = word_index;
    end else begin
      word_entry.kind = ENTRY_CELL;
      word_entry.data = word_data;
      word_entry.index = word_index;
      word_entry.flags = word_flags;
      word_entry.reference_pilot = reference_pilot;
      word_entry.pilot_negative = cell_sequence[0] ^ cell_pn;
      word_entry.boost = cell_type == SYMBOL_P2 ? BOOST_P2 : pattern_boost;
      word_entry.continual_pilot = !reference_pilot && continual_flag;
      word_entry.restart = symbol_start && restart;
      word_entry.symbol_type = cell_type;
      word_entry.frame_symbol_0 = cell_frame_symbol == 12'd0;
      word_entry.frame_symbol_1 = cell_frame_symbol == 12'd1;
      word_entry.acquisition_count = cell_count;
      word_entry.decisions_on = cell_decisions;
      word_entry.acquisition = cell_acquisition;
      word_entry.pilots_only = pilots_only;
      word_entry.lattice_point = lattice_point;
      word_entry.point_held = pilots_only && cell_count != 8'd0 && lattice_point && !word_index[0]
                              && !reference_pilot && !next_pilot;
      word_entry.lattice_pilot = pilots_only && lattice_point && (reference_pilot || word_index[0] && previous_pilot);
      word_entry.lattice_step = lattice_step;
      word_entry.kmax = kmax;
      word_entry.constellation = mode[6:5];
      word_entry.rotated = mode[7];
      word_entry.csi_floor = csi_floor;
      word_entry.min_terms = min_terms;
      word_entry.default_doppler_class = default_class[3:0];
      word_entry.default_delay_class = default_class[7:4];
    end
  end

  // cells dropped while waiting for a frame start make no entry
  logic make_entry;

  assign make_entry = word_loss || (word_valid && (configuration || accepted || !dropping));

  // two stages to the issue, the second waiting out a restart load
  logic   stage_valid [2];
  logic   stage_read [2];
  entry_t first_stage_entry;
  entry_t second_stage_entry;
  logic   issue;

  assign holding = stage_valid[1] && restart_busy;
  assign issue = stage_valid[1] && !restart_busy;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stage_valid[0] <= 1'b0;
      stage_valid[1] <= 1'b0;
      stage_read[0] <= 1'b0;
      stage_read[1] <= 1'b0;
      entry_valid <= 1'b0;
    end else begin
      stage_valid[0] <= make_entry;
      stage_read[0] <= access_valid && access_index[11];
      if (!holding) begin
        stage_valid[1] <= stage_valid[0];
        stage_read[1] <= stage_read[0];
      end
      entry_valid <= issue;
    end
  end

  logic first_stage_clock;
  logic second_stage_clock;
  logic issue_clock;

  egret_clock_gate u_first_stage_gate (
    .clock       (clock),
    .enable      (word_valid || word_loss),
    .test_enable (test_enable),
    .gated_clock (first_stage_clock)
  );

  egret_clock_gate u_second_stage_gate (
    .clock       (clock),
    .enable      (!holding),
    .test_enable (test_enable),
    .gated_clock (second_stage_clock)
  );

  egret_clock_gate u_issue_gate (
    .clock       (clock),
    .enable      (issue),
    .test_enable (test_enable),
    .gated_clock (issue_clock)
  );

  always_ff @(posedge first_stage_clock) begin
    if (make_entry) begin
      first_stage_entry <= word_entry;
    end
  end

  always_ff @(posedge second_stage_clock) begin
    second_stage_entry <= first_stage_entry;
  end

  // a read answer joins its entry in the cycle of the issue
  always_ff @(posedge issue_clock) begin
    entry <= second_stage_entry;
    if (stage_read[1]) begin
      entry.data <= {8'h00, access_read_value};
    end
  end

  // entries issued and not yet returned
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      in_flight <= 5'd0;
    end else if (entry_valid && !result_valid) begin
      in_flight <= in_flight + 5'd1;
    end else if (result_valid && !entry_valid) begin
      in_flight <= in_flight - 5'd1;
    end
  end

endmodule
