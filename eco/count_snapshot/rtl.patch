diff -ru a/rtl/tcf.sv b/rtl/tcf.sv
--- a/rtl/tcf.sv
+++ b/rtl/tcf.sv
@@ -72,6 +72,7 @@
   logic [14:0]             count_new;
   logic [14:0]             count_transient;
   logic [14:0]             count_stable;
+  logic [3:0]              update_number;
   logic                    input_empty;
   logic                    sequencer_idle;
   logic                    output_empty;
@@ -109,7 +110,8 @@
     .latched_valid     (latched_valid),
     .count_new         (count_new),
     .count_transient   (count_transient),
-    .count_stable      (count_stable)
+    .count_stable      (count_stable),
+    .update_number     (update_number)
   );
 
   logic                    bist_en;
@@ -502,7 +504,8 @@
     .count_transient (count_transient),
     .count_stable    (count_stable),
     .latched_frame   (latched_frame),
-    .latched_valid   (latched_valid)
+    .latched_valid   (latched_valid),
+    .update_number   (update_number)
   );
 
   // the top's own chains are stitched in the layout
diff -ru a/rtl/tcf_apb.sv b/rtl/tcf_apb.sv
--- a/rtl/tcf_apb.sv
+++ b/rtl/tcf_apb.sv
@@ -33,10 +33,11 @@
   input  logic                    latched_valid,
   input  logic [14:0]             count_new,
   input  logic [14:0]             count_transient,
-  input  logic [14:0]             count_stable
+  input  logic [14:0]             count_stable,
+  input  logic [3:0]              update_number
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5443_4601;
+  localparam logic [31:0] ID_VALUE = 32'h5443_4602;
 
   localparam int ID = 0;
   localparam int CTRL = 1;
@@ -154,6 +155,29 @@
   assign mapped = (held_address[1:0] == 2'b00) && (word <= 10'(BIST_FAIL));
   assign write = take & mapped & held_write;
 
+  // count snapshot, taken by a FRAME_STATUS read that ends without an error
+  logic        take_snapshot;
+  logic [14:0] snapshot_new;
+  logic [14:0] snapshot_transient;
+  logic [14:0] snapshot_stable;
+  logic [3:0]  snapshot_update;
+
+  assign take_snapshot = take & mapped & ~held_write & (word == 10'(FRAME_STATUS));
+
+  always_ff @(posedge clk) begin
+    if (core_reset) begin
+      snapshot_new <= '0;
+      snapshot_transient <= '0;
+      snapshot_stable <= '0;
+      snapshot_update <= '0;
+    end else if (take_snapshot) begin
+      snapshot_new <= count_new;
+      snapshot_transient <= count_transient;
+      snapshot_stable <= count_stable;
+      snapshot_update <= update_number;
+    end
+  end
+
   always_comb begin
     case (word)
       10'(ID):              read_value = ID_VALUE;
@@ -161,10 +185,10 @@
       10'(STATUS):          read_value = {28'd0, bist_pass, bist_done, bist_busy, idle};
       10'(WINDOW):          read_value = {16'd0, win_slope, win_base};
       10'(RESEND_MISS):     read_value = {16'd0, miss_count};
-      10'(FRAME_STATUS):    read_value = {27'd0, latched_valid, latched_frame};
-      10'(COUNT_NEW):       read_value = {17'd0, count_new};
-      10'(COUNT_TRANSIENT): read_value = {17'd0, count_transient};
-      10'(COUNT_STABLE):    read_value = {17'd0, count_stable};
+      10'(FRAME_STATUS):    read_value = {12'd0, update_number, 11'd0, latched_valid, latched_frame};
+      10'(COUNT_NEW):       read_value = {12'd0, snapshot_update, 1'b0, snapshot_new};
+      10'(COUNT_TRANSIENT): read_value = {12'd0, snapshot_update, 1'b0, snapshot_transient};
+      10'(COUNT_STABLE):    read_value = {12'd0, snapshot_update, 1'b0, snapshot_stable};
       10'(BIST_FAIL):       read_value = bist_fail;
       default:              read_value = '0;
     endcase
diff -ru a/rtl/tcf_counters.sv b/rtl/tcf_counters.sv
--- a/rtl/tcf_counters.sv
+++ b/rtl/tcf_counters.sv
@@ -14,7 +14,8 @@
   output logic [14:0]            count_transient,
   output logic [14:0]            count_stable,
   output logic [3:0]             latched_frame,
-  output logic                   latched_valid
+  output logic                   latched_valid,
+  output logic [3:0]             update_number
 );
 
   localparam int ECHOES = 2 * SLICES;
@@ -169,6 +170,16 @@
     end
   end
 
+  // update number of the latched counts; 0 only from a core reset to the first latch, so
+  // that a reset between two register reads never gives matching numbers
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      update_number <= '0;
+    end else if (latch_running || correct_latched) begin
+      update_number <= (update_number == 4'd15) ? 4'd1 : update_number + 4'd1;
+    end
+  end
+
   assign count_new = latched[0];
   assign count_transient = latched[1];
   assign count_stable = latched[2];
