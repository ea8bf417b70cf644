module tcf_bank (
  input  logic              clk,
  input  logic              test_enable,
  input  logic              adv,
  input  logic              reset,
  input  logic [1:0]        access,
  input  logic [1:0]        write,
  input  logic [1:0][7:0]   address,
  input  logic [1:0][127:0] write_data,
  input  logic [1:0]        read_select,
  output logic [127:0]      read_word,
  input  logic              bist_enable,
  input  logic              bist_write,
  input  logic              bist_read,
  input  logic [7:0]        bist_address,
  input  logic              bist_data,
  input  logic              bist_clear,
  output logic [1:0]        bist_fail
);

  logic [1:0]        clock_enable;
  logic [1:0]        macro_clock;
  logic [1:0]        macro_enable;
  logic [1:0]        macro_write;
  logic [1:0][7:0]   macro_address;
  logic [1:0][127:0] macro_data;
  logic [1:0][127:0] macro_word;
  logic [1:0]        mismatch;
  logic              check;
  logic              expected;

  // macros with their own clock gates
  for (genvar m = 0; m < 2; m++) begin : g_macro
    assign clock_enable[m] = (adv & access[m]) | bist_enable | reset;

    tcf_clock_gate u_gate (
      .clk         (clk),
      .enable      (clock_enable[m]),
      .test_enable (test_enable),
      .gated_clk   (macro_clock[m])
    );

    assign macro_enable[m] = bist_enable ? (bist_read | bist_write) : (access[m] & ~reset);
    assign macro_write[m] = bist_enable ? bist_write : write[m];
    assign macro_address[m] = bist_enable ? bist_address : address[m];
    assign macro_data[m] = bist_enable ? {128{bist_data}} : write_data[m];

    tcf_sram u_sram (
      .clk   (macro_clock[m]),
      .ce    (macro_enable[m]),
      .we    (macro_write[m]),
      .addr  (macro_address[m]),
      .wdata (macro_data[m]),
      .rdata (macro_word[m])
    );

    assign mismatch[m] = |(macro_word[m] ^ {128{expected}});
  end

  // pair mux
  assign read_word = ({128{read_select[0]}} & macro_word[0]) | ({128{read_select[1]}} & macro_word[1]);

  // bist compare, one edge after the read
  always_ff @(posedge clk) begin
    check <= bist_enable & bist_read;
    expected <= bist_data;
  end

  always_ff @(posedge clk) begin
    if (reset | bist_clear) begin
      bist_fail <= '0;
    end else begin
      bist_fail <= bist_fail | ({2{check}} & mismatch);
    end
  end

endmodule
