--- a/tb/tcf_tb.sv
+++ b/tb/tcf_tb.sv
@@ -3590,7 +3590,9 @@
     kept = 0;
     dropped = 0;
     completed = 0;
-    for (int step = 0; step < 66; step++) begin
+    // the sweep spans the 62 ns of the read that 66 steps take at a clk of 943 ps, at any period,
+    // so that it reaches past the read's end at 833 ps too
+    for (int step = 0; step * period_ns < 66 * 0.943; step++) begin
       logic [31:0] value;
       logic [31:0] later;
       bit [15:0] count;
