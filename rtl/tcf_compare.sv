module tcf_compare #(
  parameter int LANES = tcf_pkg::LANES
) (
  input  logic             clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             reset,
  input  logic             valid,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [127:0]     word,
  input  logic [55:0]      lane,
  input  logic [1:0][13:0] lower,
  input  logic [1:0][14:0] upper,
  input  logic [3:0]       mask,
  input  logic [1:0]       slot,
  input  logic [1:0]       bank,
  input  logic [7:0]       address,
  output logic [7:0][1:0]  match,
  output logic [127:0]     match_word,
  output logic [55:0]      match_lane,
  output logic [1:0]       match_slot,
  output logic [1:0]       match_bank,
  output logic [7:0]       match_address
);

  // stored echoes that the lanes take in the cycle after the beat
  localparam int SECOND = 8 - LANES;

  /* verilator lint_off UNUSEDSIGNAL */
  logic                   second;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [LANES-1:0][14:0] stored;
  logic [LANES-1:0]       enabled;
  logic [LANES-1:0][1:0]  result;

  // compare lanes
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    if (i < SECOND) begin : g_shared
      assign stored[i] = second ? word[30*((LANES+i)/2) + 15*((LANES+i)%2) +: 15] : word[30*(i/2) + 15*(i%2) +: 15];
      assign enabled[i] = second ? mask[(LANES+i)/2] : mask[i/2];
    end else begin : g_single
      assign stored[i] = word[30*(i/2) + 15*(i%2) +: 15];
      assign enabled[i] = mask[i/2];
    end

    for (genvar e = 0; e < 2; e++) begin : g_echo
      assign result[i][e] = enabled[i] & stored[i][14] & ({1'b0, stored[i][13:0]} <= upper[e]) & (stored[i][13:0] >= lower[e]);
    end
  end

  if (LANES < 8) begin : g_split
    logic                  pass_valid;
    logic [LANES-1:0][1:0] pass_match;
    logic [127:0]          pass_word;
    logic [55:0]           pass_lane;
    logic [1:0]            pass_slot;
    logic [1:0]            pass_bank;
    logic [7:0]            pass_address;

    // the second pass runs while the bubble behind the beat is in s1
    assign second = pass_valid;

    // s2
    always_ff @(posedge clk) begin
      if (reset) begin
        pass_valid <= 1'b0;
      end else begin
        pass_valid <= valid;
      end
    end

    always_ff @(posedge clk) begin
      pass_match <= result;
      pass_word <= word;
      pass_lane <= lane;
      pass_slot <= slot;
      pass_bank <= bank;
      pass_address <= address;
    end

    // s2b
    always_ff @(posedge clk) begin
      match[LANES-1:0] <= pass_match;
      match[7:LANES] <= result[SECOND-1:0];
      match_word <= pass_word;
      match_lane <= pass_lane;
      match_slot <= pass_slot;
      match_bank <= pass_bank;
      match_address <= pass_address;
    end
  end else begin : g_single_pass
    assign second = 1'b0;

    // s2
    always_ff @(posedge clk) begin
      match <= result;
      match_word <= word;
      match_lane <= lane;
      match_slot <= slot;
      match_bank <= bank;
      match_address <= address;
    end
  end

endmodule
