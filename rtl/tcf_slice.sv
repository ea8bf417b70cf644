module tcf_slice #(
  // the compare lanes take the same package default
  /* verilator lint_off UNUSEDPARAM */
  parameter int LANES = tcf_pkg::LANES
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        adv,
  input  logic        ctrl_valid,
  input  logic        ctrl_read,
  input  logic [1:0]  ctrl_bank,
  input  logic [7:0]  ctrl_addr,
  input  logic [7:0]  ctrl_forward,
  input  logic [1:0]  ctrl_slot,
  input  logic [3:0]  ctrl_mask,
  input  logic        ctrl_wb_write,
  input  logic        ctrl_wb_pend,
  input  logic        ctrl_drain,
  input  logic [55:0] lane_in,
  input  logic [7:0]  win_base,
  input  logic [7:0]  win_slope,
  output logic [65:0] lane_out,
  input  logic        bist_en,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_clear,
  output logic [3:0]  bist_fail,
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out
);

  localparam int ROOT_GATES = 4;

  logic                  rst_q;
  logic                  bist_en_q;
  logic                  bist_write_q;
  logic                  bist_read_q;
  logic [7:0]            bist_addr_q;
  logic                  bist_data_q;
  logic                  bist_clear_q;
  logic                  test_enable;
  logic                  root_enable;
  logic [ROOT_GATES-1:0] pipe_clock;

  logic                  s0_valid;
  logic                  s0_read;
  logic [1:0]            s0_bank;
  logic [7:0]            s0_address;
  logic [7:0]            s0_forward;
  logic [1:0]            s0_slot;
  logic [3:0]            s0_mask;
  logic                  s0_write_back;
  logic                  s0_pend;
  logic                  s0_drain;
  logic [55:0]           s0_lane;
  logic [7:0]            base;
  logic [7:0]            slope;

  logic                  fetch_valid;
  logic [3:0]            fetch_select;
  logic [7:0]            fetch_forward;
  logic [1:0]            fetch_slot;
  logic [3:0]            fetch_mask;
  logic [1:0]            fetch_bank;
  logic [7:0]            fetch_address;
  logic [55:0]           fetch_lane;

  logic                  s1_valid;
  logic [127:0]          s1_word;
  logic [1:0][13:0]      s1_lower;
  logic [1:0][14:0]      s1_upper;
  logic [55:0]           s1_lane;
  logic [3:0]            s1_mask;
  logic [1:0]            s1_slot;
  logic [1:0]            s1_bank;
  logic [7:0]            s1_address;

  logic [7:0][1:0]       match;
  logic [127:0]          match_word;
  logic [55:0]           match_lane;
  logic [1:0]            match_slot;
  logic [1:0]            match_bank;
  logic [7:0]            match_address;

  logic [127:0]          update_word;
  logic [65:0]           update_lane;
  logic [1:0]            update_bank;
  logic [7:0]            update_address;

  logic [3:0]            access;
  logic [3:0]            write;
  logic [3:0][7:0]       memory_address;
  logic [3:0][127:0]     write_data;
  logic [1:0][127:0]     pair_word;

  // edge registers on the free clock
  always_ff @(posedge clk) begin
    rst_q <= rst;
    bist_en_q <= bist_en;
    bist_write_q <= bist_write;
    bist_read_q <= bist_read;
    bist_addr_q <= bist_addr;
    bist_data_q <= bist_data;
    bist_clear_q <= bist_clear;
  end

  // root clock gates
  assign test_enable = scan_en | test_mode;
  assign root_enable = adv | rst_q | bist_en_q;

  for (genvar g = 0; g < ROOT_GATES; g++) begin : g_root
    tcf_clock_gate u_gate (
      .clk         (clk),
      .enable      (root_enable),
      .test_enable (test_enable),
      .gated_clk   (pipe_clock[g])
    );
  end

  // s0
  always_ff @(posedge pipe_clock[0]) begin
    if (rst_q) begin
      s0_valid <= 1'b0;
      s0_read <= 1'b0;
      s0_write_back <= 1'b0;
      s0_pend <= 1'b0;
      s0_drain <= 1'b0;
    end else begin
      s0_valid <= ctrl_valid;
      s0_read <= ctrl_read;
      s0_write_back <= ctrl_wb_write;
      s0_pend <= ctrl_wb_pend;
      s0_drain <= ctrl_drain;
    end
  end

  always_ff @(posedge pipe_clock[0]) begin
    s0_bank <= ctrl_bank;
    s0_address <= ctrl_addr;
    s0_forward <= ctrl_forward;
    s0_slot <= ctrl_slot;
    s0_mask <= ctrl_mask;
    s0_lane <= lane_in;
    base <= win_base;
    slope <= win_slope;
  end

  // read edge
  always_ff @(posedge pipe_clock[0]) begin
    if (rst_q) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= s0_valid;
    end
  end

  always_ff @(posedge pipe_clock[0]) begin
    fetch_select <= {4{s0_read}} & (4'b0001 << s0_bank);
    fetch_forward <= s0_forward;
    fetch_slot <= s0_slot;
    fetch_mask <= s0_mask;
    fetch_bank <= s0_bank;
    fetch_address <= s0_address;
    fetch_lane <= s0_lane;
  end

  // memories
  for (genvar p = 0; p < 2; p++) begin : g_pair
    tcf_bank u_bank (
      .clk          (clk),
      .test_enable  (test_enable),
      .adv          (adv),
      .reset        (rst_q),
      .access       (access[2*p +: 2]),
      .write        (write[2*p +: 2]),
      .address      (memory_address[2*p +: 2]),
      .write_data   (write_data[2*p +: 2]),
      .read_select  (fetch_select[2*p +: 2]),
      .read_word    (pair_word[p]),
      .bist_enable  (bist_en_q),
      .bist_write   (bist_write_q),
      .bist_read    (bist_read_q),
      .bist_address (bist_addr_q),
      .bist_data    (bist_data_q),
      .bist_clear   (bist_clear_q),
      .bist_fail    (bist_fail[2*p +: 2])
    );
  end

  // s1
  always_ff @(posedge pipe_clock[0]) begin
    if (rst_q) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= fetch_valid;
    end
  end

  always_ff @(posedge pipe_clock[0]) begin
    if (fetch_valid) begin
      s1_lane <= fetch_lane;
      s1_mask <= fetch_mask;
      s1_slot <= fetch_slot;
      s1_bank <= fetch_bank;
      s1_address <= fetch_address;
    end
  end

  tcf_window u_window (
    .clk         (pipe_clock[0]),
    .load        (fetch_valid),
    .base        (base),
    .slope       (slope),
    .s0_range    ({s0_lane[41 +: 14], s0_lane[13 +: 14]}),
    .fetch_range ({fetch_lane[41 +: 14], fetch_lane[13 +: 14]}),
    .lower       (s1_lower),
    .upper       (s1_upper)
  );

  tcf_forward u_forward (
    .clk       (pipe_clock[1]),
    .shift     (fetch_valid),
    .select    (fetch_forward),
    .pair_word (pair_word),
    .word      (s1_word)
  );

  // s2
  tcf_compare u_compare (
    .clk           (pipe_clock[2]),
    .reset         (rst_q),
    .valid         (s1_valid),
    .word          (s1_word),
    .lane          (s1_lane),
    .lower         (s1_lower),
    .upper         (s1_upper),
    .mask          (s1_mask),
    .slot          (s1_slot),
    .bank          (s1_bank),
    .address       (s1_address),
    .match         (match),
    .match_word    (match_word),
    .match_lane    (match_lane),
    .match_slot    (match_slot),
    .match_bank    (match_bank),
    .match_address (match_address)
  );

  // s3
  tcf_classify u_classify (
    .clk            (pipe_clock[2]),
    .match          (match),
    .word           (match_word),
    .lane           (match_lane),
    .slot           (match_slot),
    .bank           (match_bank),
    .address        (match_address),
    .update_word    (update_word),
    .update_lane    (update_lane),
    .update_bank    (update_bank),
    .update_address (update_address)
  );

  // s4 and the memory operations
  tcf_writeback u_writeback (
    .clk            (pipe_clock[3]),
    .word           (update_word),
    .lane           (update_lane),
    .bank           (update_bank),
    .address        (update_address),
    .read           (s0_read),
    .read_bank      (s0_bank),
    .read_address   (s0_address),
    .write_back     (s0_write_back),
    .pend           (s0_pend),
    .drain          (s0_drain),
    .lane_out       (lane_out),
    .access         (access),
    .write          (write),
    .memory_address (memory_address),
    .write_data     (write_data)
  );

  // chains are stitched after synthesis
  assign scan_out = '0;

endmodule
