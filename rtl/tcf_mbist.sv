module tcf_mbist
  import tcf_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,

  input  logic                     request,
  input  logic                     hold,
  input  logic                     drained,
  output logic                     started,
  output logic                     busy,
  output logic                     done,
  output logic                     pass,
  output logic [BANKS*SLICES-1:0]  fail,

  output logic                     bist_en,
  output logic                     bist_write,
  output logic                     bist_read,
  output logic [ADDR_BITS-1:0]     bist_addr,
  output logic                     bist_data,
  output logic                     bist_clear,
  input  logic [BANKS*SLICES-1:0]  bist_fail
);

  localparam int LAST_ELEMENT = 5;
  localparam logic [ADDR_BITS-1:0] LAST_ADDRESS = '1;

  // the last comparison reaches bist_fail three edges after its operation
  // is presented, so the result is sampled at the fourth
  localparam logic [1:0] LAST_WAIT = 2'd3;

  // the drained flag is registered and must hold for two cycles in a row,
  // which covers one cycle of lag in the idle flags. With hold in the flag,
  // pix_ready is already low for the start edge.
  logic drained_now;
  logic drained_before;
  logic start;

  assign start = request & hold & drained_now & drained_before & ~busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      drained_now <= 1'b0;
      drained_before <= 1'b0;
    end else begin
      drained_now <= drained & hold;
      drained_before <= drained_now;
    end
  end

  // march state
  logic                 running;
  logic                 waiting;
  logic [2:0]           element;
  logic [ADDR_BITS-1:0] address;
  logic                 second;
  logic [1:0]           wait_count;

  logic single;
  logic descending;
  logic read_value;
  logic op_write;
  logic op_read;
  logic op_data;
  logic element_end;
  logic march_end;

  // elements: up w0, up (r0 w1), up (r1 w0), down (r0 w1), down (r1 w0), up r0
  always_comb begin
    single = (element == 3'd0) || (element == 3'(LAST_ELEMENT));
    descending = (element == 3'd3) || (element == 3'd4);
    read_value = (element == 3'd2) || (element == 3'd4);

    if (element == 3'd0) begin
      op_write = 1'b1;
      op_read = 1'b0;
      op_data = 1'b0;
    end else if (single || !second) begin
      op_write = 1'b0;
      op_read = 1'b1;
      op_data = read_value;
    end else begin
      op_write = 1'b1;
      op_read = 1'b0;
      op_data = ~read_value;
    end

    element_end = (address == LAST_ADDRESS) && (single || second);
    march_end = element_end && (element == 3'(LAST_ELEMENT));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      waiting <= 1'b0;
      element <= '0;
      address <= '0;
      second <= 1'b0;
      wait_count <= '0;
    end else if (start) begin
      running <= 1'b1;
      element <= '0;
      address <= '0;
      second <= 1'b0;
    end else if (running) begin
      second <= ~single & ~second;
      if (single || second) begin
        address <= address + 1'b1;
      end
      if (element_end) begin
        element <= element + 1'b1;
      end
      if (march_end) begin
        running <= 1'b0;
        waiting <= 1'b1;
        wait_count <= '0;
      end
    end else if (waiting) begin
      wait_count <= wait_count + 1'b1;
      if (wait_count == LAST_WAIT) begin
        waiting <= 1'b0;
      end
    end
  end

  // operation registers at the slice ports
  always_ff @(posedge clk) begin
    if (rst) begin
      bist_write <= 1'b0;
      bist_read <= 1'b0;
      bist_addr <= '0;
      bist_data <= 1'b0;
    end else begin
      bist_write <= running & op_write;
      bist_read <= running & op_read;
      bist_addr <= descending ? ~address : address;
      bist_data <= op_data;
    end
  end

  // results
  always_ff @(posedge clk) begin
    if (rst) begin
      started <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
      pass <= 1'b0;
      fail <= '0;
    end else begin
      started <= start;
      if (start) begin
        busy <= 1'b1;
        done <= 1'b0;
        pass <= 1'b0;
      end else if (waiting && (wait_count == LAST_WAIT)) begin
        busy <= 1'b0;
        done <= 1'b1;
        pass <= ~|bist_fail;
        fail <= bist_fail;
      end
    end
  end

  assign bist_en = busy;
  assign bist_clear = started;

endmodule
