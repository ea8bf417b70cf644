module tcf_counters
  import tcf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  input  logic                   leave,
  input  logic [HEADER_BITS-1:0] leave_header,
  input  logic [4*SLICES-1:0]    leave_classes,
  input  logic                   leave_hit,
  input  logic [2:0]             leave_hit_index,

  output logic [14:0]            count_new,
  output logic [14:0]            count_transient,
  output logic [14:0]            count_stable,
  output logic [3:0]             latched_frame,
  output logic                   latched_valid
);

  localparam int ECHOES = 2 * SLICES;
  localparam int BEAT_BITS = 5;
  localparam int CLASSES = 3;

  typedef logic [BEAT_BITS-1:0] beat_count_t;
  typedef logic [14:0] frame_count_t;

  // class counts of the leaving beat, index 0 new, 1 transient, 2 stable
  beat_count_t beat_counts [CLASSES];
  logic [ECHOES-1:0] is_class [CLASSES];
  logic [2:0] quarter [CLASSES][4];

  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      for (int e = 0; e < ECHOES; e++) begin
        is_class[c][e] = leave_classes[2*e +: 2] == 2'(c + 1);
      end
      for (int q = 0; q < 4; q++) begin
        quarter[c][q] = 3'(is_class[c][4*q]) + 3'(is_class[c][4*q+1])
                      + 3'(is_class[c][4*q+2]) + 3'(is_class[c][4*q+3]);
      end
      beat_counts[c] = (BEAT_BITS'(quarter[c][0]) + BEAT_BITS'(quarter[c][1]))
                     + (BEAT_BITS'(quarter[c][2]) + BEAT_BITS'(quarter[c][3]));
    end
  end

  // window of the last output beats, entry 0 the newest
  beat_count_t window [WINDOW_DEPTH][CLASSES];

  always_ff @(posedge clk) begin
    if (leave) begin
      window[0] <= beat_counts;
      for (int i = 1; i < WINDOW_DEPTH; i++) begin
        window[i] <= window[i-1];
      end
    end
  end

  // counting stage, which carries the change of each count: the beat's own
  // counts, less its original's for a resend that hit the window
  typedef logic signed [BEAT_BITS:0] delta_t;

  logic        event_valid;
  logic        event_original;
  logic        event_sof;
  logic        event_last;
  logic        event_hit;
  logic [3:0]  event_frame;
  delta_t      event_delta [CLASSES];
  logic        take_back;
  beat_count_t taken [CLASSES];

  assign take_back = leave_hit & leave_header[10];

  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      taken[c] = take_back ? window[leave_hit_index][c] : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= leave;
    end
  end

  always_ff @(posedge clk) begin
    if (leave) begin
      event_original <= ~leave_header[10];
      event_sof <= leave_header[11];
      event_last <= (leave_header[9:3] == 7'd127) && (leave_header[2:0] == 3'd7);
      event_hit <= leave_hit;
      event_frame <= leave_header[15:12];
      for (int c = 0; c < CLASSES; c++) begin
        event_delta[c] <= delta_t'({1'b0, beat_counts[c]}) - delta_t'({1'b0, taken[c]});
      end
    end
  end

  // running and latched counts
  logic         running_active;
  logic [3:0]   running_frame;
  frame_count_t running [CLASSES];
  frame_count_t latched [CLASSES];
  frame_count_t change [CLASSES];
  frame_count_t running_sum [CLASSES];
  frame_count_t latched_sum [CLASSES];
  logic         running_match;
  logic         latched_match;
  logic         start_frame;
  logic         count_running;
  logic         latch_running;
  logic         correct_running;
  logic         correct_latched;

  assign running_match = running_active && (event_frame == running_frame);
  assign latched_match = latched_valid && (event_frame == latched_frame);

  assign start_frame = event_valid & event_original & event_sof;
  assign count_running = event_valid & event_original & ~event_sof & running_match;
  assign latch_running = count_running & event_last;
  assign correct_running = event_valid & ~event_original & event_hit & running_match;
  assign correct_latched = event_valid & ~event_original & event_hit & ~running_match & latched_match;

  // both sums are formed before the frame match selects one
  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      change[c] = 15'(event_delta[c]);
      running_sum[c] = running[c] + change[c];
      latched_sum[c] = latched[c] + change[c];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      running_active <= 1'b0;
      running_frame <= '0;
      latched_valid <= 1'b0;
      latched_frame <= '0;
      for (int c = 0; c < CLASSES; c++) begin
        running[c] <= '0;
        latched[c] <= '0;
      end
    end else begin
      if (start_frame) begin
        running_active <= 1'b1;
        running_frame <= event_frame;
      end else if (latch_running) begin
        running_active <= 1'b0;
      end

      if (start_frame) begin
        running <= change;
      end else if (count_running || correct_running) begin
        running <= running_sum;
      end

      if (latch_running) begin
        latched_valid <= 1'b1;
        latched_frame <= event_frame;
      end

      if (latch_running) begin
        latched <= running_sum;
      end else if (correct_latched) begin
        latched <= latched_sum;
      end
    end
  end

  assign count_new = latched[0];
  assign count_transient = latched[1];
  assign count_stable = latched[2];

endmodule
