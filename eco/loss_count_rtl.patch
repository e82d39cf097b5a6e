--- a/rtl/egret_cet.sv
+++ b/rtl/egret_cet.sv
@@ -86,6 +86,7 @@
   logic [3:0]  coefficient_load_index;
   logic        restart_load;
   logic        restart_busy;
+  logic        loss_entry;
   logic [4:0]  output_free;
   logic        entry_valid;
   entry_t      entry;
@@ -122,6 +123,7 @@
     .restart_load           (restart_load),
     .restart_busy           (restart_busy),
     .entry_valid            (entry_valid),
+    .loss_entry             (loss_entry),
     .entry                  (entry)
   );
 
@@ -164,6 +166,7 @@
     .coefficient_load_index (coefficient_load_index),
     .restart_load           (restart_load),
     .restart_busy           (restart_busy),
+    .loss_entry             (loss_entry),
     .coefficient_valid      (coefficient_valid),
     .coefficient_index      (coefficient_index),
     .coefficient_word       (coefficient_word),
--- a/rtl/egret_config.sv
+++ b/rtl/egret_config.sv
@@ -24,6 +24,7 @@
   input  logic [3:0]  coefficient_load_index,
   input  logic        restart_load,
   output logic        restart_busy,
+  input  logic        loss_entry,
 
   output logic        coefficient_valid,
   output logic [3:0]  coefficient_index,
@@ -418,8 +419,27 @@
     end
   end
 
+  // LOSS_COUNT
+  logic [7:0] loss_read_count;
+  logic [7:0] loss_stage_value;
+
+  egret_loss_count u_loss_count (
+    .clock        (clock),
+    .reset_n      (reset_n),
+    .loss_entry   (loss_entry),
+    .access_valid (access_valid),
+    .access_index (access_index),
+    .read_count   (loss_read_count)
+  );
+
+  egret_loss_merge u_loss_merge (
+    .read_value  (read_value[7:0]),
+    .read_count  (loss_read_count),
+    .stage_value (loss_stage_value)
+  );
+
   always_ff @(posedge clock) begin
-    read_stage <= read_value;
+    read_stage <= {read_value[15:8], loss_stage_value};
   end
 
   always_ff @(posedge clock or negedge reset_n) begin
--- a/rtl/egret_front_end.sv
+++ b/rtl/egret_front_end.sv
@@ -32,6 +32,7 @@
   input  logic        restart_busy,
 
   output logic        entry_valid,
+  output logic        loss_entry,
   output egret_pkg::entry_t entry
 );
 
@@ -538,6 +539,7 @@
   logic   issue;
 
   assign holding = stage_valid[1] && restart_busy;
+  assign loss_entry = stage_valid[0] && first_stage_entry.kind == ENTRY_LOSS;
   assign issue = stage_valid[1] && !restart_busy;
 
   always_ff @(posedge clock or negedge reset_n) begin
--- /dev/null
+++ b/rtl/egret_loss_count.sv
@@ -0,0 +1,64 @@
+module egret_loss_count (
+  input  logic        clock,
+  input  logic        reset_n,
+
+  input  logic        loss_entry,
+  input  logic        access_valid,
+  input  logic [11:0] access_index,
+
+  output logic [7:0]  read_count
+);
+
+  localparam logic [10:0] ADDRESS = 11'h00f;
+
+  logic [7:0] count;
+  logic       low_carry;
+  logic       full;
+  logic       step;
+  logic       hit;
+  logic       clear;
+  logic       read_hit;
+
+  assign hit = access_index[10:0] == ADDRESS;
+  assign clear = access_valid && !access_index[11] && hit;
+
+  // The carry out of the low half and the full flag are registered from the
+  // count, because the spares of the change lie far apart. The count changes
+  // at most once in a slot of eight cycles, so both are up to date before its
+  // next change.
+  always_ff @(posedge clock or negedge reset_n) begin
+    if (!reset_n) begin
+      low_carry <= 1'b0;
+      full <= 1'b0;
+    end else begin
+      low_carry <= &count[3:0];
+      full <= &count;
+    end
+  end
+
+  assign step = loss_entry && !full;
+
+  always_ff @(posedge clock or negedge reset_n) begin
+    if (!reset_n) begin
+      count <= 8'd0;
+    end else if (clear) begin
+      count <= 8'd0;
+    end else if (step) begin
+      count[3:0] <= count[3:0] + 4'd1;
+      if (low_carry) begin
+        count[7:4] <= count[7:4] + 4'd1;
+      end
+    end
+  end
+
+  // The decode is taken with every read request, as the read address is, so
+  // that one compare serves the write and the read.
+  always_ff @(posedge clock) begin
+    if (access_valid && access_index[11]) begin
+      read_hit <= hit;
+    end
+  end
+
+  assign read_count = read_hit ? count : 8'h00;
+
+endmodule
--- /dev/null
+++ b/rtl/egret_loss_merge.sv
@@ -0,0 +1,12 @@
+// The count joins the released answer by one OR gate a bit, in a module of its
+// own, so that synthesis keeps the released read decode as it is.
+module egret_loss_merge (
+  input  logic [7:0] read_value,
+  input  logic [7:0] read_count,
+  output logic [7:0] stage_value
+);
+
+  // every other address reads 0 in these bits of its answer
+  assign stage_value = read_value | read_count;
+
+endmodule
