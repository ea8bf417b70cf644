module scan_dut (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [39:0] scan_in,
  output logic [39:0] scan_out
);

  tcf_slice u_slice (
    .clk          (clk),
    .rst          (1'b0),
    .adv          (1'b0),
    .ctrl_valid   (1'b0),
    .ctrl_read    (1'b0),
    .ctrl_bank    (2'b0),
    .ctrl_addr    (8'b0),
    .ctrl_forward (8'b0),
    .ctrl_slot    (2'b0),
    .ctrl_mask    (4'b0),
    .ctrl_wb_write(1'b0),
    .ctrl_wb_pend (1'b0),
    .ctrl_drain   (1'b0),
    .lane_in      (56'b0),
    .win_base     (8'b0),
    .win_slope    (8'b0),
    .lane_out     (),
    .bist_en      (1'b0),
    .bist_write   (1'b0),
    .bist_read    (1'b0),
    .bist_addr    (8'b0),
    .bist_data    (1'b0),
    .bist_clear   (1'b0),
    .bist_fail    (),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:0]),
    .scan_out     (scan_out[3:0])
  );

  assign scan_out[39:4] = '0;

endmodule
