module scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PORTS = 40;
  localparam int PATTERN_BITS = 96;
  localparam int VISIBLE_BITS = 400;

  logic clk = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [PORTS-1:0] scan_in = '0;
  logic [PORTS-1:0] scan_out;

  scan_dut dut (
    .clk       (clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // both clocks at 10 ns in shift mode
  always #5.0 clk = ~clk;

  int expected_length [PORTS];
  int expected_inversions [PORTS];
  bit present [PORTS];
  int longest = 0;
  int chains = 0;

  task automatic read_table(input string path);
    int handle;
    int chain;
    int length;
    int inversions;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $error("cannot read the chain table %s", path);
      $finish;
    end
    while ($fscanf(handle, "%d %d %d", chain, length, inversions) == 3) begin
      present[chain] = 1'b1;
      expected_length[chain] = length;
      expected_inversions[chain] = inversions;
      chains++;
      if (length > longest) begin
        longest = length;
      end
    end
    $fclose(handle);
  endtask

  // 0011 first, then a random stream, so that one delay fits
  function automatic bit stream_bit(int chain, int index, int seed);
    int unsigned state;
    if (index < PATTERN_BITS) begin
      return index % 4 >= 2;
    end
    state = 32'(index) * 32'd2654435761 ^ 32'(chain) * 32'd40503 ^ 32'(seed) * 32'd97;
    state ^= state >> 15;
    state *= 32'd2246822519;
    state ^= state >> 13;
    return state[7];
  endfunction

  initial begin
    string path;
    int seed;
    int cycles;
    int failed;
    logic [PORTS-1:0] seen [];

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("chains=%s", path)) begin
      $error("no +chains=FILE");
      $finish;
    end
    read_table(path);
    if (chains == 0) begin
      $error("the chain table %s is empty", path);
      $finish;
    end

    // out[n] is sampled after n + 1 shift edges, so a chain of length L
    // shows bit n + 1 - L of its input there
    cycles = longest + VISIBLE_BITS;
    seen = new[cycles];
    for (int n = 0; n < cycles; n++) begin
      for (int chain = 0; chain < PORTS; chain++) begin
        scan_in[chain] = stream_bit(chain, n, seed);
      end
      @(negedge clk);
      seen[n] = scan_out;
    end

    failed = 0;
    for (int chain = 0; chain < PORTS; chain++) begin
      int measured;
      int polarity;
      if (!present[chain]) begin
        continue;
      end
      measured = -1;
      polarity = 0;
      for (int length = 1; length <= longest + VISIBLE_BITS / 2 && measured < 0; length++) begin
        for (int invert = 0; invert < 2 && measured < 0; invert++) begin
          bit fits;
          fits = 1'b1;
          for (int n = length - 1; n < cycles && fits; n++) begin
            fits = seen[n][chain] === (stream_bit(chain, n + 1 - length, seed) ^ invert[0]);
          end
          if (fits) begin
            measured = length;
            polarity = invert;
          end
        end
      end
      if (measured == expected_length[chain] && polarity == expected_inversions[chain] % 2) begin
        $display("chain %0d: %0d flops, %s, as traced", chain, measured, polarity ? "inverted" : "true");
      end else begin
        failed++;
        if (measured < 0) begin
          $display("chain %0d: no length up to %0d fits the output, traced %0d flops", chain,
                   longest + VISIBLE_BITS / 2, expected_length[chain]);
        end else begin
          $display("chain %0d: %0d flops %s, traced %0d flops %s", chain, measured, polarity ? "inverted" : "true",
                   expected_length[chain], expected_inversions[chain] % 2 ? "inverted" : "true");
        end
      end
    end

    if (failed == 0) begin
      $display("SCAN PASS: %0d chains over %0d shift cycles", chains, cycles);
    end else begin
      $error("SCAN FAIL: %0d of %0d chains", failed, chains);
    end
    $finish;
  end

endmodule
