--- a/tb/egret_cell_fifo_reset_tb.sv
+++ b/tb/egret_cell_fifo_reset_tb.sv
@@ -0,0 +1,756 @@
+`timescale 1ns/1ps
+
+module egret_cell_fifo_reset_tb;
+
+  localparam int Copies = 16;
+  localparam int Entries = 16;
+  localparam int MaxTaken = 48;
+  localparam real InPeriodNs = 13.672;
+  localparam real CorePeriodNs = 12.5;
+  localparam real InStartNs = 3.117;
+  localparam real CoreStartNs = 5.0;
+  localparam real ResetNs = 8.0 * InPeriodNs + 4.0;
+  localparam real SkewNs = 0.1;
+  localparam real GuardNs = 0.6;
+  localparam int ReadyBound = 40;
+  localparam int LastBefore = 8;
+  localparam int FirstAfter = 100;
+  localparam int LastAfter = 105;
+  localparam int StaleBase = 200;
+  localparam int Attempts = 4;
+  localparam int StartStates = 8;
+  localparam int StartHoldEdges = 6;
+
+  logic in_clk = 1'b0;
+  logic core_clk = 1'b0;
+
+  // pins and state of each copy
+  logic        in_rst_n [Copies];
+  logic        core_rst_n [Copies];
+  logic        ci_valid [Copies];
+  logic [41:0] ci_data [Copies];
+  logic        ci_ready [Copies];
+  logic        take_now [Copies];
+  logic [41:0] read_word [Copies];
+
+  bit source_on [Copies];
+  int source_word [Copies];
+  int source_last = 0;
+
+  int taken_count [Copies];
+  int taken_word [Copies][MaxTaken];
+  bit taken_after [Copies][MaxTaken];
+  bit reset_seen [Copies];
+  bit ready_counting [Copies];
+  int ready_edges [Copies];
+
+  // kept registers of every copy right after the chosen edge
+  logic [4:0]  kept_write_binary [Copies];
+  logic [4:0]  kept_write_gray [Copies];
+  logic [4:0]  kept_read_binary [Copies];
+  logic [4:0]  kept_read_gray [Copies];
+  logic [41:0] kept_stored [Copies][Entries];
+  bit          force_mixture = 1'b0;
+
+  event sample_event;
+  event force_event;
+  event release_event;
+
+  // Each mask bit takes B's value where it is 1 and A's where it is 0.
+  string       mixture_name [Copies];
+  logic [4:0]  mask_write_binary [Copies];
+  logic [4:0]  mask_write_gray [Copies];
+  logic [4:0]  mask_read_binary [Copies];
+  logic [4:0]  mask_read_gray [Copies];
+  logic [41:0] mask_stored [Copies][Entries];
+  bit          mixture_random [Copies];
+
+  // forced start state of each copy at power-up
+  logic [4:0]  start_write_binary [Copies];
+  logic [4:0]  start_write_gray [Copies];
+  logic [4:0]  start_read_binary [Copies];
+  logic [4:0]  start_read_gray [Copies];
+  bit          force_start = 1'b0;
+
+  function automatic logic [41:0] coded(int word);
+    return {10'd0, ~word[15:0], word[15:0]};
+  endfunction
+
+  function automatic logic [41:0] mixed(logic [41:0] early, logic [41:0] late, logic [41:0] mask);
+    return (early & ~mask) | (late & mask);
+  endfunction
+
+  function automatic int decoded(logic [41:0] data);
+    if (data[31:16] !== ~data[15:0] || data[41:32] !== 10'd0)
+      return -1;
+    return int'(data[15:0]);
+  endfunction
+
+  // clocks
+  initial begin
+    #(InStartNs);
+    forever begin
+      in_clk = 1'b1;
+      #(InPeriodNs / 2.0);
+      in_clk = 1'b0;
+      #(InPeriodNs / 2.0);
+    end
+  end
+
+  initial begin
+    #(CoreStartNs);
+    forever begin
+      core_clk = 1'b1;
+      #(CorePeriodNs / 2.0);
+      core_clk = 1'b0;
+      #(CorePeriodNs / 2.0);
+    end
+  end
+
+  for (genvar c = 0; c < Copies; c++) begin : copy
+    logic        in_reset_n;
+    logic        core_reset_n;
+    logic        read_valid;
+    logic        take;
+    logic [41:0] read_data;
+    logic        input_reset;
+    logic        room = 1'b0;
+    logic [2:0]  slot_count = 3'd0;
+    bit          accepted = 1'b0;
+    int          wait_cycles = 0;
+
+    egret_reset_sync u_in_reset_sync (
+      .clock                (in_clk),
+      .reset_n              (in_rst_n[c]),
+      .scan_mode            (1'b0),
+      .synchronized_reset_n (in_reset_n)
+    );
+
+    egret_reset_sync u_core_reset_sync (
+      .clock                (core_clk),
+      .reset_n              (core_rst_n[c]),
+      .scan_mode            (1'b0),
+      .synchronized_reset_n (core_reset_n)
+    );
+
+    egret_cell_fifo u_fifo (
+      .in_clock     (in_clk),
+      .in_reset_n   (in_reset_n),
+      .core_clock   (core_clk),
+      .core_reset_n (core_reset_n),
+      .test_enable  (1'b0),
+      .write_valid  (ci_valid[c]),
+      .write_ready  (ci_ready[c]),
+      .write_data   (ci_data[c]),
+      .read_valid   (read_valid),
+      .read         (take),
+      .read_data    (read_data),
+      .input_reset  (input_reset)
+    );
+
+    // Core side: one word a slot of 8 cycles, none during an input reset, and
+    // the take cleared at once by the core reset. It starts idle, because a
+    // copy that powers up with in_rst_n alone never resets it, and in four
+    // states it would stay unknown.
+    assign take = slot_count == 3'd0 && room && read_valid && !input_reset;
+    assign take_now[c] = take;
+    assign read_word[c] = read_data;
+
+    always_ff @(posedge core_clk or negedge core_reset_n) begin
+      if (!core_reset_n) begin
+        slot_count <= 3'd0;
+        room <= 1'b0;
+      end else begin
+        room <= 1'b1;
+        if (take)
+          slot_count <= 3'd7;
+        else if (slot_count != 3'd0)
+          slot_count <= slot_count - 3'd1;
+      end
+    end
+
+    always @(posedge core_clk) begin
+      if (take && taken_count[c] < MaxTaken) begin
+        taken_word[c][taken_count[c]] = decoded(read_data);
+        taken_after[c][taken_count[c]] = reset_seen[c];
+        taken_count[c]++;
+      end
+      if (input_reset)
+        reset_seen[c] = 1'b1;
+    end
+
+    // source: a word every 8 in_clk cycles, held until accepted
+    always @(posedge in_clk) begin
+      if (ci_valid[c] === 1'b1 && ci_ready[c] === 1'b1)
+        accepted = 1'b1;
+      if (ready_counting[c]) begin
+        ready_edges[c]++;
+        if (ci_ready[c] === 1'b1)
+          ready_counting[c] = 1'b0;
+      end
+    end
+
+    always @(negedge in_clk) begin
+      if (!source_on[c]) begin
+        ci_valid[c] = 1'b0;
+        accepted = 1'b0;
+        wait_cycles = 0;
+      end else if (accepted) begin
+        ci_valid[c] = 1'b0;
+        accepted = 1'b0;
+        source_word[c]++;
+        wait_cycles = 7;
+      end else if (wait_cycles > 0) begin
+        wait_cycles--;
+      end
+      if (source_on[c] && !ci_valid[c] && wait_cycles == 0 && source_word[c] <= source_last) begin
+        ci_valid[c] = 1'b1;
+        ci_data[c] = coded(source_word[c]);
+      end
+    end
+
+    // kept registers, read and forced by reference
+    always @(sample_event) begin
+      kept_write_binary[c] = u_fifo.write_binary;
+      kept_write_gray[c] = u_fifo.write_gray;
+      kept_read_binary[c] = u_fifo.read_binary;
+      kept_read_gray[c] = u_fifo.read_gray;
+    end
+
+    // Each forced value is kept in a variable of this block, since a force is
+    // evaluated again wherever its right-hand side is written, and a shared
+    // array written in the main sequence made the build take minutes.
+    logic [4:0] forced_write_binary;
+    logic [4:0] forced_write_gray;
+    logic [4:0] forced_read_binary;
+    logic [4:0] forced_read_gray;
+
+    always @(force_event) begin
+      if (force_start || (force_mixture && c >= 2)) begin
+        if (force_start) begin
+          forced_write_binary = start_write_binary[c];
+          forced_write_gray = start_write_gray[c];
+          forced_read_binary = start_read_binary[c];
+          forced_read_gray = start_read_gray[c];
+        end else begin
+          forced_write_binary = 5'(mixed(kept_write_binary[0], kept_write_binary[1], mask_write_binary[c]));
+          forced_write_gray = 5'(mixed(kept_write_gray[0], kept_write_gray[1], mask_write_gray[c]));
+          forced_read_binary = 5'(mixed(kept_read_binary[0], kept_read_binary[1], mask_read_binary[c]));
+          forced_read_gray = 5'(mixed(kept_read_gray[0], kept_read_gray[1], mask_read_gray[c]));
+        end
+        force u_fifo.write_binary = forced_write_binary;
+        force u_fifo.write_gray = forced_write_gray;
+        force u_fifo.read_binary = forced_read_binary;
+        force u_fifo.read_gray = forced_read_gray;
+      end
+    end
+
+    always @(release_event) begin
+      release u_fifo.write_binary;
+      release u_fifo.write_gray;
+      release u_fifo.read_binary;
+      release u_fifo.read_gray;
+    end
+
+    for (genvar i = 0; i < Entries; i++) begin : entry
+      logic [41:0] forced_word;
+
+      always @(sample_event)
+        kept_stored[c][i] = u_fifo.gen_word[i].stored;
+
+      always @(force_event) begin
+        if (!force_mixture) begin
+          forced_word = coded(StaleBase + i);
+          force u_fifo.gen_word[i].stored = forced_word;
+        end else if (c >= 2) begin
+          forced_word = mixed(kept_stored[0][i], kept_stored[1][i], mask_stored[c][i]);
+          force u_fifo.gen_word[i].stored = forced_word;
+        end
+      end
+
+      always @(release_event)
+        release u_fifo.gen_word[i].stored;
+    end
+  end
+
+  // mixtures
+  function automatic logic [31:0] step_random(logic [31:0] state);
+    logic [31:0] next;
+    next = state ^ (state << 13);
+    next = next ^ (next >> 17);
+    next = next ^ (next << 5);
+    return next;
+  endfunction
+
+  task automatic set_mixture(int c, string name, logic [4:0] write_binary, logic [4:0] write_gray,
+                             logic [4:0] read_binary, logic [4:0] read_gray, bit words_new);
+    mixture_name[c] = name;
+    mask_write_binary[c] = write_binary;
+    mask_write_gray[c] = write_gray;
+    mask_read_binary[c] = read_binary;
+    mask_read_gray[c] = read_gray;
+    for (int i = 0; i < Entries; i++)
+      mask_stored[c][i] = words_new ? '1 : '0;
+    mixture_random[c] = 1'b0;
+  endtask
+
+  task automatic random_masks(int scenario);
+    logic [31:0] state;
+    for (int c = 0; c < Copies; c++) begin
+      if (!mixture_random[c])
+        continue;
+      state = 32'h2545f491 ^ (32'(c) << 8) ^ 32'(scenario);
+      state = step_random(step_random(state));
+      mask_write_binary[c] = state[4:0];
+      mask_write_gray[c] = state[9:5];
+      mask_read_binary[c] = state[14:10];
+      mask_read_gray[c] = state[19:15];
+      for (int i = 0; i < Entries; i++) begin
+        state = step_random(state);
+        mask_stored[c][i][31:0] = state;
+        state = step_random(state);
+        mask_stored[c][i][41:32] = state[9:0];
+      end
+    end
+  endtask
+
+  // start states
+  function automatic logic [4:0] gray(logic [4:0] count);
+    return count ^ (count >> 1);
+  endfunction
+
+  task automatic set_start(int state, logic [4:0] write_binary, logic [4:0] write_count, logic [4:0] read_binary,
+                           logic [4:0] read_count);
+    for (int c = state; c < Copies; c += StartStates) begin
+      start_write_binary[c] = write_binary;
+      start_write_gray[c] = gray(write_count);
+      start_read_binary[c] = read_binary;
+      start_read_gray[c] = gray(read_count);
+    end
+  endtask
+
+  initial begin
+    logic [31:0] state;
+    set_start(0, 5'd9, 5'd3, 5'd0, 5'd0);
+    set_start(1, 5'd5, 5'd5, 5'd12, 5'd5);
+    set_start(2, 5'd17, 5'd30, 5'd2, 5'd21);
+    set_start(3, 5'd6, 5'd6, 5'd7, 5'd7);
+    set_start(4, 5'd20, 5'd9, 5'd0, 5'd9);
+    state = 32'h6c8e9cf5;
+    for (int s = 5; s < StartStates; s++) begin
+      state = step_random(state);
+      set_start(s, state[4:0], state[9:5], state[14:10], state[19:15]);
+    end
+  end
+
+  initial begin
+    mixture_name[0] = "A, reset before the edge";
+    mixture_name[1] = "B, reset after the edge";
+    set_mixture(2, "Gray code new, binary old", 5'b00000, 5'b11111, 5'b00000, 5'b11111, 1'b1);
+    set_mixture(3, "binary new, Gray code old", 5'b11111, 5'b00000, 5'b11111, 5'b00000, 1'b1);
+    set_mixture(4, "binary bit 3 new and bits 2:0 old, Gray code old", 5'b11000, 5'b00000, 5'b11000, 5'b00000,
+                1'b1);
+    set_mixture(5, "binary new, Gray code old, words old", 5'b11111, 5'b00000, 5'b11111, 5'b00000, 1'b0);
+    set_mixture(6, "Gray code new, binary old, words old", 5'b00000, 5'b11111, 5'b00000, 5'b11111, 1'b0);
+    set_mixture(7, "binary bits 2:0 new and bit 3 old, Gray code new, words old", 5'b00111, 5'b11111, 5'b00111,
+                5'b11111, 1'b0);
+    set_mixture(8, "words written, pointers old", 5'b00000, 5'b00000, 5'b00000, 5'b00000, 1'b1);
+    set_mixture(9, "words old, pointers moved", 5'b11111, 5'b11111, 5'b11111, 5'b11111, 1'b0);
+    for (int c = 10; c < Copies; c++) begin
+      mixture_name[c] = $sformatf("random mask %0d", c - 9);
+      mixture_random[c] = 1'b1;
+    end
+  end
+
+  // results
+  int runs = 0;
+  int failed_runs = 0;
+  int bench_errors = 0;
+
+  function automatic string word_list(int c, bit late);
+    string text;
+    text = "";
+    for (int k = 0; k < taken_count[c]; k++) begin
+      if (taken_after[c][k] != late)
+        continue;
+      if (taken_word[c][k] < 0)
+        text = {text, " garbled"};
+      else
+        text = {text, $sformatf(" %0d", taken_word[c][k])};
+    end
+    return (text == "") ? " none" : text;
+  endfunction
+
+  // words 1 to 7, and perhaps 8, before the core sees the reset, exactly 100 to 105 after it
+  function automatic bit copy_passes(int c);
+    int early;
+    int late;
+    early = 0;
+    late = 0;
+    for (int k = 0; k < taken_count[c]; k++) begin
+      if (!taken_after[c][k]) begin
+        if (late > 0 || taken_word[c][k] != early + 1 || early >= LastBefore)
+          return 1'b0;
+        early++;
+      end else begin
+        if (taken_word[c][k] != FirstAfter + late)
+          return 1'b0;
+        late++;
+      end
+    end
+    return early >= LastBefore - 1 && late == LastAfter - FirstAfter + 1 && !ready_counting[c] &&
+           ready_edges[c] <= ReadyBound;
+  endfunction
+
+  // Gray pointers unmoved by a reset alone
+  function automatic bit start_kept(int c);
+    return kept_write_gray[c] === start_write_gray[c] && kept_read_gray[c] === start_read_gray[c];
+  endfunction
+
+  // exactly words 100 to 105 from the release on, once each and in order
+  function automatic bit start_copy_passes(int c);
+    if (!start_kept(c) || taken_count[c] != LastAfter - FirstAfter + 1)
+      return 1'b0;
+    for (int k = 0; k < taken_count[c]; k++)
+      if (taken_word[c][k] != FirstAfter + k)
+        return 1'b0;
+    return !ready_counting[c] && ready_edges[c] <= ReadyBound;
+  endfunction
+
+  function automatic string repeated_words(int c);
+    string text;
+    text = "";
+    for (int k = 1; k < taken_count[c]; k++) begin
+      bit earlier;
+      earlier = 1'b0;
+      for (int j = 0; j < k; j++)
+        if (taken_word[c][j] == taken_word[c][k])
+          earlier = 1'b1;
+      if (earlier && taken_word[c][k] >= 0)
+        text = {text, $sformatf(" %0d", taken_word[c][k])};
+    end
+    return (text == "") ? " none" : text;
+  endfunction
+
+  function automatic string start_name(int c);
+    return $sformatf("write_binary %0d and write_gray %b, read_binary %0d and read_gray %b", start_write_binary[c],
+                     start_write_gray[c], start_read_binary[c], start_read_gray[c]);
+  endfunction
+
+  function automatic string moved_text(int c);
+    if (start_kept(c))
+      return "";
+    return $sformatf("; write_gray %b and read_gray %b at the release", kept_write_gray[c], kept_read_gray[c]);
+  endfunction
+
+  function automatic string ready_text(int c);
+    return ready_counting[c] ? $sformatf("still low %0d in_clk edges", ready_edges[c])
+                             : $sformatf("high at in_clk edge %0d after the release", ready_edges[c]);
+  endfunction
+
+  function automatic real edge_distance(real moment, real start, real period);
+    real phase;
+    phase = moment - start;
+    phase = phase - period * $floor(phase / period + 0.5);
+    return (phase < 0.0) ? -phase : phase;
+  endfunction
+
+  function automatic string kept_difference();
+    string text;
+    int bits;
+    bits = $countones(kept_write_binary[0] ^ kept_write_binary[1]) + $countones(kept_write_gray[0] ^ kept_write_gray[1])
+           + $countones(kept_read_binary[0] ^ kept_read_binary[1]) + $countones(kept_read_gray[0] ^ kept_read_gray[1]);
+    for (int i = 0; i < Entries; i++)
+      bits += $countones(kept_stored[0][i] ^ kept_stored[1][i]);
+    text = $sformatf("%0d kept bits differ between A and B", bits);
+    if (bits > 0)
+      text = {text, $sformatf(" (A, B: write_binary %b %b, write_gray %b %b, read_binary %b %b, read_gray %b %b)",
+                              kept_write_binary[0], kept_write_binary[1], kept_write_gray[0], kept_write_gray[1],
+                              kept_read_binary[0], kept_read_binary[1], kept_read_gray[0], kept_read_gray[1])};
+    return text;
+  endfunction
+
+  task automatic all_resets(logic level);
+    for (int c = 0; c < Copies; c++) begin
+      in_rst_n[c] = level;
+      core_rst_n[c] = level;
+    end
+  endtask
+
+  task automatic start_sources(int first, int last);
+    source_last = last;
+    for (int c = 0; c < Copies; c++) begin
+      source_word[c] = first;
+      source_on[c] = 1'b1;
+    end
+  endtask
+
+  task automatic stop_source(int c, bit core_reset);
+    source_on[c] = 1'b0;
+    if (core_reset)
+      reset_seen[c] = 1'b1;
+  endtask
+
+  // Each copy powers up with one reset asserted, core_rst_n below StartStates
+  // and in_rst_n from there on. The pointer registers are forced for the
+  // first six in_clk edges, because until the synchronizers have filled both
+  // domains can look reset, and the pointers would clear.
+  task automatic run_start_states();
+    int waited;
+    int idle;
+    int failed;
+    int earliest;
+    int latest;
+    string reset_name;
+    for (int c = 0; c < Copies; c++) begin
+      if (c < StartStates)
+        core_rst_n[c] = 1'b0;
+      else
+        in_rst_n[c] = 1'b0;
+      reset_seen[c] = 1'b1;
+    end
+    #(5.0 * SkewNs);
+    force_start = 1'b1;
+    -> force_event;
+    repeat (StartHoldEdges) @(posedge in_clk);
+    #(SkewNs);
+    -> release_event;
+    force_start = 1'b0;
+
+    // Gray pointers kept through the reset, release at the minimum length,
+    // then words 100 to 105
+    #(ResetNs - SkewNs - $realtime);
+    -> sample_event;
+    #(SkewNs);
+    all_resets(1'b1);
+    for (int c = 0; c < Copies; c++) begin
+      ready_edges[c] = 0;
+      ready_counting[c] = 1'b1;
+    end
+    start_sources(FirstAfter, LastAfter);
+    waited = 0;
+    while (waited < 12 * ReadyBound) begin
+      bit all_done;
+      @(posedge in_clk);
+      waited++;
+      all_done = 1'b1;
+      for (int c = 0; c < Copies; c++)
+        if (source_word[c] <= LastAfter || ready_counting[c])
+          all_done = 1'b0;
+      if (all_done)
+        break;
+    end
+
+    // A pointer that jumped can take up to 31 words, one a slot, so the
+    // copies are watched until none has taken a word for three slots.
+    waited = 0;
+    idle = 0;
+    while (idle < 24 && waited < 8 * MaxTaken) begin
+      @(posedge core_clk);
+      waited++;
+      idle++;
+      for (int c = 0; c < Copies; c++)
+        if (take_now[c] === 1'b1)
+          idle = 0;
+    end
+    for (int c = 0; c < Copies; c++)
+      source_on[c] = 1'b0;
+
+    for (int first = 0; first < Copies; first += StartStates) begin
+      reset_name = (first == 0) ? "core_rst_n" : "in_rst_n";
+      failed = 0;
+      earliest = ready_edges[first];
+      latest = ready_edges[first];
+      for (int c = first; c < first + StartStates; c++) begin
+        if (!start_copy_passes(c))
+          failed++;
+        earliest = (ready_edges[c] < earliest) ? ready_edges[c] : earliest;
+        latest = (ready_edges[c] > latest) ? ready_edges[c] : latest;
+      end
+      $display("%s alone at power-up from forced pointers: %0d of %0d copy runs failed", reset_name, failed,
+               StartStates);
+      for (int c = first; c < first + StartStates; c++) begin
+        runs++;
+        if (start_copy_passes(c))
+          continue;
+        failed_runs++;
+        $display("  FAIL %s: took%s (due %0d to %0d), taken again%s; ci_ready %s%s", start_name(c),
+                 word_list(c, 1'b1), FirstAfter, LastAfter, repeated_words(c), ready_text(c), moved_text(c));
+      end
+      $display("  ci_ready after the release: in_clk edge %0d at the earliest, %0d at the latest", earliest, latest);
+    end
+  endtask
+
+  // A reset of one domain falls just before the chosen edge in A and just
+  // after it in every other copy, whose kept registers are then mixed from A
+  // and B.
+  task automatic run_scenario(int scenario, int attempt, output bit placed);
+    bit core_side;
+    int step;
+    int waited;
+    real edge_time;
+    string title;
+    core_side = scenario >= 3;
+    step = scenario % 3;
+    placed = 1'b0;
+    title = core_side ? $sformatf("core_rst_n at core_clk edge %0d from the take of word 8", step)
+                      : $sformatf("in_rst_n at in_clk edge %0d from the acceptance of word 8", step);
+
+    // both domains reset, stale words in every entry
+    for (int c = 0; c < Copies; c++)
+      source_on[c] = 1'b0;
+    all_resets(1'b0);
+    #1.0;
+    force_mixture = 1'b0;
+    -> force_event;
+    #(SkewNs);
+    -> release_event;
+    #(ResetNs);
+    all_resets(1'b1);
+    waited = 0;
+    while (waited < 4 * ReadyBound) begin
+      bit all_ready;
+      @(posedge in_clk);
+      waited++;
+      all_ready = 1'b1;
+      for (int c = 0; c < Copies; c++)
+        if (ci_ready[c] !== 1'b1)
+          all_ready = 1'b0;
+      if (all_ready)
+        break;
+    end
+    for (int c = 0; c < Copies; c++) begin
+      taken_count[c] = 0;
+      reset_seen[c] = 1'b0;
+      ready_counting[c] = 1'b0;
+      ready_edges[c] = 0;
+    end
+    random_masks(scenario);
+    repeat (2 * attempt) @(posedge in_clk);
+    start_sources(1, LastBefore);
+
+    // the edge, found on B a half period ahead
+    edge_time = -1.0;
+    waited = 0;
+    while (edge_time < 0.0 && waited < 400) begin
+      waited++;
+      if (core_side) begin
+        @(negedge core_clk);
+        #0.5;
+        if (take_now[1] === 1'b1 && decoded(read_word[1]) == LastBefore)
+          edge_time = $realtime - 0.5 + CorePeriodNs / 2.0 + step * CorePeriodNs;
+      end else begin
+        @(negedge in_clk);
+        #0.5;
+        if (ci_valid[1] === 1'b1 && ci_ready[1] === 1'b1 && source_word[1] == LastBefore)
+          edge_time = $realtime - 0.5 + InPeriodNs / 2.0 + step * InPeriodNs;
+      end
+    end
+    if (edge_time < 0.0) begin
+      $display("%s: word 8 never reached the edge", title);
+      bench_errors++;
+      placed = 1'b1;
+      return;
+    end
+    if ((core_side ? edge_distance(edge_time, InStartNs, InPeriodNs)
+                   : edge_distance(edge_time, CoreStartNs, CorePeriodNs)) < GuardNs) begin
+      $display("%s: the other clock has an edge within %.1f ns, started again two in_clk cycles later", title,
+               GuardNs);
+      return;
+    end
+    placed = 1'b1;
+
+    // A just before the edge, the others just after it
+    #(edge_time - SkewNs - $realtime);
+    if (core_side)
+      core_rst_n[0] = 1'b0;
+    else
+      in_rst_n[0] = 1'b0;
+    stop_source(0, core_side);
+    #(2.0 * SkewNs);
+    for (int c = 1; c < Copies; c++) begin
+      if (core_side)
+        core_rst_n[c] = 1'b0;
+      else
+        in_rst_n[c] = 1'b0;
+      stop_source(c, core_side);
+    end
+    #(SkewNs);
+    -> sample_event;
+    #(SkewNs);
+    force_mixture = 1'b1;
+    -> force_event;
+    #(SkewNs);
+    -> release_event;
+    $display("%s: %s", title, kept_difference());
+
+    // release together, then words 100 to 105
+    #(edge_time + ResetNs - $realtime);
+    all_resets(1'b1);
+    for (int c = 0; c < Copies; c++) begin
+      ready_edges[c] = 0;
+      ready_counting[c] = 1'b1;
+    end
+    start_sources(FirstAfter, LastAfter);
+    waited = 0;
+    while (waited < 12 * ReadyBound) begin
+      bit all_done;
+      @(posedge in_clk);
+      waited++;
+      all_done = 1'b1;
+      for (int c = 0; c < Copies; c++)
+        if (source_word[c] <= LastAfter || ready_counting[c])
+          all_done = 1'b0;
+      if (all_done)
+        break;
+    end
+    repeat (40) @(posedge core_clk);
+
+    for (int c = 0; c < Copies; c++) begin
+      runs++;
+      if (!copy_passes(c)) begin
+        failed_runs++;
+        $display("  FAIL %s: before the reset%s; after it%s (due %0d to %0d); ci_ready %s", mixture_name[c],
+                 word_list(c, 1'b0), word_list(c, 1'b1), FirstAfter, LastAfter, ready_text(c));
+      end
+    end
+    $display("  ci_ready after the release: A at in_clk edge %0d, B at %0d", ready_edges[0], ready_edges[1]);
+  endtask
+
+  initial begin
+    #(200000.0);
+    $display("FIFO RESET FAIL: watchdog after 200 us");
+    $fatal(1, "watchdog");
+  end
+
+  initial begin
+    for (int c = 0; c < Copies; c++) begin
+      in_rst_n[c] = 1'b1;
+      core_rst_n[c] = 1'b1;
+      ci_valid[c] = 1'b0;
+      ci_data[c] = '0;
+      source_on[c] = 1'b0;
+      source_word[c] = 0;
+      taken_count[c] = 0;
+    end
+    run_start_states();
+    for (int scenario = 0; scenario < 6; scenario++) begin
+      bit placed;
+      placed = 1'b0;
+      for (int attempt = 0; attempt < Attempts && !placed; attempt++)
+        run_scenario(scenario, attempt, placed);
+      if (!placed) begin
+        $display("scenario %0d: no edge clear of the other clock in %0d attempts", scenario, Attempts);
+        bench_errors++;
+      end
+    end
+    if (failed_runs == 0 && bench_errors == 0 && runs == 7 * Copies) begin
+      $display("FIFO RESET PASS: %0d copy runs", runs);
+      $finish;
+    end else begin
+      $display("FIFO RESET FAIL: %0d of %0d copy runs, %0d bench errors", failed_runs, runs, bench_errors);
+      $fatal(1, "FIFO reset");
+    end
+  end
+
+endmodule
