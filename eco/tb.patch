--- a/tb/egret_cet_tb.sv
+++ b/tb/egret_cet_tb.sv
@@ -120,6 +120,10 @@
   int          symbol_data_seen[$];
   int          symbol_decided[$];
   int          reports_checked = 0;
+  logic [8:0]  symbol_default_class[$];
+  bit          symbol_restarted[$];
+  int          fixed_reports = 0;
+  int          fixed_reports_wanted = 0;
   int          decided_seen = 0;
 
   // checker state per segment
@@ -430,6 +434,7 @@
     logic [7:0]  written_mode;
     logic [12:0] written_frame;
     logic [3:0]  written_acquisition;
+    logic [8:0]  written_default_class;
     logic [7:0]  mode;
     logic [12:0] frame;
     logic [3:0]  acquisition;
@@ -447,6 +452,7 @@
         written_mode = 8'h01;
         written_frame = 13'h0040;
         written_acquisition = 4'd2;
+        written_default_class = 9'h000;
         mode = written_mode;
         frame = written_frame;
         acquisition = written_acquisition;
@@ -479,6 +485,8 @@
             written_frame = in_data[g][12:0];
           else if (!index[11] && index[10:0] == 11'h002)
             written_acquisition = in_data[g][3:0];
+          else if (!index[11] && index[10:0] == 11'h005)
+            written_default_class = in_data[g][8:0];
           continue;
         end
 
@@ -541,6 +549,8 @@
             decided_yet = 1'b1;
           symbol_data_seen.push_back(0);
           symbol_decided.push_back(0);
+          symbol_default_class.push_back(written_default_class);
+          symbol_restarted.push_back(restart);
           open = 1'b1;
         end
         in_symbol[g] = symbol;
@@ -558,6 +568,8 @@
   task automatic check_symbol(int s, int k, logic [5:0] flags, logic [23:0] data);
     int g;
     int symbol;
+    bit fixed_now;
+    bit fixed_before;
     if (out_word[k] < 0)
       return;
     g = seg_in_first[s] + out_word[k];
@@ -585,6 +597,18 @@
         fail($sformatf("segment %0d: symbol report %06h after %s, expected acquisition %0d and kind %0d for n %0d",
                        s, data, input_text(s, out_word[k]), symbol_n[symbol] < symbol_first_n[symbol],
                        symbol_kind[symbol], symbol_n[symbol]));
+
+      // classes under FIXED
+      fixed_now = symbol_default_class[symbol][8];
+      fixed_before = symbol > 0 && !symbol_restarted[symbol] && symbol_default_class[symbol - 1][8];
+      if (fixed_now || fixed_before)
+        fixed_reports++;
+      if (fixed_now && data[15:8] !== symbol_default_class[symbol][7:0])
+        fail($sformatf("segment %0d: symbol report %06h after %s, expected next classes %02h, which are fixed",
+                       s, data, input_text(s, out_word[k]), symbol_default_class[symbol][7:0]));
+      if (fixed_before && data[7:0] !== symbol_default_class[symbol - 1][7:0])
+        fail($sformatf("segment %0d: symbol report %06h after %s, expected used classes %02h, fixed in the symbol before",
+                       s, data, input_text(s, out_word[k]), symbol_default_class[symbol - 1][7:0]));
     end
   endtask
 
@@ -1182,6 +1206,7 @@
     void'($value$plusargs("stall_lead=%d", stall_lead));
     void'($value$plusargs("stalls=%d", stall_limit));
     void'($value$plusargs("ready_within=%d", ready_within));
+    void'($value$plusargs("fixed_reports=%d", fixed_reports_wanted));
     fill_at_cut = $test$plusargs("fill_at_cut");
     random_start = $test$plusargs("random_start");
     stagger = $test$plusargs("stagger");
@@ -1269,6 +1294,10 @@
     end
     wait_for_drain();
     check_decision_start();
+    $display("%0d symbol reports checked against fixed classes", fixed_reports);
+    if (fixed_reports < fixed_reports_wanted)
+      fail($sformatf("%0d symbol reports checked against fixed classes, +fixed_reports asks for %0d", fixed_reports,
+                     fixed_reports_wanted));
 
     if (fill_at_cut)
       $display("cuts with the input FIFO full: %0d of %0d", cuts_filled, cuts_fill_tried);
