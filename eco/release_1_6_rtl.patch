--- a/rtl/egret_cell_fifo.sv
+++ b/rtl/egret_cell_fifo.sv
@@ -52,18 +52,30 @@
   );
 
   // write side
-  logic [4:0] write_binary;
-  logic [4:0] write_gray;
-  logic [4:0] read_gray;
-  logic [4:0] read_gray_in;
-  logic       read_enabled;
-  logic       read_enabled_in;
-  logic       write_active;
-  logic       write_pointer_clear;
-  logic       write_empty;
-  logic       write_full;
-  logic       write;
-  logic [4:0] write_binary_next;
+  logic [4:0]  write_binary;
+  logic [4:0]  write_gray;
+  logic [4:0]  read_gray;
+  logic [4:0]  read_gray_in;
+  logic        read_enabled;
+  logic        read_enabled_in;
+  logic        write_active;
+  logic        write_pointer_clear;
+  logic        write_empty;
+  logic        write_full;
+  logic        write;
+  logic        write_taken;
+  logic [41:0] write_word;
+  logic [4:0]  write_binary_next;
+  logic [4:0]  write_gray_next;
+  logic [4:0]  write_gray_ahead;
+
+  // Each pointer is one Gray register and its binary count is decoded from
+  // it, so that no start state or partial update leaves two copies apart.
+  function automatic logic [4:0] gray_to_binary(input logic [4:0] gray);
+    for (int i = 4; i >= 0; i--) begin
+      gray_to_binary[i] = ^(gray >> i);
+    end
+  endfunction
 
   egret_sync #(.WIDTH(5)) u_read_pointer_to_in (
     .clock    (in_clock),
@@ -79,24 +91,34 @@
     .data_out (read_enabled_in)
   );
 
-  // The pointer clears only while both domains are in reset, and synchronously,
-  // so that a reset of one domain never moves the Gray code the other samples.
-  // The raw in_reset_n term is masked until its own synchronized level follows.
-  assign write_pointer_clear = !in_reset_n && !in_reset_level_n && !core_reset_seen_n;
+  // The pointer clears only while both domains are in reset, from the two
+  // synchronized levels, so that a reset of one domain never moves the Gray
+  // code the other samples.
+  assign write_pointer_clear = !in_reset_level_n && !core_reset_seen_n;
 
-  assign write_empty = write_gray == read_gray_in;
-  assign write_full = write_gray == {~read_gray_in[4:3], read_gray_in[2:0]};
+  assign write_binary = gray_to_binary(write_gray);
+  assign write_binary_next = write_binary + 5'd1;
+  assign write_gray_next = write_binary_next ^ (write_binary_next >> 1);
+  assign write_gray_ahead = write_taken ? write_gray_next : write_gray;
+  assign write_empty = write_gray_ahead == read_gray_in;
+  assign write_full = write_gray_ahead == {~read_gray_in[4:3], read_gray_in[2:0]};
   assign write_ready = write_active && read_enabled_in && !write_full;
   assign write = write_valid && write_ready;
-  assign write_binary_next = write_binary + 5'd1;
+
+  // A word is taken into write_word and stored a cycle later. write_ready
+  // falls at once with in_reset_n, so write_taken alone samples it, and the
+  // pointers and word gates are enabled only from that register. A reset at
+  // the accepting edge then gives a whole write or none.
+  always_ff @(posedge in_clock) begin
+    write_taken <= write;
+    write_word <= write_data;
+  end
 
   always_ff @(posedge in_clock) begin
     if (write_pointer_clear) begin
-      write_binary <= '0;
       write_gray <= '0;
-    end else if (write) begin
-      write_binary <= write_binary_next;
-      write_gray <= write_binary_next ^ (write_binary_next >> 1);
+    end else if (write_taken) begin
+      write_gray <= write_gray_next;
     end
   end
 
@@ -119,7 +141,7 @@
 
     egret_clock_gate u_word_gate (
       .clock       (in_clock),
-      .enable      (write && write_binary[3:0] == i),
+      .enable      (write_taken && write_binary[3:0] == i),
       .test_enable (test_enable),
       .gated_clock (word_clock)
     );
@@ -127,7 +149,7 @@
     logic [41:0] stored;
 
     always_ff @(posedge word_clock) begin
-      stored <= write_data;
+      stored <= write_word;
     end
 
     assign word[i] = stored;
@@ -136,12 +158,16 @@
   // read side
   logic [4:0] read_binary;
   logic [4:0] read_binary_next;
+  logic [4:0] read_gray_next;
+  logic [4:0] read_binary_ahead;
+  logic [4:0] read_gray_ahead;
   logic [4:0] write_gray_core;
   logic [1:0] input_settle;
   logic       core_release_seen_n;
   logic       read_pointer_clear;
   logic       read_empty;
   logic       read_step;
+  logic       read_taken;
 
   egret_sync #(.WIDTH(5)) u_write_pointer_to_core (
     .clock    (core_clock),
@@ -158,24 +184,33 @@
     .data_out (core_release_seen_n)
   );
 
-  assign read_pointer_clear = !core_reset_n && !core_reset_level_n && !in_reset_seen_n;
+  assign read_pointer_clear = !core_reset_level_n && !in_reset_seen_n;
 
-  assign read_empty = read_gray == write_gray_core;
+  // The pointers move a cycle after the step, from read_taken alone, for the
+  // same reason as on the write side: read and the flush terms are cleared at
+  // once by core_reset_n. Until then the step is counted ahead.
+  assign read_binary = gray_to_binary(read_gray);
+  assign read_binary_next = read_binary + 5'd1;
+  assign read_gray_next = read_binary_next ^ (read_binary_next >> 1);
+  assign read_binary_ahead = read_taken ? read_binary_next : read_binary;
+  assign read_gray_ahead = read_taken ? read_gray_next : read_gray;
+  assign read_empty = read_gray_ahead == write_gray_core;
   assign read_valid = read_enabled && !read_empty;
-  assign read_data = word[read_binary[3:0]];
+  assign read_data = word[read_binary_ahead[3:0]];
   assign input_reset = !in_reset_seen_n;
 
   // the flush moves one Gray code a cycle up to the write pointer
   assign read_step = read_enabled ? read && read_valid : input_settle[1] && !read_empty;
-  assign read_binary_next = read_binary + 5'd1;
+
+  always_ff @(posedge core_clock) begin
+    read_taken <= read_step;
+  end
 
   always_ff @(posedge core_clock) begin
     if (read_pointer_clear) begin
-      read_binary <= '0;
       read_gray <= '0;
-    end else if (read_step) begin
-      read_binary <= read_binary_next;
-      read_gray <= read_binary_next ^ (read_binary_next >> 1);
+    end else if (read_taken) begin
+      read_gray <= read_gray_next;
     end
   end
 
--- a/rtl/egret_config.sv
+++ b/rtl/egret_config.sv
@@ -110,7 +110,7 @@
     .gated_clock (active_clock)
   );
 
-  always_ff @(posedge active_clock or negedge reset_n) begin
+  always_ff @(posedge active_clock) begin
     if (!reset_n) begin
       active_mode <= 8'h01;
       active_csi_floor <= 8'h08;
@@ -253,7 +253,9 @@
   assign restart_reading = restart_busy && restart_count < 5'd16;
   assign restart_time = restart_busy && restart_count == 5'd0;
 
-  always_ff @(posedge clock or negedge reset_n) begin
+  // The restart load and the active copy drive the coefficient memory's
+  // select and address, so they are reset synchronously.
+  always_ff @(posedge clock) begin
     if (!reset_n) begin
       restart_busy <= 1'b0;
       restart_count <= 5'd0;
--- a/rtl/egret_estimator.sv
+++ b/rtl/egret_estimator.sv
@@ -556,7 +556,8 @@
   assign selection_done = selecting && !reading && !compare_valid[0] && !compare_valid[1] && !restart_now
                           && !ending;
 
-  always_ff @(posedge clock or negedge reset_n) begin
+  // reset synchronously, since delay_class_next addresses the coefficient load
+  always_ff @(posedge clock) begin
     if (!reset_n) begin
       doppler_class_next <= 4'd0;
       delay_class_next <= 4'd0;
--- a/rtl/egret_front_end.sv
+++ b/rtl/egret_front_end.sv
@@ -82,7 +82,8 @@
   assign take_word = slot_open && !loss_pending && !input_reset && fifo_valid && room;
   assign fifo_read = take_word;
 
-  always_ff @(posedge clock or negedge reset_n) begin
+  // reset synchronously, since the slot count opens the word stage's gate
+  always_ff @(posedge clock) begin
     if (!reset_n) begin
       slot_count <= 3'd0;
     end else if (take_loss || take_word) begin
@@ -113,7 +114,11 @@
   logic [11:0] word_index;
   logic [23:0] word_data;
 
-  always_ff @(posedge clock or negedge reset_n) begin
+  // Reset synchronously, like every register that feeds the enables and the
+  // select of the coefficient memory and the even-tap holding register, which
+  // keep their contents through a core reset. An asynchronous clear would
+  // change those enables without a clock.
+  always_ff @(posedge clock) begin
     if (!reset_n) begin
       capture_valid <= 1'b0;
       capture_loss <= 1'b0;
@@ -342,7 +347,8 @@
     end
   end
 
-  always_ff @(posedge clock or negedge reset_n) begin
+  // reset synchronously, as the word stage
+  always_ff @(posedge clock) begin
     if (!reset_n) begin
       dropping <= 1'b1;
       in_symbol <= 1'b0;
@@ -437,7 +443,13 @@
   end
 
   assign next_period = cell_period == pilot_period - 7'd1 ? 7'd0 : cell_period + 7'd1;
-  assign next_pilot = cell_type == SYMBOL_DATA && next_period == symbol_pilot_offset;
+  always_comb begin
+    case (cell_type)
+      SYMBOL_DATA: next_pilot = next_period == symbol_pilot_offset;
+      SYMBOL_CLOSING: next_pilot = cell_dx == pilot_dx - 5'd1;
+      default: next_pilot = 1'b0;
+    endcase
+  end
   assign pilots_only = cell_type != SYMBOL_P2 && !cell_decisions;
 
   always_comb begin
