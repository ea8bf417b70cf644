module tcf_window (
  input  logic             clk,
  input  logic             load,
  input  logic [7:0]       base,
  input  logic [7:0]       slope,
  input  logic [1:0][13:0] s0_range,
  input  logic [1:0][13:0] fetch_range,
  output logic [1:0][13:0] lower,
  output logic [1:0][14:0] upper
);

  logic [1:0][17:0] low_part;
  logic [1:0][17:0] high_part;
  logic [7:0]       fetch_base;
  logic [1:0][22:0] scaled;
  logic [1:0][12:0] window;
  logic [1:0][14:0] below;

  // partial products by slope nibble, at the read edge
  // base is sampled with them, so that a beat never mixes two WINDOW values
  always_ff @(posedge clk) begin
    low_part[0] <= {4'b0, s0_range[0]} * {14'b0, slope[3:0]};
    low_part[1] <= {4'b0, s0_range[1]} * {14'b0, slope[3:0]};
    high_part[0] <= {4'b0, s0_range[0]} * {14'b0, slope[7:4]};
    high_part[1] <= {4'b0, s0_range[1]} * {14'b0, slope[7:4]};
    fetch_base <= base;
  end

  // window and the band of matching stored ranges, in s1
  for (genvar e = 0; e < 2; e++) begin : g_bound
    assign scaled[e] = {5'b0, fetch_base, 10'b0} + {5'b0, low_part[e]} + {1'b0, high_part[e], 4'b0};
    assign window[e] = scaled[e][22:10];
    assign below[e] = {1'b0, fetch_range[e]} - {2'b0, window[e]};
  end

  always_ff @(posedge clk) begin
    if (load) begin
      upper[0] <= {1'b0, fetch_range[0]} + {2'b0, window[0]};
      upper[1] <= {1'b0, fetch_range[1]} + {2'b0, window[1]};
      lower[0] <= below[0][14] ? 14'd0 : below[0][13:0];
      lower[1] <= below[1][14] ? 14'd0 : below[1][13:0];
    end
  end

endmodule
