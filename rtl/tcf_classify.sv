module tcf_classify (
  input  logic            clk,
  input  logic [7:0][1:0] match,
  input  logic [127:0]    word,
  input  logic [55:0]     lane,
  input  logic [1:0]      slot,
  input  logic [1:0]      bank,
  input  logic [7:0]      address,
  output logic [127:0]    update_word,
  output logic [65:0]     update_lane,
  output logic [1:0]      update_bank,
  output logic [7:0]      update_address
);

  logic [1:0]      tag;
  logic [1:0]      established;
  logic [1:0][3:0] slot_hit;
  logic [1:0][2:0] support;
  logic [1:0]      held;
  logic [1:0]      present;
  logic [1:0][2:0] support_out;
  logic [1:0][1:0] class_out;
  logic [127:0]    next_word;

  // newest slot and its stored supports
  assign tag = word[127:126];
  assign established[0] = word[122] | (word[121] & word[120]);
  assign established[1] = word[125] | (word[124] & word[123]);

  // support and class of each new echo
  for (genvar e = 0; e < 2; e++) begin : g_echo
    for (genvar s = 0; s < 4; s++) begin : g_slot
      assign slot_hit[e][s] = match[2*s][e] | match[2*s+1][e];
    end

    assign support[e] = 3'(slot_hit[e][0]) + 3'(slot_hit[e][1]) + 3'(slot_hit[e][2]) + 3'(slot_hit[e][3]);
    assign held[e] = (match[{tag, 1'b0}][e] & established[0]) | (match[{tag, 1'b1}][e] & established[1]);
    assign present[e] = lane[28*e+27];

    always_comb begin
      if (!present[e]) begin
        class_out[e] = 2'd0;
        support_out[e] = 3'd0;
      end else if ((support[e] >= 3'd3) | held[e]) begin
        class_out[e] = 2'd3;
        support_out[e] = support[e];
      end else if (support[e] == 3'd0) begin
        class_out[e] = 2'd1;
        support_out[e] = 3'd0;
      end else begin
        class_out[e] = 2'd2;
        support_out[e] = support[e];
      end
    end
  end

  // history word with the beat's slot, supports and tag replaced
  always_comb begin
    next_word = word;
    for (int s = 0; s < 4; s++) begin
      if (slot == 2'(s)) begin
        next_word[30*s +: 15] = {lane[27], lane[26:13]};
        next_word[30*s+15 +: 15] = {lane[55], lane[54:41]};
      end
    end
    next_word[122:120] = support_out[0];
    next_word[125:123] = support_out[1];
    next_word[127:126] = slot;
  end

  // s3
  always_ff @(posedge clk) begin
    update_word <= next_word;
    update_lane <= {class_out[1], support_out[1], class_out[0], support_out[0], lane};
    update_bank <= bank;
    update_address <= address;
  end

endmodule
