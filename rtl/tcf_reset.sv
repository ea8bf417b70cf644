module tcf_reset (
  input  logic clk,
  input  logic apb_clk,
  input  logic rst_n,
  input  logic apb_rst_n,
  output logic core_reset,
  output logic apb_reset,
  output logic core_reset_in_apb,
  output logic apb_reset_in_core
);

  // the pins are inverted ahead of the first stage so that every reset
  // leaves a flip-flop active high

  tcf_sync u_core (
    .clk (clk),
    .rst (1'b0),
    .d   (~rst_n),
    .q   (core_reset)
  );

  tcf_sync u_apb (
    .clk (apb_clk),
    .rst (1'b0),
    .d   (~apb_rst_n),
    .q   (apb_reset)
  );

  tcf_sync u_core_in_apb (
    .clk (apb_clk),
    .rst (1'b0),
    .d   (~rst_n),
    .q   (core_reset_in_apb)
  );

  tcf_sync u_apb_in_core (
    .clk (clk),
    .rst (1'b0),
    .d   (~apb_rst_n),
    .q   (apb_reset_in_core)
  );

endmodule
