module tcf_output
  import tcf_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               test_enable,
  input  logic                               adv,

  input  logic                               t2_valid,
  input  logic [HEADER_BITS-1:0]             t2_header,
  input  logic                               t2_hit,
  input  logic [2:0]                         t2_hit_index,
  input  logic [SLICES*LANE_OUT_BITS-1:0]    lane_out,

  output logic                               flt_valid,
  input  logic                               flt_ready,
  output logic [FLT_BITS-1:0]                flt_data,

  output logic [1:0]                         t3_count,
  output logic                               empty,

  output logic                               leave,
  output logic [HEADER_BITS-1:0]             leave_header,
  output logic [4*SLICES-1:0]                leave_classes,
  output logic                               leave_hit,
  output logic [2:0]                         leave_hit_index
);

  localparam int DEPTH = 3;

  // t2 merge
  logic                  t2_clk;
  logic                  merge_valid;
  logic [FLT_BITS-1:0]   merge_data;
  logic                  merge_hit;
  logic [2:0]            merge_hit_index;

  tcf_clock_gate u_t2_gate (
    .clk         (clk),
    .enable      (adv | rst),
    .test_enable (test_enable),
    .gated_clk   (t2_clk)
  );

  always_ff @(posedge t2_clk) begin
    if (rst) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= t2_valid;
    end
  end

  always_ff @(posedge t2_clk) begin
    merge_data <= {lane_out, t2_header};
    merge_hit <= t2_hit;
    merge_hit_index <= t2_hit_index;
  end

  // beat leaving t2
  assign leave = adv & merge_valid;
  assign leave_header = merge_data[HEADER_BITS-1:0];
  assign leave_hit = merge_hit;
  assign leave_hit_index = merge_hit_index;

  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      leave_classes[4*k +: 2] = merge_data[HEADER_BITS + LANE_OUT_BITS*k + 59 +: 2];
      leave_classes[4*k+2 +: 2] = merge_data[HEADER_BITS + LANE_OUT_BITS*k + 64 +: 2];
    end
  end

  // t3 skid buffer, entry 0 drives the port
  logic [DEPTH-1:0]    entry_valid;
  logic [FLT_BITS-1:0] entry_data [DEPTH];
  logic                push;
  logic                pop;
  logic [DEPTH-1:0]    behind;
  logic [DEPTH-1:0]    kept;
  logic [DEPTH-1:0]    valid_next;
  logic [DEPTH-1:0]    load_input;
  logic [DEPTH-1:0]    load_shift;

  assign push = leave;
  assign pop = entry_valid[0] & flt_ready;
  assign behind = {1'b0, entry_valid[DEPTH-1:1]};
  assign kept = pop ? behind : entry_valid;
  assign load_shift = pop ? behind : '0;
  assign load_input = {DEPTH{push}} & ~kept & {kept[DEPTH-2:0], 1'b1};
  assign valid_next = kept | load_input;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= valid_next;
    end
  end

  // a stale entry is never shifted into entry 0, so the port holds the last
  // beat while flt_valid is low
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH - 1; i++) begin
      if (load_input[i]) begin
        entry_data[i] <= merge_data;
      end else if (load_shift[i]) begin
        entry_data[i] <= entry_data[i+1];
      end
    end
    if (load_input[DEPTH-1]) begin
      entry_data[DEPTH-1] <= merge_data;
    end
  end

  assign flt_valid = entry_valid[0];
  assign flt_data = entry_data[0];

  always_comb begin
    t3_count = '0;
    for (int i = 0; i < DEPTH; i++) begin
      t3_count = t3_count + 2'(entry_valid[i]);
    end
  end

  assign empty = ~entry_valid[0];

endmodule
