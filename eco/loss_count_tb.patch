--- a/tb/egret_cet_tb.sv
+++ b/tb/egret_cet_tb.sv
@@ -79,6 +79,9 @@
   bit    fill_at_cut = 1'b0;
   bit    stagger = 1'b0;
   bit    random_start = 1'b0;
+  bit    offer_at_reset = 1'b0;
+  bit    reset_at_answer = 1'b0;
+  bit    all_cuts_filled = 1'b0;
 
   // case contents
   localparam int EventNone = 0;
@@ -126,6 +129,17 @@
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
@@ -156,6 +170,11 @@
 
   // sink control
   bit  co_hold = 1'b0;
+  bit  answer_wait = 1'b0;
+  bit  answer_held = 1'b0;
+  logic [11:0] answer_index = '0;
+  int  answers_held = 0;
+  int  offers_accepted = 0;
   bit  co_pulse = 1'b0;
   bit  inputs_random = 1'b0;
 
@@ -697,9 +716,21 @@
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
@@ -742,6 +773,65 @@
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
@@ -763,12 +853,14 @@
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
@@ -776,10 +868,12 @@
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
@@ -911,6 +1005,11 @@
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
@@ -927,14 +1026,15 @@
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
@@ -1023,6 +1123,65 @@
       $display("note: segment %0d cut with the input FIFO not full", s);
   endtask
 
+  // The answer to a read request sent last before an input reset is held at the output, so the
+  // reset comes while the read is still in the core.
+  task automatic hold_answer(int s, int w);
+    int g;
+    g = seg_in_first[s] + w;
+    if (!in_flags[g][4] || !in_index[g][11]) begin
+      fail($sformatf("segment %0d: +reset_at_answer needs a read request before each input reset, not %s", s,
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
@@ -1042,6 +1201,11 @@
       return;
     end
 
+    if (event_kind == EventIn && reset_at_answer)
+      wait_for_answer(s - 1);
+    else if (event_kind == EventCore && offer_at_reset)
+      repeat (7) @(posedge in_clk);
+
     // a reset falls 0.3 ns before one of the eight core_clk edges that follow the last word
     phase = (phase_offset + resets_done) % 8;
     @(posedge core_clk);
@@ -1076,12 +1240,17 @@
         in_rst_n = 1'b0;
       if (event_kind == EventCore || event_kind == EventBoth)
         core_rst_n = 1'b0;
+      if (event_kind == EventCore && offer_at_reset)
+        fork
+          offer_word(s - 1, seg_cut[s] - 1);
+        join_none
       #(ResetNs);
       in_rst_n = 1'b1;
       core_rst_n = 1'b1;
     end
     resets_done++;
     co_hold = 1'b0;
+    answer_held = 1'b0;
     first_after_reset = 1'b1;
 
     fork
@@ -1207,7 +1376,11 @@
     void'($value$plusargs("stalls=%d", stall_limit));
     void'($value$plusargs("ready_within=%d", ready_within));
     void'($value$plusargs("fixed_reports=%d", fixed_reports_wanted));
+    void'($value$plusargs("loss_reads=%d", loss_reads_wanted));
     fill_at_cut = $test$plusargs("fill_at_cut");
+    all_cuts_filled = $test$plusargs("all_cuts_filled");
+    offer_at_reset = $test$plusargs("offer_at_reset");
+    reset_at_answer = $test$plusargs("reset_at_answer");
     random_start = $test$plusargs("random_start");
     stagger = $test$plusargs("stagger");
     if (sink_mode != "ready" && sink_mode != "random" && sink_mode != "workload") begin
@@ -1266,11 +1439,14 @@
     power_up();
     for (int s = 0; s < segments && !finished; s++) begin
       int send_count;
+      int offered;
       send_segment = s;
       accepted_in_segment = 0;
       if (s > 0)
         apply_reset(s);
       send_count = (s + 1 < segments) ? seg_cut[s + 1] : seg_in_count[s];
+      offered = (offer_at_reset && s + 1 < segments && seg_event[s + 1] == EventCore && send_count > 0) ? 1 : 0;
+      send_count -= offered;
       for (int w = 0; w < send_count && !finished; w++) begin
         if (fill_at_cut && s + 1 < segments && w == ((send_count > 48) ? send_count - 48 : 0))
           co_hold = 1'b1;
@@ -1281,6 +1457,8 @@
             stall_active = 1'b1;
           end
         end
+        if (reset_at_answer && s + 1 < segments && seg_event[s + 1] == EventIn && w + 1 == send_count)
+          hold_answer(s, w);
         send_word(s, w, w + 1 == send_count);
       end
       if (stall_active) begin
@@ -1299,8 +1477,24 @@
       fail($sformatf("%0d symbol reports checked against fixed classes, +fixed_reports asks for %0d", fixed_reports,
                      fixed_reports_wanted));
 
+    $display("%0d reads of LOSS_COUNT checked against the loss reports before them, %0d not judged",
+             loss_reads_checked, loss_reads_open);
+    if (loss_reads_checked < loss_reads_wanted)
+      fail($sformatf("%0d reads of LOSS_COUNT checked, +loss_reads asks for %0d", loss_reads_checked,
+                     loss_reads_wanted));
+    if (tail_reads_answered + tail_reads_lost > 0)
+      $display("read requests sent last before an input reset: %0d answered, %0d lost in the FIFO",
+               tail_reads_answered, tail_reads_lost);
+    if (offer_at_reset)
+      $display("words accepted just after core_rst_n fell: %0d", offers_accepted);
+    if (reset_at_answer)
+      $display("input resets with a read answer held at the output: %0d", answers_held);
+
     if (fill_at_cut)
       $display("cuts with the input FIFO full: %0d of %0d", cuts_filled, cuts_fill_tried);
+    if (fill_at_cut && all_cuts_filled && cuts_filled < cuts_fill_tried)
+      fail($sformatf("%0d of %0d cuts with the input FIFO full, +all_cuts_filled asks for all", cuts_filled,
+                     cuts_fill_tried));
     if (sink_mode == "workload") begin
       if (drains == 0) begin
         fail("no drain was measured");
