--- a/rtl/tcf_apb.sv
+++ b/rtl/tcf_apb.sv
@@ -37,7 +37,7 @@
   input  logic [3:0]              update_number
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5443_4603;
+  localparam logic [31:0] ID_VALUE = 32'h5443_4604;
 
   localparam int ID = 0;
   localparam int CTRL = 1;
--- a/rtl/tcf_counters.sv
+++ b/rtl/tcf_counters.sv
@@ -65,6 +65,7 @@
   logic        event_sof;
   logic        event_last;
   logic        event_hit;
+  logic [2:0]  event_hit_index;
   logic [3:0]  event_frame;
   delta_t      event_delta [CLASSES];
   logic        take_back;
@@ -92,6 +93,7 @@
       event_sof <= leave_header[11];
       event_last <= (leave_header[9:3] == 7'd127) && (leave_header[2:0] == 3'd7);
       event_hit <= leave_hit;
+      event_hit_index <= leave_hit_index;
       event_frame <= leave_header[15:12];
       for (int c = 0; c < CLASSES; c++) begin
         event_delta[c] <= delta_t'({1'b0, beat_counts[c]}) - delta_t'({1'b0, taken[c]});
@@ -108,7 +110,6 @@
   frame_count_t running_sum [CLASSES];
   frame_count_t latched_sum [CLASSES];
   logic         running_match;
-  logic         latched_match;
   logic         start_frame;
   logic         count_running;
   logic         latch_running;
@@ -116,15 +117,68 @@
   logic         correct_latched;
 
   assign running_match = running_active && (event_frame == running_frame);
-  assign latched_match = latched_valid && (event_frame == latched_frame);
 
   assign start_frame = event_valid & event_original & event_sof;
   assign count_running = event_valid & event_original & ~event_sof & running_match;
   assign latch_running = count_running & event_last;
-  assign correct_running = event_valid & ~event_original & event_hit & running_match;
-  assign correct_latched = event_valid & ~event_original & event_hit & ~running_match & latched_match;
 
-  // both sums are formed before the frame match selects one
+  // Where the counts of each window entry were added, entry 0 the newest. A resend corrects
+  // the counts that hold the entry it hits, so a frame number that repeats, or an entry that
+  // was never counted, cannot send its correction to the wrong counts.
+  localparam logic [1:0] COUNTED_NONE = 2'd0;
+  localparam logic [1:0] COUNTED_RUNNING = 2'd1;
+  localparam logic [1:0] COUNTED_LATCHED = 2'd2;
+
+  logic [1:0] counted [WINDOW_DEPTH];
+  logic [1:0] hit_counted;
+  logic [1:0] event_counted;
+  logic [1:0] aged [WINDOW_DEPTH];
+
+  assign hit_counted = counted[event_hit_index];
+  assign correct_running = event_valid & ~event_original & event_hit & (hit_counted == COUNTED_RUNNING);
+  assign correct_latched = event_valid & ~event_original & event_hit & (hit_counted == COUNTED_LATCHED);
+
+  always_comb begin
+    if (latch_running || correct_latched) begin
+      event_counted = COUNTED_LATCHED;
+    end else if (start_frame || count_running || correct_running) begin
+      event_counted = COUNTED_RUNNING;
+    end else begin
+      event_counted = COUNTED_NONE;
+    end
+  end
+
+  // a new frame drops the running counts, and a latch moves them over the latched ones
+  always_comb begin
+    for (int i = 0; i < WINDOW_DEPTH; i++) begin
+      aged[i] = counted[i];
+      if (start_frame && counted[i] == COUNTED_RUNNING) begin
+        aged[i] = COUNTED_NONE;
+      end
+      if (latch_running) begin
+        if (counted[i] == COUNTED_RUNNING) begin
+          aged[i] = COUNTED_LATCHED;
+        end else if (counted[i] == COUNTED_LATCHED) begin
+          aged[i] = COUNTED_NONE;
+        end
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      for (int i = 0; i < WINDOW_DEPTH; i++) begin
+        counted[i] <= COUNTED_NONE;
+      end
+    end else if (event_valid) begin
+      counted[0] <= event_counted;
+      for (int i = 1; i < WINDOW_DEPTH; i++) begin
+        counted[i] <= aged[i-1];
+      end
+    end
+  end
+
+  // both sums are formed before the event selects one
   always_comb begin
     for (int c = 0; c < CLASSES; c++) begin
       change[c] = 15'(event_delta[c]);
