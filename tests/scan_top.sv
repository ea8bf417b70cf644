module scan_dut (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [39:0] scan_in,
  output logic [39:0] scan_out
);

  // apb_clk runs with clk, since both are at 10 ns in shift
  tcf u_top (
    .clk         (clk),
    .rst_n       (1'b1),
    .pix_valid   (1'b0),
    .pix_ready   (),
    .pix_data    (464'b0),
    .flt_valid   (),
    .flt_ready   (1'b0),
    .flt_data    (),
    .apb_clk     (clk),
    .apb_rst_n   (1'b1),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'b0),
    .apb_pwdata  (32'b0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

endmodule
