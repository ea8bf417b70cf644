module tcf_sequencer #(
  parameter int LANES = tcf_pkg::LANES
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic         in_valid,
  input  logic [463:0] in_data,
  output logic         in_pop,
  input  logic         bist_start,
  input  logic         bist_active,
  input  logic [1:0]   t3_count,
  output logic         ctrl_valid,
  output logic         ctrl_read,
  output logic [1:0]   ctrl_bank,
  output logic [7:0]   ctrl_addr,
  output logic [7:0]   ctrl_forward,
  output logic [1:0]   ctrl_slot,
  output logic [3:0]   ctrl_mask,
  output logic         ctrl_wb_write,
  output logic         ctrl_wb_pend,
  output logic         ctrl_drain,
  output logic [447:0] lanes,
  output logic [8:0]   adv,
  output logic         t2_valid,
  output logic [15:0]  t2_header,
  output logic         t2_hit,
  output logic [2:0]   t2_hit_index,
  output logic         idle,
  output logic         resend_miss
);

  // write-back distance in slots, the entry beside lane_out and the t2 position
  localparam int DISTANCE = (LANES < 8) ? 6 : 5;
  localparam int ALIGN = DISTANCE + 1;
  localparam int LAST = DISTANCE + 2;
  localparam int DEPTH = tcf_pkg::WINDOW_DEPTH;
  localparam bit SPACED = LANES < 8;

  logic                        advance;
  logic                        advance_next;
  logic                        gate_enable;
  logic                        gated_clock;
  logic                        work;
  logic                        room;

  logic [2:0]                  head_row;
  logic [6:0]                  head_column;
  logic                        head_resend;
  logic                        head_sof;
  logic [3:0]                  head_frame;
  logic [1:0]                  head_bank;
  logic [7:0]                  head_address;

  logic [15:0]                 ctrl_header;
  logic                        ctrl_hit;
  logic [2:0]                  ctrl_hit_index;

  logic [LAST:1]               line_valid;
  logic [DISTANCE-1:1][1:0]    line_bank;
  logic [DISTANCE-1:1][7:0]    line_address;
  logic [ALIGN:1][15:0]        line_header;
  logic [ALIGN:1]              line_hit;
  logic [ALIGN:1][2:0]         line_hit_index;
  logic                        line_drain;

  logic [DEPTH-1:0]            window_valid;
  logic [DEPTH-1:0][3:0]       window_frame;
  logic [DEPTH-1:0][6:0]       window_column;
  logic [DEPTH-1:0][2:0]       window_row;
  logic [DEPTH-1:0][3:0]       window_mask;
  logic [DEPTH-1:0]            window_match;
  logic [DEPTH-1:0]            first;
  logic                        hit;
  logic [DEPTH-1:0]            forward;
  logic [2:0]                  hit_index;
  logic [3:0]                  hit_mask;

  logic [3:0]                  table_valid;
  logic [3:0][3:0]             table_frame;
  logic                        progress;
  logic [3:0]                  progress_frame;
  logic [10:0]                 beat_count;
  logic [3:0][3:0]             distance;
  logic [3:0]                  near;
  logic                        current;
  logic                        last_beat;
  logic                        complete;
  logic [3:0]                  own;
  logic [3:0]                  progress_slot;
  logic [3:0]                  table_valid_next;
  logic [3:0][3:0]             table_frame_next;
  logic                        progress_next;
  logic [3:0]                  progress_frame_next;
  logic [10:0]                 count_next;
  logic [3:0]                  mask_table;
  logic [3:0]                  fresh_mask;
  logic [3:0]                  mask;

  logic                        pending_valid;
  logic [1:0]                  pending_bank;
  logic [7:0]                  pending_address;
  logic                        pending_valid_next;
  logic [1:0]                  pending_bank_next;
  logic [7:0]                  pending_address_next;

  logic [DISTANCE-1:0]         flight_valid;
  logic [DISTANCE-1:0][1:0]    flight_bank;
  logic [DISTANCE-1:0][7:0]    flight_address;
  logic [DISTANCE-1:0]         hazard;
  logic                        write_valid;
  logic [1:0]                  write_bank;
  logic [7:0]                  write_address;
  logic                        read_needed;
  logic                        pending_hazard;
  logic                        same_target;
  logic                        write_on_read_bank;
  logic                        pending_on_read_bank;
  logic                        jammed;
  logic                        blocked;
  logic                        admit;
  logic                        fetch;
  logic                        write_now;
  logic                        write_pend;
  logic                        drain_now;

  // head beat
  assign head_row = in_data[2:0];
  assign head_column = in_data[9:3];
  assign head_resend = in_data[10];
  assign head_sof = in_data[11];
  assign head_frame = in_data[15:12];
  assign head_bank = head_row[1:0];
  assign head_address = {head_column, head_row[2]};

  // resend window, newest entry first
  for (genvar k = 0; k < DEPTH; k++) begin : g_window
    assign window_match[k] = window_valid[k] & (window_frame[k] == head_frame) & (window_column[k] == head_column) & (window_row[k] == head_row);

    if (k == 0) begin : g_newest
      assign first[k] = window_match[k];
    end else begin : g_older
      assign first[k] = window_match[k] & ~|window_match[k-1:0];
    end
  end

  assign hit = head_resend & |window_match;
  assign forward = {DEPTH{head_resend}} & first;

  always_comb begin
    hit_index = '0;
    hit_mask = '0;
    for (int k = 0; k < DEPTH; k++) begin
      hit_index = hit_index | ({3{first[k]}} & 3'(k));
      hit_mask = hit_mask | ({4{first[k]}} & window_mask[k]);
    end
  end

  // slot table after the beat's own update
  for (genvar s = 0; s < 4; s++) begin : g_slot
    assign distance[s] = head_frame - table_frame[s];
    assign near[s] = (distance[s] != 4'd0) & (distance[s] <= 4'd4);
  end

  assign current = progress & (progress_frame == head_frame);
  assign last_beat = (head_column == 7'd127) & (head_row == 3'd7);
  assign complete = beat_count == 11'd1023;
  assign own = 4'b0001 << head_frame[1:0];
  assign progress_slot = 4'b0001 << progress_frame[1:0];

  always_comb begin
    table_valid_next = table_valid;
    table_frame_next = table_frame;
    progress_next = progress;
    progress_frame_next = progress_frame;
    count_next = beat_count;
    if (head_sof) begin
      table_valid_next = table_valid & near & ~({4{progress}} & progress_slot);
      progress_next = 1'b1;
      progress_frame_next = head_frame;
      count_next = 11'd1;
    end else if (current) begin
      count_next = (beat_count == '1) ? beat_count : beat_count + 11'd1;
      if (last_beat) begin
        table_valid_next = (table_valid & ~own) | ({4{complete}} & own);
        table_frame_next[head_frame[1:0]] = head_frame;
        progress_next = 1'b0;
      end
    end else begin
      table_valid_next = table_valid & ~own;
    end
  end

  // the last beat of a frame still sees its own slot's older frame, so its completion counts from the next beat
  assign mask_table = (current & last_beat & ~head_sof) ? table_valid : table_valid_next;
  assign fresh_mask = head_resend ? (table_valid & near) : (mask_table & near);
  assign mask = hit ? hit_mask : fresh_mask;

  // write-backs in flight, the oldest is w
  // a read also waits for the younger ones, so that two beats of one pixel
  // a few slots apart see each other's words
  assign flight_valid = {line_valid[DISTANCE-1:1], ctrl_valid};
  assign flight_bank = {line_bank, ctrl_bank};
  assign flight_address = {line_address, ctrl_addr};

  for (genvar k = 0; k < DISTANCE; k++) begin : g_flight
    assign hazard[k] = flight_valid[k] & (flight_bank[k] == head_bank) & (flight_address[k] == head_address);
  end

  assign write_valid = flight_valid[DISTANCE-1];
  assign write_bank = flight_bank[DISTANCE-1];
  assign write_address = flight_address[DISTANCE-1];

  // admission
  assign read_needed = ~hit;
  assign pending_hazard = pending_valid & (pending_bank == head_bank) & (pending_address == head_address);
  assign same_target = write_valid & pending_valid & (write_bank == pending_bank) & (write_address == pending_address);
  assign write_on_read_bank = write_valid & (write_bank == head_bank);
  assign pending_on_read_bank = pending_valid & (pending_bank == head_bank);
  assign jammed = write_on_read_bank & pending_on_read_bank & ~same_target;
  assign blocked = (read_needed & (|hazard | pending_hazard | jammed)) | (SPACED & ctrl_valid);
  assign admit = advance & in_valid & ~bist_active & ~blocked;
  assign fetch = admit & read_needed;

  // memory schedule
  assign write_pend = fetch & write_on_read_bank;
  assign write_now = write_valid & ~write_pend;
  assign drain_now = pending_valid & ~(fetch & pending_on_read_bank) & ~(write_valid & (pending_bank == write_bank));
  assign pending_valid_next = write_pend | (pending_valid & ~drain_now & ~(same_target & write_now));
  assign pending_bank_next = write_pend ? write_bank : pending_bank;
  assign pending_address_next = write_pend ? write_address : pending_address;

  assign in_pop = admit;

  // advance, two edges after the state it is taken from
  assign work = in_valid | ctrl_valid | (|line_valid) | pending_valid | ctrl_drain | line_drain;
  assign room = ({1'b0, t3_count} + {2'b00, advance & line_valid[LAST]}) <= 3'd2;
  assign advance_next = rst | bist_active | (work & room);

  // equal copies for the slices, the top and this unit, kept apart in synthesis
  (* keep *)
  always_ff @(posedge clk) begin
    advance <= advance_next;
  end

  for (genvar c = 0; c < 9; c++) begin : g_copy
    (* keep *)
    always_ff @(posedge clk) begin
      adv[c] <= advance_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      resend_miss <= 1'b0;
    end else begin
      resend_miss <= admit & head_resend & ~hit;
    end
  end

  // decision registers
  // bist_start opens the gate to clear the slot table. BIST starts only
  // when idle, so the other registers just take bubbles then.
  assign gate_enable = advance | rst | bist_active | bist_start;

  tcf_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clock)
  );

  // broadcast register
  always_ff @(posedge gated_clock) begin
    if (rst) begin
      ctrl_valid <= 1'b0;
      ctrl_read <= 1'b0;
      ctrl_wb_write <= 1'b0;
      ctrl_wb_pend <= 1'b0;
      ctrl_drain <= 1'b0;
    end else begin
      ctrl_valid <= admit;
      ctrl_read <= fetch;
      ctrl_wb_write <= write_now;
      ctrl_wb_pend <= write_pend;
      ctrl_drain <= drain_now;
    end
  end

  always_ff @(posedge gated_clock) begin
    ctrl_bank <= head_bank;
    ctrl_addr <= head_address;
    ctrl_forward <= forward & {DEPTH{admit}};
    ctrl_slot <= head_frame[1:0];
    ctrl_mask <= mask;
    ctrl_header <= in_data[15:0];
    ctrl_hit <= hit;
    ctrl_hit_index <= hit_index;
  end

  always_ff @(posedge gated_clock) begin
    if (in_valid) begin
      lanes <= in_data[463:16];
    end
  end

  // delay line
  always_ff @(posedge gated_clock) begin
    if (rst) begin
      line_valid <= '0;
      line_drain <= 1'b0;
    end else begin
      line_valid <= {line_valid[LAST-1:1], ctrl_valid};
      line_drain <= ctrl_drain;
    end
  end

  always_ff @(posedge gated_clock) begin
    line_bank <= {line_bank[DISTANCE-2:1], ctrl_bank};
    line_address <= {line_address[DISTANCE-2:1], ctrl_addr};
    line_header <= {line_header[ALIGN-1:1], ctrl_header};
    line_hit <= {line_hit[ALIGN-1:1], ctrl_hit};
    line_hit_index <= {line_hit_index[ALIGN-1:1], ctrl_hit_index};
  end

  assign t2_valid = line_valid[ALIGN];
  assign t2_header = line_header[ALIGN];
  assign t2_hit = line_hit[ALIGN];
  assign t2_hit_index = line_hit_index[ALIGN];

  // pending write shadow
  always_ff @(posedge gated_clock) begin
    if (rst) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= pending_valid_next;
    end
  end

  always_ff @(posedge gated_clock) begin
    pending_bank <= pending_bank_next;
    pending_address <= pending_address_next;
  end

  // window of admitted beats
  always_ff @(posedge gated_clock) begin
    if (rst) begin
      window_valid <= '0;
    end else if (admit) begin
      window_valid <= {window_valid[DEPTH-2:0], 1'b1};
    end
  end

  always_ff @(posedge gated_clock) begin
    if (admit) begin
      window_frame <= {window_frame[DEPTH-2:0], head_frame};
      window_column <= {window_column[DEPTH-2:0], head_column};
      window_row <= {window_row[DEPTH-2:0], head_row};
      window_mask <= {window_mask[DEPTH-2:0], mask};
    end
  end

  // slot table, updated by original beats only
  always_ff @(posedge gated_clock) begin
    if (rst | bist_start) begin
      table_valid <= '0;
      progress <= 1'b0;
    end else if (admit & ~head_resend) begin
      table_valid <= table_valid_next;
      progress <= progress_next;
    end
  end

  always_ff @(posedge gated_clock) begin
    if (admit & ~head_resend) begin
      table_frame <= table_frame_next;
      progress_frame <= progress_frame_next;
      beat_count <= count_next;
    end
  end

  assign idle = ~(ctrl_valid | (|line_valid) | pending_valid | ctrl_drain | line_drain);

endmodule
