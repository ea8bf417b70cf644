module tcf
  import tcf_pkg::SLICES, tcf_pkg::SLICE_CHAINS, tcf_pkg::SCAN_PORTS;
  import tcf_pkg::PIX_BITS, tcf_pkg::FLT_BITS, tcf_pkg::HEADER_BITS;
  import tcf_pkg::LANE_IN_BITS, tcf_pkg::LANE_OUT_BITS, tcf_pkg::BANKS, tcf_pkg::ADDR_BITS;
#(
  parameter int LANES = tcf_pkg::LANES
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  pix_valid,
  output logic                  pix_ready,
  input  logic [PIX_BITS-1:0]   pix_data,

  output logic                  flt_valid,
  input  logic                  flt_ready,
  output logic [FLT_BITS-1:0]   flt_data,

  input  logic                  apb_clk,
  input  logic                  apb_rst_n,
  input  logic                  apb_psel,
  input  logic                  apb_penable,
  input  logic                  apb_pwrite,
  input  logic [11:0]           apb_paddr,
  input  logic [31:0]           apb_pwdata,
  output logic [31:0]           apb_prdata,
  output logic                  apb_pready,
  output logic                  apb_pslverr,

  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic [SCAN_PORTS-1:0] scan_in,
  output logic [SCAN_PORTS-1:0] scan_out
);

  localparam int SLICE_SCAN = SLICES * SLICE_CHAINS;

  logic test_enable;

  assign test_enable = scan_en | test_mode;

  // resets
  logic core_reset;
  logic apb_reset;
  logic core_reset_in_apb;
  logic apb_reset_in_core;

  tcf_reset u_reset (
    .clk               (clk),
    .apb_clk           (apb_clk),
    .rst_n             (rst_n),
    .apb_rst_n         (apb_rst_n),
    .core_reset        (core_reset),
    .apb_reset         (apb_reset),
    .core_reset_in_apb (core_reset_in_apb),
    .apb_reset_in_core (apb_reset_in_core)
  );

  // registers and bist
  logic                    hold;
  logic                    bist_request;
  logic                    bist_started;
  logic                    bist_busy;
  logic                    bist_done;
  logic                    bist_pass;
  logic [BANKS*SLICES-1:0] bist_result;
  logic [7:0]              win_base;
  logic [7:0]              win_slope;
  logic                    resend_miss;
  logic [3:0]              latched_frame;
  logic                    latched_valid;
  logic [14:0]             count_new;
  logic [14:0]             count_transient;
  logic [14:0]             count_stable;
  logic                    input_empty;
  logic                    sequencer_idle;
  logic                    output_empty;
  logic                    idle;

  assign idle = input_empty & sequencer_idle & output_empty;

  tcf_apb u_apb (
    .apb_clk           (apb_clk),
    .apb_reset         (apb_reset),
    .core_reset_in_apb (core_reset_in_apb),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .clk               (clk),
    .core_reset        (core_reset),
    .apb_reset_in_core (apb_reset_in_core),
    .hold              (hold),
    .bist_request      (bist_request),
    .bist_started      (bist_started),
    .win_base          (win_base),
    .win_slope         (win_slope),
    .idle              (idle),
    .bist_busy         (bist_busy),
    .bist_done         (bist_done),
    .bist_pass         (bist_pass),
    .bist_fail         (bist_result),
    .resend_miss       (resend_miss),
    .latched_frame     (latched_frame),
    .latched_valid     (latched_valid),
    .count_new         (count_new),
    .count_transient   (count_transient),
    .count_stable      (count_stable)
  );

  logic                    bist_en;
  logic                    bist_write;
  logic                    bist_read;
  logic [ADDR_BITS-1:0]    bist_addr;
  logic                    bist_data;
  logic                    bist_clear;
  logic [BANKS*SLICES-1:0] bist_fail;

  tcf_mbist u_mbist (
    .clk        (clk),
    .rst        (core_reset),
    .request    (bist_request),
    .hold       (hold),
    .drained    (idle & ~pix_ready),
    .started    (bist_started),
    .busy       (bist_busy),
    .done       (bist_done),
    .pass       (bist_pass),
    .fail       (bist_result),
    .bist_en    (bist_en),
    .bist_write (bist_write),
    .bist_read  (bist_read),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail)
  );

  // t0
  logic                in_valid;
  logic [PIX_BITS-1:0] in_data;
  logic                in_pop;

  tcf_input u_input (
    .clk       (clk),
    .rst       (core_reset),
    .hold      (hold),
    .bist_busy (bist_busy),
    .pix_valid (pix_valid),
    .pix_ready (pix_ready),
    .pix_data  (pix_data),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .in_pop    (in_pop),
    .empty     (input_empty)
  );

  // sequencer and broadcast register
  logic                         ctrl_valid;
  logic                         ctrl_read;
  logic [1:0]                   ctrl_bank;
  logic [ADDR_BITS-1:0]         ctrl_addr;
  logic [7:0]                   ctrl_forward;
  logic [1:0]                   ctrl_slot;
  logic [3:0]                   ctrl_mask;
  logic                         ctrl_wb_write;
  logic                         ctrl_wb_pend;
  logic                         ctrl_drain;
  logic [SLICES*LANE_IN_BITS-1:0] lanes;
  logic [SLICES:0]              adv;
  logic                         t2_valid;
  logic [HEADER_BITS-1:0]       t2_header;
  logic                         t2_hit;
  logic [2:0]                   t2_hit_index;
  logic [1:0]                   t3_count;

  tcf_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk           (clk),
    .rst           (core_reset),
    .test_enable   (test_enable),
    .in_valid      (in_valid),
    .in_data       (in_data),
    .in_pop        (in_pop),
    .bist_start    (bist_started),
    .bist_active   (bist_busy),
    .t3_count      (t3_count),
    .ctrl_valid    (ctrl_valid),
    .ctrl_read     (ctrl_read),
    .ctrl_bank     (ctrl_bank),
    .ctrl_addr     (ctrl_addr),
    .ctrl_forward  (ctrl_forward),
    .ctrl_slot     (ctrl_slot),
    .ctrl_mask     (ctrl_mask),
    .ctrl_wb_write (ctrl_wb_write),
    .ctrl_wb_pend  (ctrl_wb_pend),
    .ctrl_drain    (ctrl_drain),
    .lanes         (lanes),
    .adv           (adv),
    .t2_valid      (t2_valid),
    .t2_header     (t2_header),
    .t2_hit        (t2_hit),
    .t2_hit_index  (t2_hit_index),
    .idle          (sequencer_idle),
    .resend_miss   (resend_miss)
  );

  // slices
  logic [SLICES*LANE_OUT_BITS-1:0] lane_out;

  tcf_slice u_slice0 (
    .clk           (clk),
    .rst           (core_reset),
    .adv           (adv[0]),
    .ctrl_valid    (ctrl_valid),
    .ctrl_read     (ctrl_read),
    .ctrl_bank     (ctrl_bank),
    .ctrl_addr     (ctrl_addr),
    .ctrl_forward  (ctrl_forward),
    .ctrl_slot     (ctrl_slot),
    .ctrl_mask     (ctrl_mask),
    .ctrl_wb_write (ctrl_wb_write),
    .ctrl_wb_pend  (ctrl_wb_pend),
    .ctrl_drain    (ctrl_drain),
    .lane_in       (lanes[0*LANE_IN_BITS +: LANE_IN_BITS]),
    .win_base      (win_base),
    .win_slope     (win_slope),
    .lane_out      (lane_out[0*LANE_OUT_BITS +: LANE_OUT_BITS]),
    .bist_en       (bist_en),
    .bist_write    (bist_write),
    .bist_read     (bist_read),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail[0*BANKS +: BANKS]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[0*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out      (scan_out[0*SLICE_CHAINS +: SLICE_CHAINS])
  );

  tcf_slice u_slice1 (
    .clk           (clk),
    .rst           (core_reset),
    .adv           (adv[1]),
    .ctrl_valid    (ctrl_valid),
    .ctrl_read     (ctrl_read),
    .ctrl_bank     (ctrl_bank),
    .ctrl_addr     (ctrl_addr),
    .ctrl_forward  (ctrl_forward),
    .ctrl_slot     (ctrl_slot),
    .ctrl_mask     (ctrl_mask),
    .ctrl_wb_write (ctrl_wb_write),
    .ctrl_wb_pend  (ctrl_wb_pend),
    .ctrl_drain    (ctrl_drain),
    .lane_in       (lanes[1*LANE_IN_BITS +: LANE_IN_BITS]),
    .win_base      (win_base),
    .win_slope     (win_slope),
    .lane_out      (lane_out[1*LANE_OUT_BITS +: LANE_OUT_BITS]),
    .bist_en       (bist_en),
    .bist_write    (bist_write),
    .bist_read     (bist_read),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail[1*BANKS +: BANKS]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[1*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out      (scan_out[1*SLICE_CHAINS +: SLICE_CHAINS])
  );

  tcf_slice u_slice2 (
    .clk           (clk),
    .rst           (core_reset),
    .adv           (adv[2]),
    .ctrl_valid    (ctrl_valid),
    .ctrl_read     (ctrl_read),
    .ctrl_bank     (ctrl_bank),
    .ctrl_addr     (ctrl_addr),
    .ctrl_forward  (ctrl_forward),
    .ctrl_slot     (ctrl_slot),
    .ctrl_mask     (ctrl_mask),
    .ctrl_wb_write (ctrl_wb_write),
    .ctrl_wb_pend  (ctrl_wb_pend),
    .ctrl_drain    (ctrl_drain),
    .lane_in       (lanes[2*LANE_IN_BITS +: LANE_IN_BITS]),
    .win_base      (win_base),
    .win_slope     (win_slope),
    .lane_out      (lane_out[2*LANE_OUT_BITS +: LANE_OUT_BITS]),
    .bist_en       (bist_en),
    .bist_write    (bist_write),
    .bist_read     (bist_read),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail[2*BANKS +: BANKS]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[2*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out      (scan_out[2*SLICE_CHAINS +: SLICE_CHAINS])
  );

  tcf_slice u_slice3 (
    .clk           (clk),
    .rst           (core_reset),
    .adv           (adv[3]),
    .ctrl_valid    (ctrl_valid),
    .ctrl_read     (ctrl_read),
    .ctrl_bank     (ctrl_bank),
    .ctrl_addr     (ctrl_addr),
    .ctrl_forward  (ctrl_forward),
    .ctrl_slot     (ctrl_slot),
    .ctrl_mask     (ctrl_mask),
    .ctrl_wb_write (ctrl_wb_write),
    .ctrl_wb_pend  (ctrl_wb_pend),
    .ctrl_drain    (ctrl_drain),
    .lane_in       (lanes[3*LANE_IN_BITS +: LANE_IN_BITS]),
    .win_base      (win_base),
    .win_slope     (win_slope),
    .lane_out      (lane_out[3*LANE_OUT_BITS +: LANE_OUT_BITS]),
    .bist_en       (bist_en),
    .bist_write    (bist_write),
    .bist_read     (bist_read),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail[3*BANKS +: BANKS]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out      (scan_out[3*SLICE_CHAINS +: SLICE_CHAINS])
  );

  tcf_slice u_slice4 (
    .clk           (clk),
    .rst           (core_reset),
    .adv           (adv[4]),
    .ctrl_valid    (ctrl_valid),
    .ctrl_read     (ctrl_read),
    .ctrl_bank     (ctrl_bank),
    .ctrl_addr     (ctrl_addr),
    .ctrl_forward  (ctrl_forward),
    .ctrl_slot     (ctrl_slot),
    .ctrl_mask     (ctrl_mask),
    .ctrl_wb_write (ctrl_wb_write),
    .ctrl_wb_pend  (ctrl_wb_pend),
    .ctrl_drain    (ctrl_drain),
    .lane_in       (lanes[4*LANE_IN_BITS +: LANE_IN_BITS]),
    .win_base      (win_base),
    .win_slope     (win_slope),
    .lane_out      (lane_out[4*LANE_OUT_BITS +: LANE_OUT_BITS]),
    .bist_en       (bist_en),
    .bist_write    (bist_write),
    .bist_read     (bist_read),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail[4*BANKS +: BANKS]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[4*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out      (scan_out[4*SLICE_CHAINS +: SLICE_CHAINS])
  );

  tcf_slice u_slice5 (
    .clk           (clk),
    .rst           (core_reset),
    .adv           (adv[5]),
    .ctrl_valid    (ctrl_valid),
    .ctrl_read     (ctrl_read),
    .ctrl_bank     (ctrl_bank),
    .ctrl_addr     (ctrl_addr),
    .ctrl_forward  (ctrl_forward),
    .ctrl_slot     (ctrl_slot),
    .ctrl_mask     (ctrl_mask),
    .ctrl_wb_write (ctrl_wb_write),
    .ctrl_wb_pend  (ctrl_wb_pend),
    .ctrl_drain    (ctrl_drain),
    .lane_in       (lanes[5*LANE_IN_BITS +: LANE_IN_BITS]),
    .win_base      (win_base),
    .win_slope     (win_slope),
    .lane_out      (lane_out[5*LANE_OUT_BITS +: LANE_OUT_BITS]),
    .bist_en       (bist_en),
    .bist_write    (bist_write),
    .bist_read     (bist_read),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail[5*BANKS +: BANKS]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[5*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out      (scan_out[5*SLICE_CHAINS +: SLICE_CHAINS])
  );

  tcf_slice u_slice6 (
    .clk           (clk),
    .rst           (core_reset),
    .adv           (adv[6]),
    .ctrl_valid    (ctrl_valid),
    .ctrl_read     (ctrl_read),
    .ctrl_bank     (ctrl_bank),
    .ctrl_addr     (ctrl_addr),
    .ctrl_forward  (ctrl_forward),
    .ctrl_slot     (ctrl_slot),
    .ctrl_mask     (ctrl_mask),
    .ctrl_wb_write (ctrl_wb_write),
    .ctrl_wb_pend  (ctrl_wb_pend),
    .ctrl_drain    (ctrl_drain),
    .lane_in       (lanes[6*LANE_IN_BITS +: LANE_IN_BITS]),
    .win_base      (win_base),
    .win_slope     (win_slope),
    .lane_out      (lane_out[6*LANE_OUT_BITS +: LANE_OUT_BITS]),
    .bist_en       (bist_en),
    .bist_write    (bist_write),
    .bist_read     (bist_read),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail[6*BANKS +: BANKS]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[6*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out      (scan_out[6*SLICE_CHAINS +: SLICE_CHAINS])
  );

  tcf_slice u_slice7 (
    .clk           (clk),
    .rst           (core_reset),
    .adv           (adv[7]),
    .ctrl_valid    (ctrl_valid),
    .ctrl_read     (ctrl_read),
    .ctrl_bank     (ctrl_bank),
    .ctrl_addr     (ctrl_addr),
    .ctrl_forward  (ctrl_forward),
    .ctrl_slot     (ctrl_slot),
    .ctrl_mask     (ctrl_mask),
    .ctrl_wb_write (ctrl_wb_write),
    .ctrl_wb_pend  (ctrl_wb_pend),
    .ctrl_drain    (ctrl_drain),
    .lane_in       (lanes[7*LANE_IN_BITS +: LANE_IN_BITS]),
    .win_base      (win_base),
    .win_slope     (win_slope),
    .lane_out      (lane_out[7*LANE_OUT_BITS +: LANE_OUT_BITS]),
    .bist_en       (bist_en),
    .bist_write    (bist_write),
    .bist_read     (bist_read),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail[7*BANKS +: BANKS]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out      (scan_out[7*SLICE_CHAINS +: SLICE_CHAINS])
  );

  // t2 and t3
  logic                   leave;
  logic [HEADER_BITS-1:0] leave_header;
  logic [4*SLICES-1:0]    leave_classes;
  logic                   leave_hit;
  logic [2:0]             leave_hit_index;

  tcf_output u_output (
    .clk             (clk),
    .rst             (core_reset),
    .test_enable     (test_enable),
    .adv             (adv[SLICES]),
    .t2_valid        (t2_valid),
    .t2_header       (t2_header),
    .t2_hit          (t2_hit),
    .t2_hit_index    (t2_hit_index),
    .lane_out        (lane_out),
    .flt_valid       (flt_valid),
    .flt_ready       (flt_ready),
    .flt_data        (flt_data),
    .t3_count        (t3_count),
    .empty           (output_empty),
    .leave           (leave),
    .leave_header    (leave_header),
    .leave_classes   (leave_classes),
    .leave_hit       (leave_hit),
    .leave_hit_index (leave_hit_index)
  );

  tcf_counters u_counters (
    .clk             (clk),
    .rst             (core_reset),
    .leave           (leave),
    .leave_header    (leave_header),
    .leave_classes   (leave_classes),
    .leave_hit       (leave_hit),
    .leave_hit_index (leave_hit_index),
    .count_new       (count_new),
    .count_transient (count_transient),
    .count_stable    (count_stable),
    .latched_frame   (latched_frame),
    .latched_valid   (latched_valid)
  );

  // the top's own chains are stitched in the layout
  logic unused_scan;

  assign unused_scan = ^scan_in[SCAN_PORTS-1:SLICE_SCAN];
  assign scan_out[SCAN_PORTS-1:SLICE_SCAN] = '0;

endmodule
