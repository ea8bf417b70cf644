diff -ru a/rtl/tcf_apb.sv b/rtl/tcf_apb.sv
--- a/rtl/tcf_apb.sv
+++ b/rtl/tcf_apb.sv
@@ -37,7 +37,7 @@
   input  logic [3:0]              update_number
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5443_4602;
+  localparam logic [31:0] ID_VALUE = 32'h5443_4603;
 
   localparam int ID = 0;
   localparam int CTRL = 1;
@@ -155,6 +155,11 @@
   assign mapped = (held_address[1:0] == 2'b00) && (word <= 10'(BIST_FAIL));
   assign write = take & mapped & held_write;
 
+  // RESEND_MISS read that ends without an error
+  logic        read_miss;
+
+  assign read_miss = take & mapped & ~held_write & (word == 10'(RESEND_MISS));
+
   // count snapshot, taken by a FRAME_STATUS read that ends without an error
   logic        take_snapshot;
   logic [14:0] snapshot_new;
@@ -227,12 +232,12 @@
     end
   end
 
-  // resend misses, a clear wins over a miss at the same edge
+  // resend misses, cleared by a served read; a miss at that edge starts the new count
   always_ff @(posedge clk) begin
     if (core_reset) begin
       miss_count <= '0;
-    end else if (write && word == 10'(RESEND_MISS)) begin
-      miss_count <= '0;
+    end else if (read_miss) begin
+      miss_count <= {15'd0, resend_miss};
     end else if (resend_miss && miss_count != 16'hffff) begin
       miss_count <= miss_count + 1'b1;
     end
