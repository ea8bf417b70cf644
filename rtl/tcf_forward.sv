module tcf_forward (
  input  logic              clk,
  input  logic              shift,
  input  logic [7:0]        select,
  input  logic [1:0][127:0] pair_word,
  output logic [127:0]      word
);

  localparam int DEPTH = tcf_pkg::WINDOW_DEPTH;

  logic [DEPTH-1:0][127:0] entry;
  logic [127:0]            forwarded;
  logic [127:0]            incoming;

  // one-hot pick of the entries before the shift
  always_comb begin
    forwarded = '0;
    for (int k = 0; k < DEPTH; k++) begin
      forwarded = forwarded | ({128{select[k]}} & entry[k]);
    end
  end

  // the pair words are zero unless the beat read its bank
  assign incoming = pair_word[0] | pair_word[1] | forwarded;

  // bubbles leave the window as it is
  always_ff @(posedge clk) begin
    if (shift) begin
      entry <= {entry[DEPTH-2:0], incoming};
    end
  end

  assign word = entry[0];

endmodule
