--- a/tb/egret_cet_tb.sv
+++ b/tb/egret_cet_tb.sv
@@ -70,16 +70,27 @@
   string sink_mode = "ready";
   real   core_period_ns = CorePeriodNs;
   int    seed = 1;
-  int    phase_offset = 0;
   int    gap_percent = 0;
   int    timeout_us = 0;
   int    stall_lead = 48;
   int    stall_limit = 24;
-  int    ready_within = 64;
-  bit    fill_at_cut = 1'b0;
-  bit    stagger = 1'b0;
   bit    random_start = 1'b0;
 
+  // reset and cut options of each case
+  int    cases = 0;
+  string case_name[2];
+  int    case_phase[2] = '{0, 0};
+  bit    case_own_phase[2];
+  int    case_first_reset[2] = '{0, 0};
+  int    case_ready_within[2] = '{64, 64};
+  bit    case_fill_at_cut[2];
+  bit    case_all_cuts_filled[2];
+  bit    case_offer_at_reset[2];
+  bit    case_reset_at_answer[2];
+  bit    case_stagger[2];
+  int    case_cuts_filled[2] = '{0, 0};
+  int    case_cuts_tried[2] = '{0, 0};
+
   // case contents
   localparam int EventNone = 0;
   localparam int EventIn = 1;
@@ -103,6 +114,7 @@
   int          out_word[$];
   int          seg_reset_outputs[$];
   bit          seg_joined[$];
+  int          seg_case[$];
   int          segments = 0;
   bit          reset_outputs_listed = 1'b0;
 
@@ -126,6 +138,17 @@
   int          fixed_reports_wanted = 0;
   int          decided_seen = 0;
 
+  // LOSS_COUNT as the output stream gives it
+  int          loss_count = 0;
+  bit          loss_count_known = 1'b1;
+  int          loss_segment = 0;
+  int          loss_word = 0;
+  int          loss_reads_checked = 0;
+  int          loss_reads_open = 0;
+  int          loss_reads_wanted = 0;
+  int          tail_reads_answered = 0;
+  int          tail_reads_lost = 0;
+
   // checker state per segment
   localparam int StateWaiting = 0;
   localparam int StateLive = 1;
@@ -145,8 +168,6 @@
   int  words_sent = 0;
   int  outputs_seen = 0;
   int  resets_done = 0;
-  int  cuts_filled = 0;
-  int  cuts_fill_tried = 0;
   int  send_segment = 0;
   int  accepted_in_segment = 0;
   int  last_output_segment = -1;
@@ -156,6 +177,11 @@
 
   // sink control
   bit  co_hold = 1'b0;
+  bit  answer_wait = 1'b0;
+  bit  answer_held = 1'b0;
+  logic [11:0] answer_index = '0;
+  int  answers_held = 0;
+  int  offers_accepted = 0;
   bit  co_pulse = 1'b0;
   bit  inputs_random = 1'b0;
 
@@ -319,6 +345,7 @@
           cut = seg_in_count[segments - 1];
         end
         seg_joined.push_back(segments > 0 && segments == first_segment);
+        seg_case.push_back(cases);
         if (segments > 0 && (cut < 0 || cut > seg_in_count[segments - 1]))
           fail($sformatf("%s:%0d: cut %0d outside the previous segment's %0d words", path, line_number,
                          cut, seg_in_count[segments - 1]));
@@ -374,6 +401,7 @@
       end
     end
     $fclose(fd);
+    cases++;
 
     if (segments == first_segment) begin
       fail($sformatf("%s holds no segment", path));
@@ -697,9 +725,21 @@
     int rule;
     int first_out;
     int k;
+    int last_word;
     bit listed;
     first_out = seg_out_first[s];
     k = first_out + seg_pos[s];
+
+    // a read request sent last before an input reset is answered or lost in the FIFO
+    if (!seg_complete[s] && s + 1 < segments && seg_cut[s + 1] > 0) begin
+      last_word = seg_cut[s + 1] - 1;
+      if (in_flags[seg_in_first[s] + last_word][4] && in_index[seg_in_first[s] + last_word][11]) begin
+        if (seg_pos[s] > 0 && out_word[k - 1] == last_word)
+          tail_reads_answered++;
+        else
+          tail_reads_lost++;
+      end
+    end
     if (seg_pos[s] < seg_reset_outputs[s])
       fail($sformatf("segment %0d: output of the reset before it missing, expected %s", s,
                      hex_output(out_flags[k], out_index[k], out_csi[k], out_data[k])));
@@ -742,6 +782,65 @@
                    hex_output(flags, index, csi, data)));
   endtask
 
+  // LOSS_COUNT against the loss reports on the output
+  function automatic bit loss_count_write(int s, int w);
+    int g;
+    g = seg_in_first[s] + w;
+    return in_flags[g][4] && in_index[g] === 12'h00f;
+  endfunction
+
+  task automatic loss_count_writes(int s, int limit);
+    while (loss_word < limit) begin
+      if (loss_count_write(s, loss_word)) begin
+        loss_count = 0;
+        loss_count_known = 1'b1;
+      end
+      loss_word++;
+    end
+  endtask
+
+  // After an input reset a write that follows the first word whose output is missing was
+  // discarded in the FIFO. One between the last output and that word may have been carried out,
+  // so the count is unknown until the next write or core reset.
+  task automatic close_loss_segment(int s);
+    int sent;
+    int missing;
+    sent = (s + 1 < segments) ? seg_cut[s + 1] : seg_in_count[s];
+    if (s + 1 < segments && seg_event[s + 1] == EventIn) begin
+      missing = (seg_pos[s] < seg_limit[s]) ? out_word[seg_out_first[s] + seg_pos[s]] : sent;
+      for (; loss_word < sent; loss_word++)
+        if (loss_count_write(s, loss_word) && loss_word < missing)
+          loss_count_known = 1'b0;
+    end else begin
+      loss_count_writes(s, sent);
+    end
+  endtask
+
+  task automatic note_loss_count(int s, int word, logic [5:0] flags, logic [11:0] index, logic [23:0] data);
+    while (loss_segment < s) begin
+      close_loss_segment(loss_segment);
+      loss_segment++;
+      loss_word = 0;
+      if (seg_event[loss_segment] == EventCore || seg_event[loss_segment] == EventBoth) begin
+        loss_count = 0;
+        loss_count_known = 1'b1;
+      end
+    end
+    loss_count_writes(s, word);
+    if (flags === 6'h12) begin
+      if (loss_count < 255)
+        loss_count++;
+    end else if (flags === 6'h10 && index === 12'h80f) begin
+      if (!loss_count_known)
+        loss_reads_open++;
+      else if (data !== 24'(loss_count))
+        fail($sformatf("segment %0d: LOSS_COUNT read by %s returned %06h, after %0d loss reports since the last core reset or write of 0x00f",
+                       s, input_text(s, word), data, loss_count));
+      else
+        loss_reads_checked++;
+    end
+  endtask
+
   task automatic take_output(logic [5:0] flags, logic [11:0] index, logic [7:0] csi, logic [23:0] data);
     int s;
     int k;
@@ -763,12 +862,14 @@
         if (!same_output(k, flags, index, csi, data))
           report_mismatch(s, k, flags, index, csi, data);
         check_symbol(s, k, flags, data);
+        note_loss_count(s, out_word[k], flags, index, data);
         seg_pos[s]++;
         note_output(s, out_word[k]);
         return;
       end
       if (seg_pos[s] < seg_limit[s] && same_output(k, flags, index, csi, data)) begin
         check_symbol(s, k, flags, data);
+        note_loss_count(s, out_word[k], flags, index, data);
         seg_pos[s]++;
         note_output(s, out_word[k]);
         return;
@@ -776,10 +877,12 @@
       if (!seg_complete[s] && !reset_outputs_listed && is_input_loss(flags, index, csi, data)) begin
         close_tail(s, 1'b1);
         head++;
+        note_loss_count(s + 1, -1, flags, index, data);
         return;
       end
       if (seg_pos[s] < seg_limit[s] && out_flags[k] === flags && out_index[k] === index) begin
         report_mismatch(s, k, flags, index, csi, data);
+        note_loss_count(s, out_word[k], flags, index, data);
         seg_pos[s]++;
         note_output(s, out_word[k]);
         return;
@@ -911,6 +1014,11 @@
       #(DriveNs);
       sink_random = step_random(sink_random);
       hold = 1;
+      if (answer_wait && co_valid === 1'b1 && co_flags === 6'h10 && co_index === answer_index) begin
+        answer_wait = 1'b0;
+        answer_held = 1'b1;
+        co_hold = 1'b1;
+      end
       if (inputs_random) begin
         co_ready = sink_random[7];
       end else if (release_request) begin
@@ -927,14 +1035,15 @@
         co_ready = 1'b0;
       end else if (sink_mode == "random") begin
         co_ready = (sink_random[9:8] != 2'd0);
-        hold = 1 + sink_random[11:10];
+        hold = answer_wait ? 1 : 1 + sink_random[11:10];
       end else begin
         co_ready = 1'b1;
       end
 
       // sleep while nothing can change co_ready, which saves a wake-up every cycle
-      if (co_ready === 1'b1 && sink_mode != "random" && !inputs_random && !release_request && !co_pulse && !co_hold)
-        wait (inputs_random || release_request || co_pulse || co_hold);
+      if (co_ready === 1'b1 && sink_mode != "random" && !inputs_random && !release_request && !co_pulse && !co_hold &&
+          !answer_wait)
+        wait (inputs_random || release_request || co_pulse || co_hold || answer_wait);
       else
         repeat (hold - 1) @(posedge core_clk);
     end
@@ -987,7 +1096,7 @@
       if (ci_ready === 1'b1)
         break;
       blocked++;
-      if (co_hold && fill_at_cut && blocked % 16 == 0)
+      if (co_hold && case_fill_at_cut[seg_case[s]] && blocked % 16 == 0)
         co_pulse = 1'b1;
       if (stall_active && ci_valid) begin
         stall_active = 1'b0;
@@ -1011,23 +1120,84 @@
 
   task automatic fill_fifo(int s);
     int waited;
-    cuts_fill_tried++;
+    case_cuts_tried[seg_case[s]]++;
     waited = 0;
     while (ci_ready === 1'b1 && waited < 64) begin
       @(posedge in_clk);
       waited++;
     end
     if (ci_ready === 1'b0)
-      cuts_filled++;
+      case_cuts_filled[seg_case[s]]++;
     else
       $display("note: segment %0d cut with the input FIFO not full", s);
   endtask
 
+  // The answer to a read request sent last before an input reset is held at the output, so the
+  // reset comes while the read is still in the core.
+  task automatic hold_answer(int s, int w);
+    int g;
+    g = seg_in_first[s] + w;
+    if (!in_flags[g][4] || !in_index[g][11]) begin
+      fail($sformatf("segment %0d: reset_at_answer needs a read request before each input reset, not %s", s,
+                     input_text(s, w)));
+      return;
+    end
+    answer_index = in_index[g];
+    answer_held = 1'b0;
+    answer_wait = 1'b1;
+  endtask
+
+  task automatic wait_for_answer(int s);
+    int waited;
+    waited = 0;
+    while (!answer_held && !finished && waited < 4000) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    if (!answer_held) begin
+      answer_wait = 1'b0;
+      fail($sformatf("segment %0d: no answer to %s at the output within 4000 core cycles", s,
+                     input_text(s, seg_cut[s + 1] - 1)));
+    end else begin
+      answers_held++;
+      $display("reset %0d: answer to %s held at the output", resets_done + 1, input_text(s, seg_cut[s + 1] - 1));
+    end
+  endtask
+
+  // a word offered as core_rst_n falls, which ci_ready may still take for up to three in_clk edges
+  task automatic offer_word(int s, int w);
+    int g;
+    bit accepted;
+    g = seg_in_first[s] + w;
+    ci_flags = in_flags[g];
+    ci_index = in_index[g];
+    ci_data = in_data[g];
+    ci_valid = 1'b1;
+    accepted = 1'b0;
+    for (int edge_count = 1; edge_count <= 3 && !accepted; edge_count++) begin
+      @(posedge in_clk);
+      if (ci_ready === 1'b1) begin
+        accepted = 1'b1;
+        words_sent++;
+        offers_accepted++;
+        $display("reset %0d: %s accepted at in_clk edge %0d after core_rst_n fell", resets_done + 1,
+                 input_text(s, w), edge_count);
+      end
+    end
+    if (!accepted)
+      fail($sformatf("segment %0d: %s not accepted in the three in_clk edges after core_rst_n fell", s,
+                     input_text(s, w)));
+    #(DriveNs);
+    idle_inputs();
+  endtask
+
   task automatic apply_reset(int s);
     int phase;
     int limit;
     int event_kind;
+    int options;
     event_kind = seg_event[s];
+    options = seg_case[s - 1];
     if (seg_joined[s])
       drain_segment(s - 1);
     limit = 0;
@@ -1042,8 +1212,13 @@
       return;
     end
 
+    if (event_kind == EventIn && case_reset_at_answer[options])
+      wait_for_answer(s - 1);
+    else if (event_kind == EventCore && case_offer_at_reset[options])
+      repeat (7) @(posedge in_clk);
+
     // a reset falls 0.3 ns before one of the eight core_clk edges that follow the last word
-    phase = (phase_offset + resets_done) % 8;
+    phase = (case_phase[options] + resets_done - case_first_reset[options]) % 8;
     @(posedge core_clk);
     repeat (phase) @(posedge core_clk);
     #(CorePeriodNs - ResetLeadNs);
@@ -1059,11 +1234,11 @@
 
     $display("reset %0d: %0s after input word %0d of segment %0d, phase %0d", resets_done + 1,
              (event_kind == EventIn) ? "input" : (event_kind == EventCore) ? "core" :
-             stagger ? "core, then input" : "both", seg_cut[s], s - 1, phase);
+             case_stagger[options] ? "core, then input" : "both", seg_cut[s], s - 1, phase);
 
     // staggered, the input reset falls two in_clk periods after the core reset
     // rises, while the write side still sees the core reset
-    if (event_kind == EventBoth && stagger) begin
+    if (event_kind == EventBoth && case_stagger[options]) begin
       core_rst_n = 1'b0;
       #(ResetNs);
       core_rst_n = 1'b1;
@@ -1076,24 +1251,32 @@
         in_rst_n = 1'b0;
       if (event_kind == EventCore || event_kind == EventBoth)
         core_rst_n = 1'b0;
+      if (event_kind == EventCore && case_offer_at_reset[options])
+        fork
+          offer_word(s - 1, seg_cut[s] - 1);
+        join_none
       #(ResetNs);
       in_rst_n = 1'b1;
       core_rst_n = 1'b1;
     end
     resets_done++;
+    if (seg_joined[s] && case_own_phase[seg_case[s]])
+      case_first_reset[seg_case[s]] = resets_done;
     co_hold = 1'b0;
+    answer_held = 1'b0;
     first_after_reset = 1'b1;
 
     fork
       begin
         int waited;
         waited = 0;
-        while (ci_ready !== 1'b1 && waited < ready_within) begin
+        while (ci_ready !== 1'b1 && waited < case_ready_within[options]) begin
           @(posedge in_clk);
           waited++;
         end
         if (ci_ready !== 1'b1)
-          fail($sformatf("ci_ready still low %0d in_clk cycles after reset %0d", ready_within, resets_done));
+          fail($sformatf("ci_ready still low %0d in_clk cycles after reset %0d", case_ready_within[options],
+                         resets_done));
         else
           $display("reset %0d: ci_ready high at in_clk edge %0d after the release", resets_done, waited);
       end
@@ -1184,6 +1367,21 @@
     end
   endtask
 
+  // A chained case takes these options with a then_ prefix. Without +then_phase its resets
+  // go on with the first case's phases.
+  task automatic read_case_options(int c, string name, string prefix);
+    case_name[c] = name;
+    case_own_phase[c] = $value$plusargs({prefix, "phase=%d"}, case_phase[c]);
+    if (c > 0 && !case_own_phase[c])
+      case_phase[c] = case_phase[0];
+    void'($value$plusargs({prefix, "ready_within=%d"}, case_ready_within[c]));
+    case_fill_at_cut[c] = $test$plusargs({prefix, "fill_at_cut"});
+    case_all_cuts_filled[c] = $test$plusargs({prefix, "all_cuts_filled"});
+    case_offer_at_reset[c] = $test$plusargs({prefix, "offer_at_reset"});
+    case_reset_at_answer[c] = $test$plusargs({prefix, "reset_at_answer"});
+    case_stagger[c] = $test$plusargs({prefix, "stagger"});
+  endtask
+
   // main sequence
   initial begin
     int total_words;
@@ -1199,17 +1397,14 @@
     run_label = (then_name == "") ? test_name : {test_name, " then ", then_name};
     void'($value$plusargs("period_ns=%f", core_period_ns));
     void'($value$plusargs("seed=%d", seed));
-    void'($value$plusargs("phase=%d", phase_offset));
     void'($value$plusargs("sink=%s", sink_mode));
     void'($value$plusargs("gaps=%d", gap_percent));
     void'($value$plusargs("timeout_us=%d", timeout_us));
     void'($value$plusargs("stall_lead=%d", stall_lead));
     void'($value$plusargs("stalls=%d", stall_limit));
-    void'($value$plusargs("ready_within=%d", ready_within));
     void'($value$plusargs("fixed_reports=%d", fixed_reports_wanted));
-    fill_at_cut = $test$plusargs("fill_at_cut");
+    void'($value$plusargs("loss_reads=%d", loss_reads_wanted));
     random_start = $test$plusargs("random_start");
-    stagger = $test$plusargs("stagger");
     if (sink_mode != "ready" && sink_mode != "random" && sink_mode != "workload") begin
       $error("unknown +sink=%s", sink_mode);
       $display("BENCH FAIL");
@@ -1224,9 +1419,12 @@
     source_random = 32'h9e3779b9 ^ seed;
     sink_random = 32'h7f4a7c15 ^ (seed << 8);
 
+    read_case_options(0, test_name, "");
     load_case({case_dir, "/", test_name, ".vec"});
-    if (then_name != "")
+    if (then_name != "") begin
+      read_case_options(1, then_name, "then_");
       load_case({case_dir, "/", then_name, ".vec"});
+    end
     find_dropping();
     find_symbols();
     if (sink_mode == "workload")
@@ -1266,13 +1464,23 @@
     power_up();
     for (int s = 0; s < segments && !finished; s++) begin
       int send_count;
+      int offered;
+      int options;
+      bit fill;
       send_segment = s;
       accepted_in_segment = 0;
       if (s > 0)
         apply_reset(s);
+      options = seg_case[s];
       send_count = (s + 1 < segments) ? seg_cut[s + 1] : seg_in_count[s];
+      offered = (case_offer_at_reset[options] && s + 1 < segments && seg_event[s + 1] == EventCore &&
+                 send_count > 0) ? 1 : 0;
+      send_count -= offered;
+
+      // The join waits for every output of the first case, so the FIFO is not filled before it.
+      fill = case_fill_at_cut[options] && s + 1 < segments && !seg_joined[s + 1];
       for (int w = 0; w < send_count && !finished; w++) begin
-        if (fill_at_cut && s + 1 < segments && w == ((send_count > 48) ? send_count - 48 : 0))
+        if (fill && w == ((send_count > 48) ? send_count - 48 : 0))
           co_hold = 1'b1;
         if (sink_mode == "workload" && stall_words.size() > 0 && seg_in_first[s] + w == stall_words[0]) begin
           void'(stall_words.pop_front());
@@ -1281,13 +1489,15 @@
             stall_active = 1'b1;
           end
         end
+        if (case_reset_at_answer[options] && s + 1 < segments && seg_event[s + 1] == EventIn && w + 1 == send_count)
+          hold_answer(s, w);
         send_word(s, w, w + 1 == send_count);
       end
       if (stall_active) begin
         stall_active = 1'b0;
         co_hold = 1'b0;
       end
-      if (fill_at_cut && s + 1 < segments) begin
+      if (fill) begin
         co_hold = 1'b1;
         fill_fifo(s);
       end
@@ -1299,8 +1509,27 @@
       fail($sformatf("%0d symbol reports checked against fixed classes, +fixed_reports asks for %0d", fixed_reports,
                      fixed_reports_wanted));
 
-    if (fill_at_cut)
-      $display("cuts with the input FIFO full: %0d of %0d", cuts_filled, cuts_fill_tried);
+    $display("%0d reads of LOSS_COUNT checked against the loss reports before them, %0d not judged",
+             loss_reads_checked, loss_reads_open);
+    if (loss_reads_checked < loss_reads_wanted)
+      fail($sformatf("%0d reads of LOSS_COUNT checked, +loss_reads asks for %0d", loss_reads_checked,
+                     loss_reads_wanted));
+    if (tail_reads_answered + tail_reads_lost > 0)
+      $display("read requests sent last before an input reset: %0d answered, %0d lost in the FIFO",
+               tail_reads_answered, tail_reads_lost);
+    if (case_offer_at_reset[0] || case_offer_at_reset[1])
+      $display("words accepted just after core_rst_n fell: %0d", offers_accepted);
+    if (case_reset_at_answer[0] || case_reset_at_answer[1])
+      $display("input resets with a read answer held at the output: %0d", answers_held);
+
+    for (int c = 0; c < cases; c++) begin
+      if (case_fill_at_cut[c])
+        $display("cuts of %s with the input FIFO full: %0d of %0d", case_name[c], case_cuts_filled[c],
+                 case_cuts_tried[c]);
+      if (case_fill_at_cut[c] && case_all_cuts_filled[c] && case_cuts_filled[c] < case_cuts_tried[c])
+        fail($sformatf("%0d of %0d cuts of %s with the input FIFO full, all_cuts_filled asks for all",
+                       case_cuts_filled[c], case_cuts_tried[c], case_name[c]));
+    end
     if (sink_mode == "workload") begin
       if (drains == 0) begin
         fail("no drain was measured");
