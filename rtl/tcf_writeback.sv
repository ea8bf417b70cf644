module tcf_writeback (
  input  logic              clk,
  input  logic [127:0]      word,
  input  logic [65:0]       lane,
  input  logic [1:0]        bank,
  input  logic [7:0]        address,
  input  logic              read,
  input  logic [1:0]        read_bank,
  input  logic [7:0]        read_address,
  input  logic              write_back,
  input  logic              pend,
  input  logic              drain,
  output logic [65:0]       lane_out,
  output logic [3:0]        access,
  output logic [3:0]        write,
  output logic [3:0][7:0]   memory_address,
  output logic [3:0][127:0] write_data
);

  logic [127:0] back_word;
  logic [1:0]   back_bank;
  logic [7:0]   back_address;
  logic [127:0] pending_word;
  logic [1:0]   pending_bank;
  logic [7:0]   pending_address;
  logic [3:0]   reading;
  logic [3:0]   writing_back;
  logic [3:0]   draining;

  // s4
  always_ff @(posedge clk) begin
    back_word <= word;
    back_bank <= bank;
    back_address <= address;
    lane_out <= lane;
  end

  // pending write, refilled from s4 while its old word drains
  always_ff @(posedge clk) begin
    if (pend) begin
      pending_word <= back_word;
      pending_bank <= back_bank;
      pending_address <= back_address;
    end
  end

  // operations of the read edge, at most one a bank
  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign reading[b] = read & (read_bank == 2'(b));
    assign writing_back[b] = write_back & (back_bank == 2'(b));
    assign draining[b] = drain & (pending_bank == 2'(b));
    assign access[b] = reading[b] | writing_back[b] | draining[b];
    assign write[b] = writing_back[b] | draining[b];
    assign memory_address[b] = reading[b] ? read_address : (writing_back[b] ? back_address : pending_address);
    assign write_data[b] = writing_back[b] ? back_word : pending_word;
  end

endmodule
