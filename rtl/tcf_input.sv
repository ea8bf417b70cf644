module tcf_input
  import tcf_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                hold,
  input  logic                bist_busy,

  input  logic                pix_valid,
  output logic                pix_ready,
  input  logic [PIX_BITS-1:0] pix_data,

  output logic                in_valid,
  output logic [PIX_BITS-1:0] in_data,
  input  logic                in_pop,

  output logic                empty
);

  logic                head_valid;
  logic                tail_valid;
  logic [PIX_BITS-1:0] head_data;
  logic [PIX_BITS-1:0] tail_data;

  logic push;
  logic pop;
  logic head_valid_next;
  logic tail_valid_next;
  logic head_load;
  logic tail_load;

  assign push = pix_valid & pix_ready;
  assign pop = in_pop & head_valid;

  // occupancy
  always_comb begin
    if (pop) begin
      head_valid_next = tail_valid | push;
      tail_valid_next = tail_valid & push;
    end else begin
      head_valid_next = head_valid | push;
      tail_valid_next = tail_valid | (head_valid & push);
    end
  end

  // ready only with a free entry after this edge, because the pop of the
  // next edge is not known yet
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      pix_ready <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      tail_valid <= tail_valid_next;
      pix_ready <= ~hold & ~bist_busy & ~tail_valid_next;
    end
  end

  // pix_ready is low while the tail is full, so an empty tail may sample the
  // port on every valid beat. The late pop from the sequencer then drives only
  // the head enable and stays off the data multiplexers.
  assign tail_load = ~tail_valid & pix_valid;
  assign head_load = (pop | ~head_valid) & (tail_valid | pix_valid);

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_data <= tail_valid ? tail_data : pix_data;
    end

    if (tail_load) begin
      tail_data <= pix_data;
    end
  end

  assign in_valid = head_valid;
  assign in_data = head_data;
  assign empty = ~head_valid;

endmodule
