--- a/rtl/egret_cet.sv
+++ b/rtl/egret_cet.sv
@@ -77,11 +77,11 @@
   logic [3:0]  written_acquisition;
   logic [7:0]  written_csi_floor;
   logic [11:0] written_min_terms;
-  logic [7:0]  written_default_class;
+  logic [8:0]  written_default_class;
   logic [7:0]  active_mode;
   logic [7:0]  active_csi_floor;
   logic [11:0] active_min_terms;
-  logic [7:0]  active_default_class;
+  logic [8:0]  active_default_class;
   logic        coefficient_load;
   logic [3:0]  coefficient_load_index;
   logic        restart_load;
--- a/rtl/egret_config.sv
+++ b/rtl/egret_config.sv
@@ -14,11 +14,11 @@
   output logic [3:0]  written_acquisition,
   output logic [7:0]  written_csi_floor,
   output logic [11:0] written_min_terms,
-  output logic [7:0]  written_default_class,
+  output logic [8:0]  written_default_class,
   output logic [7:0]  active_mode,
   output logic [7:0]  active_csi_floor,
   output logic [11:0] active_min_terms,
-  output logic [7:0]  active_default_class,
+  output logic [8:0]  active_default_class,
 
   input  logic        coefficient_load,
   input  logic [3:0]  coefficient_load_index,
@@ -76,7 +76,7 @@
       written_acquisition <= 4'h2;
       written_csi_floor <= 8'h08;
       written_min_terms <= 12'h020;
-      written_default_class <= 8'h00;
+      written_default_class <= 9'h000;
     end else begin
       if (address == 11'h000) begin
         written_mode <= access_data[7:0];
@@ -94,7 +94,7 @@
         written_min_terms <= access_data[11:0];
       end
       if (address == 11'h005) begin
-        written_default_class <= access_data[7:0];
+        written_default_class <= access_data[8:0];
       end
     end
   end
@@ -114,7 +114,7 @@
       active_mode <= 8'h01;
       active_csi_floor <= 8'h08;
       active_min_terms <= 12'h020;
-      active_default_class <= 8'h00;
+      active_default_class <= 9'h000;
     end else begin
       active_mode <= written_mode;
       active_csi_floor <= written_csi_floor;
@@ -278,11 +278,16 @@
   assign ram_select = tap_access || load_reading;
   assign ram_write = tap_access && !access_index[11];
 
+  // fixed classes replace the selected ones in the next symbol's load
+  logic [3:0] load_delay_class;
+
+  assign load_delay_class = active_default_class[8] ? active_default_class[7:4] : delay_class_next;
+
   always_comb begin
     if (restart_reading) begin
       ram_address = {active_default_class[7:4], restart_count[3:0]};
     end else if (coefficient_load) begin
-      ram_address = {delay_class_next, coefficient_load_index};
+      ram_address = {load_delay_class, coefficient_load_index};
     end else begin
       ram_address = address[8:1];
     end
@@ -336,7 +341,7 @@
   end
 
   assign time_load = time_pending || restart_time;
-  assign time_class = restart_time ? active_default_class[3:0] : doppler_class_next;
+  assign time_class = restart_time || active_default_class[8] ? active_default_class[3:0] : doppler_class_next;
 
   // One class multiplexer serves the time load and register reads, which
   // never fall in the same cycle because their slots are eight cycles apart.
@@ -395,7 +400,7 @@
         3'd2: read_value = {12'h000, written_acquisition};
         3'd3: read_value = {8'h00, written_csi_floor};
         3'd4: read_value = {4'h0, written_min_terms};
-        default: read_value = {8'h00, written_default_class};
+        default: read_value = {7'h00, written_default_class};
       endcase
     end else if (read_address >= 11'h006 && read_address <= 11'h009) begin
       case (read_address[1:0])
--- a/rtl/egret_estimator.sv
+++ b/rtl/egret_estimator.sv
@@ -545,6 +545,13 @@
   logic [3:0] delay_used;
   logic [3:0] doppler_reported;
   logic [3:0] delay_reported;
+  logic [3:0] doppler_following;
+  logic [3:0] delay_following;
+  logic       selection_fixed;
+
+  // a symbol with fixed classes is followed by its default classes
+  assign doppler_following = entry.classes_fixed ? entry.default_doppler_class : doppler_class_next;
+  assign delay_following = entry.classes_fixed ? entry.default_delay_class : delay_class_next;
 
   assign selection_done = selecting && !reading && !compare_valid[0] && !compare_valid[1] && !restart_now
                           && !ending;
@@ -570,10 +577,14 @@
         delay_used <= delay_reported;
       end
       if (cell_slot[0] && entry.flags[1]) begin
-        doppler_reported <= doppler_class_next;
-        delay_reported <= delay_class_next;
+        doppler_reported <= doppler_following;
+        delay_reported <= delay_following;
       end
-      if (selection_done) begin
+      if (cell_slot[0] && entry.flags[1] && entry.classes_fixed) begin
+        doppler_class_next <= entry.default_doppler_class;
+        delay_class_next <= entry.default_delay_class;
+      end
+      if (selection_done && !selection_fixed) begin
         if (time_ready) begin
           doppler_class_next <= count_ones(time_above);
         end
@@ -584,6 +595,16 @@
     end
   end
 
+  // The selection after a symbol with fixed classes keeps them, so that
+  // selection resumes from the fixed classes once the bit clears.
+  always_ff @(posedge clock or negedge reset_n) begin
+    if (!reset_n) begin
+      selection_fixed <= 1'b0;
+    end else if (cell_slot[0] && entry.flags[1]) begin
+      selection_fixed <= entry.classes_fixed;
+    end
+  end
+
   // The next entry's threshold write is applied 8 cycles after the end cell
   // leaves, so no read may come later. The check is armed by the first reset.
   logic       read_check_armed = 1'b0;
@@ -619,7 +640,7 @@
   );
 
   always_ff @(posedge report_clock) begin
-    report_data <= {5'd0, entry.symbol_type, entry.acquisition, delay_class_next, doppler_class_next,
+    report_data <= {5'd0, entry.symbol_type, entry.acquisition, delay_following, doppler_following,
                     delay_used, doppler_used};
   end
 
--- a/rtl/egret_front_end.sv
+++ b/rtl/egret_front_end.sv
@@ -21,11 +21,11 @@
   input  logic [3:0]  written_acquisition,
   input  logic [7:0]  written_csi_floor,
   input  logic [11:0] written_min_terms,
-  input  logic [7:0]  written_default_class,
+  input  logic [8:0]  written_default_class,
   input  logic [7:0]  active_mode,
   input  logic [7:0]  active_csi_floor,
   input  logic [11:0] active_min_terms,
-  input  logic [7:0]  active_default_class,
+  input  logic [8:0]  active_default_class,
   output logic        coefficient_load,
   output logic [3:0]  coefficient_load_index,
   output logic        restart_load,
@@ -163,7 +163,7 @@
   logic [7:0]  mode;
   logic [7:0]  csi_floor;
   logic [11:0] min_terms;
-  logic [7:0]  default_class;
+  logic [8:0]  default_class;
 
   always_comb begin
     if (symbol_start) begin
@@ -521,6 +521,7 @@
       word_entry.min_terms = min_terms;
       word_entry.default_doppler_class = default_class[3:0];
       word_entry.default_delay_class = default_class[7:4];
+      word_entry.classes_fixed = default_class[8];
     end
   end
 
--- a/rtl/egret_pkg.sv
+++ b/rtl/egret_pkg.sv
@@ -31,6 +31,8 @@
 
   // one input word on its way from the front end through the core
   typedef struct packed {
+    // first, at the top of the word, so that every older field keeps its bits
+    logic        classes_fixed;
     entry_kind_t kind;
     logic [23:0] data;
     logic [11:0] index;
