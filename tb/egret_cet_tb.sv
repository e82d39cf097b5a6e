`timescale 1ns/1ps

module egret_cet_tb;

  // ports
  logic        core_clk = 1'b0;
  logic        in_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        in_rst_n = 1'b1;
  logic [23:0] ci_data = '0;
  logic [11:0] ci_index = '0;
  logic [5:0]  ci_flags = '0;
  logic        ci_valid = 1'b0;
  wire         ci_ready;
  wire  [23:0] co_data;
  wire  [7:0]  co_csi;
  wire  [11:0] co_index;
  wire  [5:0]  co_flags;
  wire         co_valid;
  logic        co_ready = 1'b0;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  egret_cet dut (
    .core_clk   (core_clk),
    .in_clk     (in_clk),
    .core_rst_n (core_rst_n),
    .in_rst_n   (in_rst_n),
    .ci_data    (ci_data),
    .ci_index   (ci_index),
    .ci_flags   (ci_flags),
    .ci_valid   (ci_valid),
    .ci_ready   (ci_ready),
    .co_data    (co_data),
    .co_csi     (co_csi),
    .co_index   (co_index),
    .co_flags   (co_flags),
    .co_valid   (co_valid),
    .co_ready   (co_ready),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // run settings
`ifndef EGRET_CORE_PERIOD_NS
`define EGRET_CORE_PERIOD_NS 12.5
`endif

  // Every delay is a constant, so Verilator schedules without zero-delay
  // support, which would cost about a fifth of the run time. The core period is
  // therefore fixed at build time, and +period_ns must name the same value.
  localparam real CorePeriodNs = `EGRET_CORE_PERIOD_NS;
  localparam real InPeriodNs = 13.672;
  localparam real ResetNs = 8.0 * ((CorePeriodNs > InPeriodNs) ? CorePeriodNs : InPeriodNs);
  localparam real InStartNs = 3.117;
  localparam real CoreStartNs = 5.0;
  localparam real CoreHighNs = real'($rtoi(CorePeriodNs * 500.0 + 0.5)) / 1000.0;
  localparam real DriveNs = 1.0;
  localparam real ResetLeadNs = 0.3;
  localparam int MaxReported = 5;

  string test_name = "";
  string then_name = "";
  string run_label = "";
  string case_dir = "tests/cases";
  string sink_mode = "ready";
  real   core_period_ns = CorePeriodNs;
  int    seed = 1;
  int    phase_offset = 0;
  int    gap_percent = 0;
  int    timeout_us = 0;
  int    stall_lead = 48;
  int    stall_limit = 24;
  int    ready_within = 64;
  bit    fill_at_cut = 1'b0;
  bit    stagger = 1'b0;
  bit    random_start = 1'b0;

  // case contents
  localparam int EventNone = 0;
  localparam int EventIn = 1;
  localparam int EventCore = 2;
  localparam int EventBoth = 3;

  int          seg_event[$];
  int          seg_cut[$];
  int          seg_in_first[$];
  int          seg_in_count[$];
  int          seg_out_first[$];
  int          seg_out_count[$];
  logic [5:0]  in_flags[$];
  logic [11:0] in_index[$];
  logic [23:0] in_data[$];
  bit          in_dropping[$];
  logic [5:0]  out_flags[$];
  logic [11:0] out_index[$];
  logic [7:0]  out_csi[$];
  logic [23:0] out_data[$];
  int          out_word[$];
  int          seg_reset_outputs[$];
  bit          seg_joined[$];
  int          segments = 0;
  bit          reset_outputs_listed = 1'b0;

  // symbols as the specification counts them, from the input words alone
  localparam int KindData = 0;
  localparam int KindP2 = 1;
  localparam int KindClosing = 2;

  int          in_symbol[$];
  int          symbol_n[$];
  int          symbol_kind[$];
  int          symbol_first_n[$];
  bit          symbol_decides[$];
  bit          symbol_first[$];
  int          symbol_data_seen[$];
  int          symbol_decided[$];
  int          reports_checked = 0;
  int          decided_seen = 0;

  // checker state per segment
  localparam int StateWaiting = 0;
  localparam int StateLive = 1;
  localparam int StateTail = 2;
  localparam int StateClosed = 3;

  int seg_state[];
  int seg_pos[];
  int seg_limit[];
  bit seg_complete[];
  int head = 0;

  // progress
  int  failures = 0;
  bit  checks_on = 1'b0;
  bit  finished = 1'b0;
  int  words_sent = 0;
  int  outputs_seen = 0;
  int  resets_done = 0;
  int  cuts_filled = 0;
  int  cuts_fill_tried = 0;
  int  send_segment = 0;
  int  accepted_in_segment = 0;
  int  last_output_segment = -1;
  int  last_output_word = -1;
  longint core_cycle = 0;
  longint last_output_cycle = 0;

  // sink control
  bit  co_hold = 1'b0;
  bit  co_pulse = 1'b0;
  bit  inputs_random = 1'b0;

  // workload drains
  int  stall_words[$];
  bit  stall_active = 1'b0;
  bit  release_request = 1'b0;
  bit  measuring = 1'b0;
  longint release_cycle = 0;
  int  release_word = 0;
  int  free_outputs = 0;
  int  free_in_flight = 0;
  int  drains = 0;
  real worst_ratio = 0.0;

  // random numbers
  logic [31:0] source_random = 32'h1;
  logic [31:0] sink_random = 32'h2;

  function automatic logic [31:0] step_random(logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic string input_text(int s, int w);
    int g;
    if (w < 0)
      return "the reset before the segment";
    g = seg_in_first[s] + w;
    return $sformatf("input word %0d, I %02h %03h %06h", w, in_flags[g], in_index[g], in_data[g]);
  endfunction

  function automatic string hex_output(logic [5:0] flags, logic [11:0] index, logic [7:0] csi, logic [23:0] data);
    return $sformatf("flags %02h index %03h csi %02h data %06h", flags, index, csi, data);
  endfunction

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("bench %s: %0d input words sent, %0d output words seen, %0d resets, %0d failures",
             run_label, words_sent, outputs_seen, resets_done, failures);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  task automatic fail(string message);
    failures++;
    if (failures <= MaxReported)
      $error("%s", message);
    if (failures >= MaxReported)
      finish_run();
  endtask

  // Fields of an I or O line, hexadecimal but for a decimal last one. This
  // does the work of $sscanf in a third of the time.
  int field[5];

  function automatic int read_fields(string line, int wanted, bit decimal_last);
    int position;
    int count;
    position = 1;
    count = 0;
    while (count < wanted) begin
      int value;
      int digits;
      bit negative;
      bit decimal;
      byte c;
      while (position < line.len() && line.getc(position) == " ")
        position++;
      decimal = decimal_last && count == wanted - 1;
      negative = 1'b0;
      if (decimal && position < line.len() && line.getc(position) == "-") begin
        negative = 1'b1;
        position++;
      end
      value = 0;
      digits = 0;
      while (position < line.len()) begin
        c = line.getc(position);
        if (c >= "0" && c <= "9")
          value = (decimal ? value * 10 : value * 16) + (c - "0");
        else if (!decimal && c >= "a" && c <= "f")
          value = value * 16 + (c - "a" + 10);
        else if (!decimal && c >= "A" && c <= "F")
          value = value * 16 + (c - "A" + 10);
        else
          break;
        digits++;
        position++;
      end
      if (digits == 0 || digits > 8)
        return count;
      field[count] = negative ? -value : value;
      count++;
    end
    return count;
  endfunction

  // case file
  task automatic load_case(string path);
    int fd;
    int line_number;
    int count;
    int field_flags, field_index, field_csi, field_data, field_word, cut;
    int first_segment;
    string line;
    string event_text;
    byte kind;

    first_segment = segments;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open case file %s", path));
      finish_run();
      return;
    end
    line_number = 0;
    while ($fgets(line, fd) != 0) begin
      line_number++;
      kind = (line.len() > 0) ? line.getc(0) : 8'h0a;
      if (kind == "#" || kind == 8'h0a || kind == 8'h0d || kind == " ")
        continue;
      if (kind == "S") begin
        count = $sscanf(line, "S %s %d", event_text, cut);
        if (count != 2) begin
          fail($sformatf("%s:%0d: unreadable segment line", path, line_number));
          continue;
        end
        if (segments > 0) begin
          seg_out_count[segments - 1] = out_word.size() - seg_out_first[segments - 1];
          seg_in_count[segments - 1] = in_flags.size() - seg_in_first[segments - 1];
        end
        if (event_text == "none")
          seg_event.push_back(EventNone);
        else if (event_text == "in")
          seg_event.push_back(EventIn);
        else if (event_text == "core")
          seg_event.push_back(EventCore);
        else if (event_text == "both")
          seg_event.push_back(EventBoth);
        else begin
          fail($sformatf("%s:%0d: unknown reset event %s", path, line_number, event_text));
          seg_event.push_back(EventNone);
        end
        if (segments == first_segment && (event_text != "none" || cut != -1))
          fail($sformatf("%s:%0d: a case must begin with S none -1", path, line_number));

        // a case that follows another starts after a reset of both domains,
        // once every output of the one before has arrived
        if (segments > 0 && segments == first_segment) begin
          seg_event[segments] = EventBoth;
          cut = seg_in_count[segments - 1];
        end
        seg_joined.push_back(segments > 0 && segments == first_segment);
        if (segments > 0 && (cut < 0 || cut > seg_in_count[segments - 1]))
          fail($sformatf("%s:%0d: cut %0d outside the previous segment's %0d words", path, line_number,
                         cut, seg_in_count[segments - 1]));
        seg_cut.push_back(cut);
        seg_in_first.push_back(in_flags.size());
        seg_in_count.push_back(0);
        seg_out_first.push_back(out_word.size());
        seg_out_count.push_back(0);
        seg_reset_outputs.push_back(0);
        segments++;
      end else if (kind == "I") begin
        count = read_fields(line, 3, 1'b0);
        field_flags = field[0];
        field_index = field[1];
        field_data = field[2];
        if (count != 3 || segments == 0 || field_flags > 'h3f || field_index > 'hfff || field_data > 'hffffff) begin
          fail($sformatf("%s:%0d: unreadable input line", path, line_number));
          continue;
        end
        in_flags.push_back(field_flags[5:0]);
        in_index.push_back(field_index[11:0]);
        in_data.push_back(field_data[23:0]);
        in_dropping.push_back(1'b0);
      end else if (kind == "O") begin
        count = read_fields(line, 5, 1'b1);
        field_flags = field[0];
        field_index = field[1];
        field_csi = field[2];
        field_data = field[3];
        field_word = field[4];
        if (count != 5 || segments == 0 || field_flags > 'h3f || field_index > 'hfff || field_csi > 'hff ||
            field_data > 'hffffff || field_word < -1) begin
          fail($sformatf("%s:%0d: unreadable output line", path, line_number));
          continue;
        end
        if (out_word.size() > seg_out_first[segments - 1] && field_word < out_word[out_word.size() - 1])
          fail($sformatf("%s:%0d: output words out of input order", path, line_number));

        // outputs of the reset itself head the segment that follows it
        if (field_word == -1) begin
          if (segments == 1 || seg_joined[segments - 1] || in_flags.size() > seg_in_first[segments - 1])
            fail($sformatf("%s:%0d: an output of a reset after the segment's first input", path, line_number));
          seg_reset_outputs[segments - 1]++;
          reset_outputs_listed = 1'b1;
        end
        out_flags.push_back(field_flags[5:0]);
        out_index.push_back(field_index[11:0]);
        out_csi.push_back(field_csi[7:0]);
        out_data.push_back(field_data[23:0]);
        out_word.push_back(field_word);
      end else begin
        fail($sformatf("%s:%0d: unreadable line", path, line_number));
      end
    end
    $fclose(fd);

    if (segments == first_segment) begin
      fail($sformatf("%s holds no segment", path));
      finish_run();
      return;
    end
    seg_out_count[segments - 1] = out_word.size() - seg_out_first[segments - 1];
    seg_in_count[segments - 1] = in_flags.size() - seg_in_first[segments - 1];
    for (int s = 0; s < segments; s++)
      for (int k = seg_out_first[s]; k < seg_out_first[s] + seg_out_count[s]; k++)
        if (out_word[k] >= seg_in_count[s])
          fail($sformatf("%s: segment %0d has an output for input word %0d of %0d", path, s, out_word[k],
                         seg_in_count[s]));
  endtask

  // dropping state after each input word, as the expected outputs show it
  task automatic find_dropping();
    for (int s = 0; s < segments; s++) begin
      bit dropping;
      int k;
      dropping = 1'b1;
      k = seg_out_first[s] + seg_reset_outputs[s];
      for (int w = 0; w < seg_in_count[s]; w++) begin
        int g;
        bit output_seen;
        g = seg_in_first[s] + w;
        output_seen = 1'b0;
        while (k < seg_out_first[s] + seg_out_count[s] && out_word[k] == w) begin
          output_seen = 1'b1;
          if (out_flags[k][4] == 1'b0)
            dropping = 1'b0;
          else if (out_flags[k][1:0] == 2'd2)
            dropping = 1'b1;
          k++;
        end
        if (in_flags[g][4] == 1'b0 && !output_seen)
          dropping = 1'b1;
        in_dropping[g] = dropping;
      end
    end
  endtask

  function automatic int pilot_spacing_dy(logic [2:0] pattern);
    case (pattern)
      3'd0, 3'd2, 3'd4, 3'd6: return 4;
      3'd7: return 16;
      default: return 2;
    endcase
  endfunction

  function automatic int last_index(logic [7:0] mode);
    return mode[0] ? (mode[1] ? 3456 : 3408) : (mode[1] ? 1728 : 1704);
  endfunction

  // restarts, order check, acquisition count n and frame position over the
  // words that the source sends
  task automatic find_symbols();
    logic [7:0]  written_mode;
    logic [12:0] written_frame;
    logic [3:0]  written_acquisition;
    logic [7:0]  mode;
    logic [12:0] frame;
    logic [3:0]  acquisition;
    bit          dropping;
    bit          open;
    bit          decided_yet;
    int          previous_index;
    int          completed;
    int          position;
    int          symbol;
    symbol = -1;
    for (int s = 0; s < segments; s++) begin
      int sent;
      if (seg_event[s] != EventIn) begin
        written_mode = 8'h01;
        written_frame = 13'h0040;
        written_acquisition = 4'd2;
        mode = written_mode;
        frame = written_frame;
        acquisition = written_acquisition;
      end
      dropping = 1'b1;
      open = 1'b0;
      decided_yet = 1'b0;
      previous_index = 0;
      completed = 0;
      position = 0;
      sent = (s + 1 < segments) ? seg_cut[s + 1] : seg_in_count[s];
      for (int w = 0; w < seg_in_count[s]; w++) begin
        int g;
        logic [5:0]  flags;
        logic [11:0] index;
        bit          restart;
        bit          in_order;
        g = seg_in_first[s] + w;
        flags = in_flags[g];
        index = in_index[g];
        in_symbol.push_back(-1);
        if (w >= sent)
          continue;

        // configuration
        if (flags[4]) begin
          if (!index[11] && index[10:0] == 11'h000)
            written_mode = in_data[g][7:0];
          else if (!index[11] && index[10:0] == 11'h001)
            written_frame = in_data[g][12:0];
          else if (!index[11] && index[10:0] == 11'h002)
            written_acquisition = in_data[g][3:0];
          continue;
        end

        // order check and restarts
        restart = 1'b0;
        if (dropping) begin
          if (!(flags[2] && flags[0] && index == 12'd0 && !flags[1]))
            continue;
          dropping = 1'b0;
          restart = 1'b1;
        end else begin
          if (flags[0])
            in_order = index == 12'd0 && !open;
          else
            in_order = open && int'(index) == previous_index + 1;
          if (in_order && !flags[0] && (flags[1] != (int'(index) == last_index(mode))))
            in_order = 1'b0;
          if (!in_order) begin
            dropping = 1'b1;
            open = 1'b0;
            continue;
          end
        end
        if (flags[0]) begin
          if (!restart && written_mode[4:0] != mode[4:0])
            restart = 1'b1;
          mode = written_mode;
          frame = written_frame;
          acquisition = written_acquisition;
          if (flags[1] != (int'(index) == last_index(mode))) begin
            dropping = 1'b1;
            open = 1'b0;
            continue;
          end
          if (restart) begin
            completed = 0;
            decided_yet = 1'b0;
          end
          if (flags[2] || symbol < 0)
            position = 0;
          else if (position + 1 == int'(frame[11:0]))
            position = 0;
          else
            position = (position + 1) % 4096;
          if (restart && flags[2])
            position = 0;
          symbol++;
          symbol_n.push_back(completed);
          symbol_first_n.push_back(pilot_spacing_dy(mode[4:2]) + acquisition);
          if (position < (mode[0] ? 4 : 8))
            symbol_kind.push_back(KindP2);
          else if (frame[12] && position + 1 == int'(frame[11:0]))
            symbol_kind.push_back(KindClosing);
          else
            symbol_kind.push_back(KindData);
          symbol_decides.push_back(symbol_kind[symbol] != KindP2 && completed >= symbol_first_n[symbol] &&
                                   mode[6] == 1'b0);
          symbol_first.push_back(symbol_decides[symbol] && !decided_yet);
          if (symbol_decides[symbol])
            decided_yet = 1'b1;
          symbol_data_seen.push_back(0);
          symbol_decided.push_back(0);
          open = 1'b1;
        end
        in_symbol[g] = symbol;
        previous_index = index;
        if (flags[1]) begin
          open = 1'b0;
          if (completed < 255)
            completed++;
        end
      end
    end
  endtask

  // decided cells and symbol reports against the symbol counts above
  task automatic check_symbol(int s, int k, logic [5:0] flags, logic [23:0] data);
    int g;
    int symbol;
    if (out_word[k] < 0)
      return;
    g = seg_in_first[s] + out_word[k];
    symbol = in_symbol[g];
    if (symbol < 0) begin
      if (!flags[4])
        fail($sformatf("segment %0d: an output cell for %s, which the specification drops", s,
                       input_text(s, out_word[k])));
      return;
    end
    if (!flags[4]) begin
      if (!flags[3])
        symbol_data_seen[symbol]++;
      if (flags[5]) begin
        decided_seen++;
        symbol_decided[symbol]++;
        if (!symbol_decides[symbol] || flags[3])
          fail($sformatf("segment %0d: decided cell for %s, in a symbol of kind %0d with n %0d (decisions from %0d)",
                         s, input_text(s, out_word[k]), symbol_kind[symbol], symbol_n[symbol],
                         symbol_first_n[symbol]));
      end
    end else if (flags[1:0] == 2'd1) begin
      reports_checked++;
      if (data[16] !== (symbol_n[symbol] < symbol_first_n[symbol]) || data[18:17] !== symbol_kind[symbol][1:0])
        fail($sformatf("segment %0d: symbol report %06h after %s, expected acquisition %0d and kind %0d for n %0d",
                       s, data, input_text(s, out_word[k]), symbol_n[symbol] < symbol_first_n[symbol],
                       symbol_kind[symbol], symbol_n[symbol]));
    end
  endtask

  // Decisions start in the first symbol that allows them. A decision needs a
  // CSI at the floor and a near level, so a symbol is judged only once 32 of
  // its data cells have left.
  task automatic check_decision_start();
    foreach (symbol_first[i]) begin
      if (!symbol_first[i])
        continue;
      if (symbol_data_seen[i] >= 32 && symbol_decided[i] == 0)
        fail($sformatf("no decided cell among %0d data cells of the first symbol with decisions (n %0d)",
                       symbol_data_seen[i], symbol_n[i]));
      else if (symbol_data_seen[i] >= 32)
        $display("decisions start at n %0d: %0d decided of %0d data cells seen", symbol_n[i], symbol_decided[i],
                 symbol_data_seen[i]);
    end
    $display("%0d decided cells and %0d symbol reports checked against the symbol counts", decided_seen,
             reports_checked);
  endtask

  // workload stall points
  task automatic find_stalls();
    int candidates[$];
    int chosen[$];
    for (int s = 0; s < segments; s++) begin
      int first;
      int last;
      first = seg_in_first[s];
      last = first + ((s + 1 < segments) ? seg_cut[s + 1] : seg_in_count[s]);
      for (int g = first + 1; g < last; g++)
        if (in_flags[g][4] && !in_flags[g - 1][4])
          candidates.push_back(g);
      for (int g = first; g < last; g++)
        if (!in_flags[g][4] && in_flags[g][1])
          candidates.push_back(g);
      foreach (candidates[i]) begin
        int start;
        bit spaced;
        start = candidates[i] - stall_lead;
        if (start < first || start + 4 * stall_lead > last || chosen.size() >= stall_limit)
          continue;
        spaced = 1'b1;
        foreach (chosen[j])
          if (start - chosen[j] < 400 && chosen[j] - start < 400)
            spaced = 1'b0;
        if (spaced)
          chosen.push_back(start);
      end
      candidates.delete();
    end
    chosen.sort();
    stall_words = chosen;
  endtask

  // expected outputs
  function automatic bit is_input_loss(logic [5:0] flags, logic [11:0] index, logic [7:0] csi, logic [23:0] data);
    return flags === 6'h12 && index === 12'h000 && csi === 8'h00 && data === 24'h000001;
  endfunction

  // 0: no loss report, 1: either, 2: loss report required
  function automatic int loss_rule(int s);
    int first_out;
    int last_taken;
    int upper;
    bit running;
    bit dropping;
    first_out = seg_out_first[s];
    last_taken = (seg_pos[s] > 0) ? out_word[first_out + seg_pos[s] - 1] : -1;
    upper = (seg_pos[s] < seg_limit[s]) ? out_word[first_out + seg_pos[s]] : seg_cut[s + 1];
    if (upper <= last_taken)
      upper = last_taken + 1;
    running = 1'b0;
    dropping = 1'b0;
    for (int k = last_taken; k < upper; k++) begin
      if (k < 0 || in_dropping[seg_in_first[s] + k])
        dropping = 1'b1;
      else
        running = 1'b1;
    end
    return running ? (dropping ? 1 : 2) : 0;
  endfunction

  // a case either lists the loss report at the head of the next segment, or leaves it to the bench
  task automatic close_tail(int s, bit loss_seen);
    int rule;
    int first_out;
    int k;
    bit listed;
    first_out = seg_out_first[s];
    k = first_out + seg_pos[s];
    if (seg_pos[s] < seg_reset_outputs[s])
      fail($sformatf("segment %0d: output of the reset before it missing, expected %s", s,
                     hex_output(out_flags[k], out_index[k], out_csi[k], out_data[k])));
    if (seg_complete[s]) begin
      if (seg_pos[s] < seg_limit[s])
        fail($sformatf("segment %0d: output for %s missing, expected %s", s, input_text(s, out_word[k]),
                       hex_output(out_flags[k], out_index[k], out_csi[k], out_data[k])));
    end else begin
      rule = loss_rule(s);
      listed = seg_reset_outputs[s + 1] > 0 && is_input_loss(out_flags[seg_out_first[s + 1]],
               out_index[seg_out_first[s + 1]], out_csi[seg_out_first[s + 1]], out_data[seg_out_first[s + 1]]);
      if (reset_outputs_listed) begin
        if (listed && rule == 0)
          fail($sformatf("segment %0d: the case lists a loss report, but the outputs before the input reset show the core dropping cells", s));
        if (!listed && rule == 2)
          fail($sformatf("segment %0d: the case lists no loss report, but the outputs before the input reset show the core taking cells", s));
      end else begin
        if (loss_seen && rule == 0)
          fail($sformatf("segment %0d: loss report after an input reset while the core was dropping cells", s));
        if (!loss_seen && rule == 2)
          fail($sformatf("segment %0d: no loss report after the input reset (last output for %s)", s,
                         input_text(s, (seg_pos[s] > 0) ? out_word[k - 1] : -1)));
      end
      if (seg_pos[s] > 0 && seg_pos[s] < seg_limit[s] && out_word[k] >= 0 && out_word[k] == out_word[k - 1])
        fail($sformatf("segment %0d: outputs of %s cut short by the input reset", s, input_text(s, out_word[k])));
    end
    seg_state[s] = StateClosed;
  endtask

  function automatic bit same_output(int k, logic [5:0] flags, logic [11:0] index, logic [7:0] csi,
                                     logic [23:0] data);
    return out_flags[k] === flags && out_index[k] === index && out_csi[k] === csi && out_data[k] === data;
  endfunction

  task automatic report_mismatch(int s, int k, logic [5:0] flags, logic [11:0] index, logic [7:0] csi,
                                 logic [23:0] data);
    fail($sformatf("segment %0d output %0d, for %s: expected %s, got %s", s,
                   k - seg_out_first[s], input_text(s, out_word[k]),
                   hex_output(out_flags[k], out_index[k], out_csi[k], out_data[k]),
                   hex_output(flags, index, csi, data)));
  endtask

  task automatic take_output(logic [5:0] flags, logic [11:0] index, logic [7:0] csi, logic [23:0] data);
    int s;
    int k;
    outputs_seen++;
    last_output_cycle = core_cycle;
    while (1) begin
      s = head;
      if (s >= segments || seg_state[s] == StateWaiting) begin
        fail($sformatf("unexpected output %s after the last expected one", hex_output(flags, index, csi, data)));
        return;
      end
      k = seg_out_first[s] + seg_pos[s];
      if (seg_state[s] == StateLive) begin
        if (seg_pos[s] >= seg_out_count[s]) begin
          fail($sformatf("segment %0d: unexpected output %s after all %0d expected ones", s,
                         hex_output(flags, index, csi, data), seg_out_count[s]));
          return;
        end
        if (!same_output(k, flags, index, csi, data))
          report_mismatch(s, k, flags, index, csi, data);
        check_symbol(s, k, flags, data);
        seg_pos[s]++;
        note_output(s, out_word[k]);
        return;
      end
      if (seg_pos[s] < seg_limit[s] && same_output(k, flags, index, csi, data)) begin
        check_symbol(s, k, flags, data);
        seg_pos[s]++;
        note_output(s, out_word[k]);
        return;
      end
      if (!seg_complete[s] && !reset_outputs_listed && is_input_loss(flags, index, csi, data)) begin
        close_tail(s, 1'b1);
        head++;
        return;
      end
      if (seg_pos[s] < seg_limit[s] && out_flags[k] === flags && out_index[k] === index) begin
        report_mismatch(s, k, flags, index, csi, data);
        seg_pos[s]++;
        note_output(s, out_word[k]);
        return;
      end
      close_tail(s, 1'b0);
      head++;
    end
  endtask

  // drain measurement
  task automatic note_output(int s, int word);
    int in_flight;
    last_output_segment = s;
    last_output_word = word;
    if (sink_mode != "workload" || s != send_segment)
      return;
    in_flight = accepted_in_segment - (word + 1);
    if (measuring) begin
      if (in_flight <= free_in_flight) begin
        longint cycles;
        int words;
        real ratio;
        cycles = core_cycle - release_cycle + 1;
        words = word - release_word;
        measuring = 1'b0;
        if (words < 16) begin
          $display("drain from input word %0d ended after %0d words, too short to measure", release_word + 1, words);
        end else begin
          ratio = real'(cycles) / real'(words);
          drains++;
          $display("drain %0d: from input word %0d to %0d, %0d core cycles, %0d words, %.3f cycles per word", drains,
                   release_word + 1, word, cycles, words, ratio);
          if (ratio > worst_ratio)
            worst_ratio = ratio;
        end
      end
    end else if (!stall_active) begin
      free_outputs++;
      if (free_outputs > 16 && in_flight > free_in_flight)
        free_in_flight = in_flight;
    end
  endtask

  // clocks
  // in_clk falls 1 ns after the next rising edge of core_clk, in the time step
  // of the sink's drive and the SRAM models' output hold, and the source drives
  // there, so neither takes a step of its own. core_clk keeps its half period,
  // since the mutant check's netlist of the block failed with a 1 ns high phase.
  task automatic run_clocks();
    fork
      begin
        #(CoreStartNs);
        forever begin
          core_clk = 1'b1;
          #(DriveNs);
          in_clk = 1'b0;
          #(CoreHighNs - DriveNs);
          core_clk = 1'b0;
          #(CorePeriodNs - CoreHighNs);
        end
      end
      begin
        #(InStartNs);
        forever begin
          in_clk = 1'b1;
          #(InPeriodNs);
        end
      end
    join_none
  endtask

  // reset rules at the ports
  int in_edges_in_core_reset = 0;

  always @(posedge in_clk) begin
    if (checks_on && !finished) begin
      if (in_rst_n === 1'b0 && ci_ready !== 1'b0)
        fail($sformatf("ci_ready is %b during the input reset", ci_ready));
      else if (core_rst_n === 1'b0 && in_edges_in_core_reset >= 3 && ci_ready !== 1'b0)
        fail($sformatf("ci_ready is %b during the core reset", ci_ready));
      else if (ci_ready !== 1'b0 && ci_ready !== 1'b1)
        fail($sformatf("ci_ready is %b", ci_ready));
    end
    in_edges_in_core_reset = (core_rst_n === 1'b0) ? in_edges_in_core_reset + 1 : 0;
  end

  // output port
  bit          hold_pending = 1'b0;
  logic [5:0]  held_flags;
  logic [11:0] held_index;
  logic [7:0]  held_csi;
  logic [23:0] held_data;

  always @(posedge core_clk) begin
    core_cycle++;
    if (checks_on && !finished) begin
      if (core_rst_n !== 1'b1) begin
        if (co_valid !== 1'b0)
          fail($sformatf("co_valid is %b during the core reset", co_valid));
        hold_pending = 1'b0;
      end else if (co_valid !== 1'b0 && co_valid !== 1'b1) begin
        fail($sformatf("co_valid is %b", co_valid));
      end else if (co_valid) begin
        if (hold_pending && (co_flags !== held_flags || co_index !== held_index || co_csi !== held_csi ||
                             co_data !== held_data))
          fail($sformatf("output changed from %s to %s while co_ready was low",
                         hex_output(held_flags, held_index, held_csi, held_data),
                         hex_output(co_flags, co_index, co_csi, co_data)));
        if (co_ready)
          take_output(co_flags, co_index, co_csi, co_data);
        hold_pending = !co_ready;
        held_flags = co_flags;
        held_index = co_index;
        held_csi = co_csi;
        held_data = co_data;
      end else begin
        if (hold_pending)
          fail("co_valid fell while co_ready was low");
        hold_pending = 1'b0;
      end
    end
  end

  // sink
  task automatic run_sink();
    int hold;
    forever begin
      @(posedge core_clk);
      #(DriveNs);
      sink_random = step_random(sink_random);
      hold = 1;
      if (inputs_random) begin
        co_ready = sink_random[7];
      end else if (release_request) begin
        release_request = 1'b0;
        co_hold = 1'b0;
        co_ready = 1'b1;
        release_cycle = core_cycle + 1;
        release_word = last_output_word;
        measuring = 1'b1;
      end else if (co_pulse) begin
        co_pulse = 1'b0;
        co_ready = 1'b1;
      end else if (co_hold) begin
        co_ready = 1'b0;
      end else if (sink_mode == "random") begin
        co_ready = (sink_random[9:8] != 2'd0);
        hold = 1 + sink_random[11:10];
      end else begin
        co_ready = 1'b1;
      end

      // sleep while nothing can change co_ready, which saves a wake-up every cycle
      if (co_ready === 1'b1 && sink_mode != "random" && !inputs_random && !release_request && !co_pulse && !co_hold)
        wait (inputs_random || release_request || co_pulse || co_hold);
      else
        repeat (hold - 1) @(posedge core_clk);
    end
  endtask

  // source
  task automatic idle_inputs();
    source_random = step_random(source_random);
    ci_valid = 1'b0;
    ci_flags = source_random[5:0];
    ci_index = source_random[17:6];
    source_random = step_random(source_random);
    ci_data = source_random[23:0];
  endtask

  task automatic random_inputs();
    idle_inputs();
    ci_valid = source_random[31];
    source_random = step_random(source_random);
    scan_en = source_random[0];
    scan_mode = source_random[1];
    scan_in = source_random[9:2];
  endtask

  bit first_after_reset = 1'b1;

  task automatic send_word(int s, int w, bit last);
    int g;
    int gap;
    int blocked;
    g = seg_in_first[s] + w;
    if (!first_after_reset) begin
      gap = 0;
      if (gap_percent > 0) begin
        source_random = step_random(source_random);
        if (source_random[6:0] % 100 < gap_percent)
          gap = 1 + source_random[15:8] % 24;
      end
      repeat (7 + gap) @(posedge in_clk);
      @(negedge in_clk);
    end
    first_after_reset = 1'b0;
    ci_flags = in_flags[g];
    ci_index = in_index[g];
    ci_data = in_data[g];
    ci_valid = 1'b1;
    blocked = 0;
    while (1) begin
      @(posedge in_clk);
      if (ci_ready === 1'b1)
        break;
      blocked++;
      if (co_hold && fill_at_cut && blocked % 16 == 0)
        co_pulse = 1'b1;
      if (stall_active && ci_valid) begin
        stall_active = 1'b0;
        release_request = 1'b1;
      end
      if (blocked > 20000) begin
        fail($sformatf("segment %0d %s not accepted in 20000 in_clk cycles", s, input_text(s, w)));
        finish_run();
      end
    end
    words_sent++;
    accepted_in_segment = w + 1;
    // before a reset the bench keeps the drive 1 ns after the edge, from
    // which the reset's phase is counted
    if (last)
      #(DriveNs);
    else
      @(negedge in_clk);
    idle_inputs();
  endtask

  task automatic fill_fifo(int s);
    int waited;
    cuts_fill_tried++;
    waited = 0;
    while (ci_ready === 1'b1 && waited < 64) begin
      @(posedge in_clk);
      waited++;
    end
    if (ci_ready === 1'b0)
      cuts_filled++;
    else
      $display("note: segment %0d cut with the input FIFO not full", s);
  endtask

  task automatic apply_reset(int s);
    int phase;
    int limit;
    int event_kind;
    event_kind = seg_event[s];
    if (seg_joined[s])
      drain_segment(s - 1);
    limit = 0;
    while (limit < seg_out_count[s - 1] && out_word[seg_out_first[s - 1] + limit] < seg_cut[s])
      limit++;
    seg_limit[s - 1] = limit;
    if (event_kind == EventNone) begin
      seg_state[s - 1] = StateTail;
      seg_complete[s - 1] = 1'b1;
      seg_state[s] = StateLive;
      co_hold = 1'b0;
      return;
    end

    // a reset falls 0.3 ns before one of the eight core_clk edges that follow the last word
    phase = (phase_offset + resets_done) % 8;
    @(posedge core_clk);
    repeat (phase) @(posedge core_clk);
    #(CorePeriodNs - ResetLeadNs);

    if (event_kind == EventIn) begin
      seg_state[s - 1] = StateTail;
    end else begin
      for (int t = head; t < s; t++)
        seg_state[t] = StateClosed;
      head = s;
    end
    seg_state[s] = StateLive;

    $display("reset %0d: %0s after input word %0d of segment %0d, phase %0d", resets_done + 1,
             (event_kind == EventIn) ? "input" : (event_kind == EventCore) ? "core" :
             stagger ? "core, then input" : "both", seg_cut[s], s - 1, phase);

    // staggered, the input reset falls two in_clk periods after the core reset
    // rises, while the write side still sees the core reset
    if (event_kind == EventBoth && stagger) begin
      core_rst_n = 1'b0;
      #(ResetNs);
      core_rst_n = 1'b1;
      #(2.0 * InPeriodNs);
      in_rst_n = 1'b0;
      #(ResetNs);
      in_rst_n = 1'b1;
    end else begin
      if (event_kind == EventIn || event_kind == EventBoth)
        in_rst_n = 1'b0;
      if (event_kind == EventCore || event_kind == EventBoth)
        core_rst_n = 1'b0;
      #(ResetNs);
      in_rst_n = 1'b1;
      core_rst_n = 1'b1;
    end
    resets_done++;
    co_hold = 1'b0;
    first_after_reset = 1'b1;

    fork
      begin
        int waited;
        waited = 0;
        while (ci_ready !== 1'b1 && waited < ready_within) begin
          @(posedge in_clk);
          waited++;
        end
        if (ci_ready !== 1'b1)
          fail($sformatf("ci_ready still low %0d in_clk cycles after reset %0d", ready_within, resets_done));
        else
          $display("reset %0d: ci_ready high at in_clk edge %0d after the release", resets_done, waited);
      end
    join_none
  endtask

  task automatic drain_segment(int s);
    longint idle_start;
    idle_start = core_cycle;
    while (!finished && seg_pos[s] < seg_out_count[s]) begin
      @(posedge core_clk);
      if (core_cycle - last_output_cycle > 4000 && core_cycle - idle_start > 4000)
        break;
    end
    if (seg_pos[s] < seg_out_count[s]) begin
      int k;
      k = seg_out_first[s] + seg_pos[s];
      fail($sformatf("segment %0d: %0d of %0d outputs missing before the next case, the first for %s, expected %s", s,
                     seg_out_count[s] - seg_pos[s], seg_out_count[s], input_text(s, out_word[k]),
                     hex_output(out_flags[k], out_index[k], out_csi[k], out_data[k])));
    end
  endtask

  task automatic power_up();
    if (random_start) begin
      inputs_random = 1'b1;
      in_rst_n = 1'b1;
      core_rst_n = 1'b1;
      repeat (24) begin
        @(posedge in_clk);
        #(DriveNs);
        random_inputs();
      end
    end else begin
      #(DriveNs);
    end
    checks_on = 1'b1;
    in_rst_n = 1'b0;
    core_rst_n = 1'b0;
    if (random_start) begin
      fork
        begin
          #(ResetNs - 3.0 * InPeriodNs);
          inputs_random = 1'b0;
          idle_inputs();
          scan_en = 1'b0;
          scan_mode = 1'b0;
          scan_in = '0;
        end
        begin
          while (inputs_random) begin
            @(posedge in_clk);
            #(DriveNs);
            if (inputs_random)
              random_inputs();
          end
        end
      join
      #(3.0 * InPeriodNs + CoreStartNs);
    end else begin
      #(ResetNs + CoreStartNs);
    end
    in_rst_n = 1'b1;
    core_rst_n = 1'b1;
  endtask

  task automatic wait_for_drain();
    longint idle_start;
    idle_start = core_cycle;
    while (!finished) begin
      @(posedge core_clk);
      if (head == segments - 1 && seg_state[head] == StateLive && seg_pos[head] == seg_out_count[head])
        break;
      if (core_cycle - last_output_cycle > 4000 && core_cycle - idle_start > 4000)
        break;
    end
    repeat (200) @(posedge core_clk);
    for (int s = head; s < segments; s++) begin
      if (seg_state[s] == StateTail) begin
        close_tail(s, 1'b0);
      end else if (seg_state[s] == StateLive && seg_pos[s] < seg_out_count[s]) begin
        int k;
        k = seg_out_first[s] + seg_pos[s];
        fail($sformatf("segment %0d: %0d of %0d outputs missing, the first for %s, expected %s", s,
                       seg_out_count[s] - seg_pos[s], seg_out_count[s], input_text(s, out_word[k]),
                       hex_output(out_flags[k], out_index[k], out_csi[k], out_data[k])));
      end
    end
  endtask

  // main sequence
  initial begin
    int total_words;
    int limit_us;

    if (!$value$plusargs("test=%s", test_name)) begin
      $error("no +test=NAME given");
      $display("BENCH FAIL");
      $finish;
    end
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("then=%s", then_name));
    run_label = (then_name == "") ? test_name : {test_name, " then ", then_name};
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("phase=%d", phase_offset));
    void'($value$plusargs("sink=%s", sink_mode));
    void'($value$plusargs("gaps=%d", gap_percent));
    void'($value$plusargs("timeout_us=%d", timeout_us));
    void'($value$plusargs("stall_lead=%d", stall_lead));
    void'($value$plusargs("stalls=%d", stall_limit));
    void'($value$plusargs("ready_within=%d", ready_within));
    fill_at_cut = $test$plusargs("fill_at_cut");
    random_start = $test$plusargs("random_start");
    stagger = $test$plusargs("stagger");
    if (sink_mode != "ready" && sink_mode != "random" && sink_mode != "workload") begin
      $error("unknown +sink=%s", sink_mode);
      $display("BENCH FAIL");
      $finish;
    end
    if (core_period_ns < CorePeriodNs - 0.0005 || core_period_ns > CorePeriodNs + 0.0005) begin
      $error("+period_ns=%.3f, but the bench was built for %.3f ns (define EGRET_CORE_PERIOD_NS)", core_period_ns,
             CorePeriodNs);
      $display("BENCH FAIL");
      $finish;
    end
    source_random = 32'h9e3779b9 ^ seed;
    sink_random = 32'h7f4a7c15 ^ (seed << 8);

    load_case({case_dir, "/", test_name, ".vec"});
    if (then_name != "")
      load_case({case_dir, "/", then_name, ".vec"});
    find_dropping();
    find_symbols();
    if (sink_mode == "workload")
      find_stalls();
    seg_state = new[segments];
    seg_pos = new[segments];
    seg_limit = new[segments];
    seg_complete = new[segments];
    foreach (seg_state[s]) begin
      seg_state[s] = StateWaiting;
      seg_pos[s] = 0;
      seg_limit[s] = seg_out_count[s];
      seg_complete[s] = 1'b0;
    end
    seg_state[0] = StateLive;

    total_words = 0;
    for (int s = 0; s < segments; s++)
      total_words += (s + 1 < segments) ? seg_cut[s + 1] : seg_in_count[s];
    limit_us = (timeout_us > 0) ? timeout_us :
               $rtoi(200.0 + total_words * 8.0 * InPeriodNs * 4.0 / 1000.0) + segments * 20;
    $display("bench %s: %0d segments, %0d input words to send, %0d stalls planned, reset %.3f ns, limit %0d us",
             run_label, segments, total_words, stall_words.size(), ResetNs, limit_us);
    if (sink_mode == "workload" && stall_words.size() == 0)
      fail("the workload case has no place for a stall");

    run_clocks();
    fork
      run_sink();
      begin
        repeat (limit_us) #(1000.0);
        fail($sformatf("watchdog: run not finished after %0d us", limit_us));
        finish_run();
      end
    join_none

    power_up();
    for (int s = 0; s < segments && !finished; s++) begin
      int send_count;
      send_segment = s;
      accepted_in_segment = 0;
      if (s > 0)
        apply_reset(s);
      send_count = (s + 1 < segments) ? seg_cut[s + 1] : seg_in_count[s];
      for (int w = 0; w < send_count && !finished; w++) begin
        if (fill_at_cut && s + 1 < segments && w == ((send_count > 48) ? send_count - 48 : 0))
          co_hold = 1'b1;
        if (sink_mode == "workload" && stall_words.size() > 0 && seg_in_first[s] + w == stall_words[0]) begin
          void'(stall_words.pop_front());
          if (!measuring && free_outputs >= 64) begin
            co_hold = 1'b1;
            stall_active = 1'b1;
          end
        end
        send_word(s, w, w + 1 == send_count);
      end
      if (stall_active) begin
        stall_active = 1'b0;
        co_hold = 1'b0;
      end
      if (fill_at_cut && s + 1 < segments) begin
        co_hold = 1'b1;
        fill_fifo(s);
      end
    end
    wait_for_drain();
    check_decision_start();

    if (fill_at_cut)
      $display("cuts with the input FIFO full: %0d of %0d", cuts_filled, cuts_fill_tried);
    if (sink_mode == "workload") begin
      if (drains == 0) begin
        fail("no drain was measured");
      end else begin
        $display("FIGURE cycles_per_cell %.3f", worst_ratio);
        if (worst_ratio > 8.0)
          fail($sformatf("worst drain %.3f core cycles per cell is above 8", worst_ratio));
      end
    end
    finish_run();
  end

endmodule
