--- a/tb/tcf_model.sv
+++ b/tb/tcf_model.sv
@@ -20,7 +20,7 @@
   localparam bit [11:0] ADDR_COUNT_STABLE = 12'h020;
   localparam bit [11:0] ADDR_BIST_FAIL = 12'h024;
 
-  localparam bit [31:0] ID_VALUE = 32'h5443_4603;
+  localparam bit [31:0] ID_VALUE = 32'h5443_4604;
   localparam bit [31:0] STATUS_RESET = 32'h0000_0001;
   localparam bit [31:0] WINDOW_RESET = 32'h0000_1410;
   localparam bit [31:0] UPDATE_FIELD = 32'h000F_0000;
@@ -288,8 +288,9 @@
       return -1;
     endfunction
 
-    // A resend that hits an entry whose counts never reached the counters it
-    // would correct leaves the counts open, so the stimulus avoids it.
+    // The random stimulus keeps to resends whose hit entry is held by the counts
+    // of their frame number, so that its beats stay as they were. The count tests
+    // send the others directly.
     function bit resend_is_safe(bit [15:0] header);
       int hit;
       int target;
@@ -513,18 +514,21 @@
           end
         end
       end else if (hit >= 0) begin
-        target = correction_epoch(frame);
-        if (running_active && frame == running_frame) begin
+        // A hit corrects the counts that still hold its entry, whatever the frame
+        // number, since a repeated frame can be running while its namesake is latched.
+        target = window[hit].epoch;
+        if (target != 0 && running_active && target == running_epoch) begin
           for (int i = 0; i < 3; i++) begin
             running[i] += entry.counts[i] - window[hit].counts[i];
           end
-        end else if (latched_valid && frame == latched_frame) begin
+          entry.epoch = target;
+        end else if (target != 0 && latched_valid && target == latched_epoch) begin
           for (int i = 0; i < 3; i++) begin
             latched[i] += entry.counts[i] - window[hit].counts[i];
           end
           step_update();
+          entry.epoch = target;
         end
-        entry.epoch = target;
       end
 
       window.push_front(entry);
--- a/tb/tcf_tb.sv
+++ b/tb/tcf_tb.sv
@@ -269,6 +269,15 @@
   logic [PIX_BITS-1:0] sent_history [$];
   longint miss_cycles [$];
 
+  // classes of the output beats by serial, kept while a count test asks for them
+  bit keep_classes = 1'b0;
+  bit [2:0][4:0] output_classes [int];
+  int count_serial = 0;
+
+  // lanes of the accepted beats, and those of them with both echoes valid
+  longint lanes_accepted = 0;
+  longint lanes_both_valid = 0;
+
   // RESEND_MISS reads since the core reset: the sum of the values returned, the
   // most that reads cut by the APB reset can have taken, and misses lost at 0xFFFF
   int miss_returned = 0;
@@ -528,6 +537,12 @@
     end
     entry.frame_start = (!pix_data[10] && measure_frames) ? current_frame_start : -1;
     expected_queue.push_back(entry);
+    for (int slice = 0; slice < SLICES; slice++) begin
+      lanes_accepted++;
+      if (pix_data[HEADER_BITS + LANE_IN_BITS * slice + 27] && pix_data[HEADER_BITS + LANE_IN_BITS * slice + 55]) begin
+        lanes_both_valid++;
+      end
+    end
     sent_history.push_front(pix_data);
     if (sent_history.size() > HISTORY_DEPTH) begin
       void'(sent_history.pop_back());
@@ -542,6 +557,23 @@
     end
   endfunction
 
+  // valid echoes of an output beat by class, new first
+  function automatic bit [2:0][4:0] beat_classes(logic [FLT_BITS-1:0] data);
+    bit [2:0][4:0] counts;
+    counts = '0;
+    for (int slice = 0; slice < SLICES; slice++) begin
+      logic [65:0] lane;
+      lane = data[HEADER_BITS + LANE_OUT_BITS * slice +: LANE_OUT_BITS];
+      if (lane[27] && lane[60:59] != CLASS_NONE) begin
+        counts[lane[60:59] - 1]++;
+      end
+      if (lane[55] && lane[65:64] != CLASS_NONE) begin
+        counts[lane[65:64] - 1]++;
+      end
+    end
+    return counts;
+  endfunction
+
   function automatic void take_output();
     expected_t entry;
     int latency;
@@ -556,6 +588,9 @@
       fail(mismatch_text(entry.data, flt_data));
     end
     actual_output[entry.serial] = flt_data;
+    if (keep_classes) begin
+      output_classes[entry.serial] = beat_classes(flt_data);
+    end
     if (entry.same_as != 0 && actual_output.exists(entry.same_as)) begin
       if (flt_data[FLT_BITS-1:HEADER_BITS] !== actual_output[entry.same_as][FLT_BITS-1:HEADER_BITS]) begin
         fail($sformatf("resend %s with unchanged lanes differs from its original's output", header_text(flt_data[15:0])));
@@ -2839,6 +2874,79 @@
     wait_drained();
   endtask
 
+  // Frames 0 to 7 at one beat per cycle, every echo valid at a random range. The
+  // window runs from frame 4's first output beat to frame 7's last beat but one.
+  task automatic test_peak();
+    int first_output;
+    int last_input;
+    longint start_cycle;
+    longint end_cycle;
+    realtime start_time;
+    realtime end_time;
+    int beats_in;
+    int beats_out;
+    longint lanes;
+    longint lanes_both;
+    int short_cycles;
+    measure_latency = 1'b1;
+    measure_frames = 1'b1;
+    idle_noise = 1'b0;
+    source.style = 0;
+    wait_drained();
+    first_output = output_count + 4 * PIXELS + 1;
+    last_input = accepted_count + 8 * PIXELS - 1;
+    for (int frame = 0; frame < 8; frame++) begin
+      queue_frame(4'(frame));
+    end
+
+    // window start
+    while (output_count < first_output) begin
+      @(negedge clk);
+    end
+    start_cycle = cycle;
+    start_time = last_clk_rise;
+    if (last_output_cycle != cycle || last_flt[15:0] !== 16'h4800) begin
+      fail($sformatf("the peak window did not start at frame 4's first output beat (%s)", header_text(last_flt[15:0])));
+    end
+    beats_in = accepted_count;
+    beats_out = output_count;
+    lanes = lanes_accepted;
+    lanes_both = lanes_both_valid;
+
+    // every cycle moves a beat at both ends
+    short_cycles = 0;
+    while (accepted_count < last_input && cycle < start_cycle + 8 * PIXELS) begin
+      @(negedge clk);
+      if (last_accept_cycle != cycle || last_output_cycle != cycle) begin
+        short_cycles++;
+      end
+    end
+    end_cycle = cycle;
+    end_time = last_clk_rise;
+    beats_in = accepted_count - beats_in;
+    beats_out = output_count - beats_out;
+    lanes = lanes_accepted - lanes;
+    lanes_both = lanes_both_valid - lanes_both;
+
+    $display("FIGURE peak_start_ns %0d", longint'(start_time));
+    $display("FIGURE peak_end_ns %0d", longint'(end_time));
+    $display("FIGURE peak_cycles %0d", end_cycle - start_cycle);
+    $display("FIGURE peak_beats_in %0d", beats_in);
+    $display("FIGURE peak_beats_out %0d", beats_out);
+    $display("FIGURE peak_both_echoes_pct %0d", lanes == 0 ? 0 : 100 * lanes_both / lanes);
+    if (accepted_count != last_input) begin
+      fail("the peak window did not reach frame 7's last beat");
+    end
+    if (short_cycles != 0) begin
+      fail($sformatf("%0d cycles of the peak window without a beat at the input or the output", short_cycles));
+    end
+    if (lanes_both != lanes || lanes == 0) begin
+      fail($sformatf("%0d of %0d lanes in the peak window had both echoes valid", lanes_both, lanes));
+    end
+    wait_drained();
+    check_stream_registers();
+  endtask
+
   // count snapshot
   localparam int UPDATE_MARGIN = 8;
 
@@ -3291,6 +3399,186 @@
     end
   endtask
 
+  // count tests against the classes that flt carried
+  function automatic logic [PIX_BITS-1:0] echo_beat(logic [3:0] frame, int index, int valid_percent, bit resend = 1'b0);
+    logic [PIX_BITS-1:0] data;
+    data = source.beat(frame, index, !resend && index == 0);
+    data[10] = resend;
+    for (int slice = 0; slice < SLICES; slice++) begin
+      data[HEADER_BITS + LANE_IN_BITS * slice +: LANE_IN_BITS] = source.random_lane(valid_percent);
+    end
+    return data;
+  endfunction
+
+  // the beats go straight to the driver, so each takes the next serial
+  function automatic int queue_counted(logic [PIX_BITS-1:0] data);
+    stimulus_queue.push_back(plain_stimulus(data, 0));
+    count_serial++;
+    return count_serial;
+  endfunction
+
+  task automatic start_tally();
+    core_reset_pulse();
+    output_classes.delete();
+    keep_classes = 1'b1;
+    count_serial = serial;
+  endtask
+
+  task automatic end_tally(input string text);
+    if (serial != count_serial) begin
+      fail($sformatf("%sthe last beat took serial %0d, expected %0d", text, serial, count_serial));
+    end
+    keep_classes = 1'b0;
+    output_classes.delete();
+  endtask
+
+  task automatic wait_output(input int target, input string text);
+    longint start;
+    start = cycle;
+    while (!output_classes.exists(target)) begin
+      @(posedge clk);
+      if (cycle - start > 2000) begin
+        fail($sformatf("%sbeat %0d did not come out", text, target));
+        return;
+      end
+    end
+  endtask
+
+  // FRAME_STATUS, then the three counts, against the classes of the given output
+  // beats. The read must come before the output of beat later, if given.
+  task automatic expect_tally(input string text, input logic [3:0] frame, input logic [3:0] number,
+                              input int beats [$], input int later = 0);
+    logic [11:0] addresses [3];
+    string names [3];
+    logic [31:0] value;
+    int counts [3];
+    addresses = '{ADDR_COUNT_NEW, ADDR_COUNT_TRANSIENT, ADDR_COUNT_STABLE};
+    names = '{"COUNT_NEW", "COUNT_TRANSIENT", "COUNT_STABLE"};
+    counts = '{0, 0, 0};
+    foreach (beats[i]) begin
+      if (!output_classes.exists(beats[i])) begin
+        fail($sformatf("%sbeat %0d has no output beat to count", text, beats[i]));
+      end else begin
+        for (int c = 0; c < 3; c++) begin
+          counts[c] += int'(output_classes[beats[i]][c]);
+        end
+      end
+    end
+
+    apb_read(ADDR_FRAME_STATUS, value);
+    if (later != 0 && output_classes.exists(later)) begin
+      fail({text, "the FRAME_STATUS read ended after the next latch"});
+    end
+    if ((value & ~UPDATE_FIELD) !== {27'h0, 1'b1, frame}) begin
+      fail($sformatf("%sFRAME_STATUS read 0x%08h, expected frame %0d valid", text, value, frame));
+    end
+    if (value[19:16] !== number) begin
+      fail($sformatf("%sFRAME_STATUS read 0x%08h with update number %0d, expected %0d", text, value, value[19:16],
+                     number));
+    end
+    foreach (addresses[i]) begin
+      apb_read(addresses[i], value);
+      if (value[14:0] !== 15'(counts[i]) || value[31:20] !== '0 || value[15] !== 1'b0) begin
+        fail($sformatf("%s%s read 0x%08h, the output beats give %0d", text, names[i], value, counts[i]));
+      end
+      if (value[19:16] !== number) begin
+        fail($sformatf("%s%s read 0x%08h with update number %0d, expected %0d", text, names[i], value, value[19:16],
+                       number));
+      end
+    end
+  endtask
+
+  // Frame 5 twice, back to back, with a resend of the first one's last beat after
+  // the second one's sof beat and extra more originals. The resend corrects the
+  // latched counts of the first frame 5, not the running counts of the second.
+  // Marked: the original has every echo valid, the sof beat none and the resend none.
+  task automatic repeat_frame(input string text, input bit marked, input int extra, input bit pause);
+    logic [PIX_BITS-1:0] data;
+    int first [$];
+    int second [$];
+    int corrected [$];
+    int resend;
+    start_tally();
+
+    // first frame 5
+    for (int index = 0; index < PIXELS; index++) begin
+      first.push_back(queue_counted(echo_beat(4'd5, index, marked && index == PIXELS - 1 ? 100 : 70)));
+    end
+    if (pause) begin
+      wait_drained();
+      wait_cycles(UPDATE_MARGIN);
+      expect_tally({text, "first frame 5 latched: "}, 4'd5, 4'd1, first);
+    end
+
+    // second frame 5 with the resend among its first beats
+    second.push_back(queue_counted(echo_beat(4'd5, 0, marked ? 0 : 70)));
+    for (int index = 1; index <= extra; index++) begin
+      second.push_back(queue_counted(echo_beat(4'd5, index, 70)));
+    end
+    data = echo_beat(4'd5, PIXELS - 1, marked ? 0 : 70, 1'b1);
+    resend = queue_counted(data);
+    for (int index = extra + 1; index < PIXELS; index++) begin
+      second.push_back(queue_counted(echo_beat(4'd5, index, 70)));
+    end
+    corrected = first;
+    corrected[PIXELS - 1] = resend;
+
+    wait_output(resend, text);
+    expect_tally({text, "corrected first frame 5: "}, 4'd5, 4'd2, corrected, second[PIXELS - 1]);
+    wait_drained();
+    wait_cycles(UPDATE_MARGIN);
+    expect_tally({text, "second frame 5 latched: "}, 4'd5, 4'd3, second);
+    end_tally(text);
+  endtask
+
+  task automatic test_count_repeat();
+    repeat_frame("repeated frame, random echoes: ", 1'b0, 0, 1'b0);
+    repeat_frame("repeated frame, marked last beat: ", 1'b1, 0, 1'b0);
+    repeat_frame("repeated frame, resend after three originals: ", 1'b0, 2, 1'b0);
+    repeat_frame("repeated frame, read before the repeat: ", 1'b0, 0, 1'b1);
+    check_stream_registers();
+  endtask
+
+  // A resend R1 of beat 280 after beat 300 misses, and a second resend R2 of it four
+  // beats later hits R1's entry. Neither may be counted. R1 carries no valid echo and
+  // R2 sixteen, so that a correction by R2 would show in the counts.
+  task automatic test_count_missed();
+    localparam logic [3:0] FRAME = 4'd3;
+    localparam int PIXEL = 280;
+    string text;
+    logic [31:0] value;
+    int originals [$];
+    int misses;
+    int hits;
+    text = "resend on a missed resend: ";
+    start_tally();
+    misses = model.miss_number;
+    hits = model.hit_distance_seen[4];
+    for (int index = 0; index <= 300; index++) begin
+      originals.push_back(queue_counted(echo_beat(FRAME, index, 70)));
+    end
+    void'(queue_counted(echo_beat(FRAME, PIXEL, 0, 1'b1)));
+    for (int index = 301; index <= 303; index++) begin
+      originals.push_back(queue_counted(echo_beat(FRAME, index, 70)));
+    end
+    void'(queue_counted(echo_beat(FRAME, PIXEL, 100, 1'b1)));
+    for (int index = 304; index < PIXELS; index++) begin
+      originals.push_back(queue_counted(echo_beat(FRAME, index, 70)));
+    end
+    wait_drained();
+    wait_cycles(UPDATE_MARGIN);
+    if (model.miss_number != misses + 1 || model.hit_distance_seen[4] != hits + 1) begin
+      fail({text, "the model did not see one miss and a hit at distance 4"});
+    end
+    expect_tally(text, FRAME, 4'd1, originals);
+    apb_read(ADDR_RESEND_MISS, value);
+    if (value !== 32'h1) begin
+      fail($sformatf("%sRESEND_MISS read 0x%08h, expected 1", text, value));
+    end
+    end_tally(text);
+    check_stream_registers();
+  endtask
+
   // resend misses
   int miss_pixel = 0;
   int miss_original = 64;
@@ -3680,7 +3968,7 @@
   endtask
 
   task automatic test_id();
-    expect_register(ADDR_ID, 32'h5443_4603);
+    expect_register(ADDR_ID, 32'h5443_4604);
   endtask
 
   // 65,535 misses and five more, which the count loses, then a read returns 0xFFFF
@@ -3771,12 +4059,15 @@
         "bist_columns": test_bist_columns();
         "resend_held": test_resend_held();
         "idle": test_idle();
+        "peak": test_peak();
         "snapshot_latch": test_snapshot_latch();
         "snapshot_resend": test_snapshot_resend();
         "snapshot_readers": test_snapshot_readers();
         "snapshot_resets": test_snapshot_resets();
         "update_wrap": test_update_wrap();
         "snapshot_full": test_snapshot_full();
+        "count_repeat": test_count_repeat();
+        "count_missed": test_count_missed();
         "miss_steady": test_miss_steady();
         "miss_phase": test_miss_phase();
         "miss_write": test_miss_write();
