module tcf_apb
  import tcf_pkg::*;
(
  input  logic                    apb_clk,
  input  logic                    apb_reset,
  input  logic                    core_reset_in_apb,
  input  logic                    apb_psel,
  input  logic                    apb_penable,
  input  logic                    apb_pwrite,
  input  logic [11:0]             apb_paddr,
  input  logic [31:0]             apb_pwdata,
  output logic [31:0]             apb_prdata,
  output logic                    apb_pready,
  output logic                    apb_pslverr,

  input  logic                    clk,
  input  logic                    core_reset,
  input  logic                    apb_reset_in_core,

  output logic                    hold,
  output logic                    bist_request,
  input  logic                    bist_started,
  output logic [7:0]              win_base,
  output logic [7:0]              win_slope,

  input  logic                    idle,
  input  logic                    bist_busy,
  input  logic                    bist_done,
  input  logic                    bist_pass,
  input  logic [BANKS*SLICES-1:0] bist_fail,
  input  logic                    resend_miss,
  input  logic [3:0]              latched_frame,
  input  logic                    latched_valid,
  input  logic [14:0]             count_new,
  input  logic [14:0]             count_transient,
  input  logic [14:0]             count_stable
);

  localparam logic [31:0] ID_VALUE = 32'h5443_4601;

  localparam int ID = 0;
  localparam int CTRL = 1;
  localparam int STATUS = 2;
  localparam int WINDOW = 3;
  localparam int RESEND_MISS = 4;
  localparam int FRAME_STATUS = 5;
  localparam int COUNT_NEW = 6;
  localparam int COUNT_TRANSIENT = 7;
  localparam int COUNT_STABLE = 8;
  localparam int BIST_FAIL = 9;

  // handshake, apb side
  logic        handshake_reset_apb;
  logic        request;
  logic        acknowledge_apb;
  logic        access_phase;
  logic        begin_request;
  logic        end_request;
  logic [11:0] held_address;
  logic        held_write;
  logic [15:0] held_wdata;
  logic [31:0] held_rdata;
  logic        held_error;

  assign handshake_reset_apb = apb_reset | core_reset_in_apb;
  assign access_phase = apb_psel & apb_penable & ~apb_pready;
  assign begin_request = access_phase & ~request & ~acknowledge_apb;
  assign end_request = request & acknowledge_apb;

  always_ff @(posedge apb_clk) begin
    if (handshake_reset_apb) begin
      request <= 1'b0;
    end else if (begin_request) begin
      request <= 1'b1;
    end else if (end_request) begin
      request <= 1'b0;
    end
  end

  // no register field lies above bit 15
  logic unused_wdata;

  assign unused_wdata = ^apb_pwdata[31:16];

  always_ff @(posedge apb_clk) begin
    if (begin_request) begin
      held_address <= apb_paddr;
      held_write <= apb_pwrite;
      held_wdata <= apb_pwdata[15:0];
    end
  end

  // response
  always_ff @(posedge apb_clk) begin
    if (apb_reset) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else if (access_phase && core_reset_in_apb) begin
      apb_pready <= 1'b1;
      apb_pslverr <= 1'b1;
      apb_prdata <= '0;
    end else if (access_phase && end_request) begin
      apb_pready <= 1'b1;
      apb_pslverr <= held_error;
      apb_prdata <= held_rdata;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end
  end

  // handshake, core side
  logic handshake_reset_core;
  logic request_core;
  logic acknowledge;
  logic take;

  assign handshake_reset_core = core_reset | apb_reset_in_core;
  assign take = request_core & ~acknowledge;

  tcf_sync #(.HAS_RESET(1'b1)) u_request_sync (
    .clk (clk),
    .rst (handshake_reset_core),
    .d   (request),
    .q   (request_core)
  );

  tcf_sync #(.HAS_RESET(1'b1)) u_acknowledge_sync (
    .clk (apb_clk),
    .rst (handshake_reset_apb),
    .d   (acknowledge),
    .q   (acknowledge_apb)
  );

  always_ff @(posedge clk) begin
    if (handshake_reset_core) begin
      acknowledge <= 1'b0;
    end else if (take) begin
      acknowledge <= 1'b1;
    end else if (!request_core) begin
      acknowledge <= 1'b0;
    end
  end

  // decode
  logic [9:0]  word;
  logic        mapped;
  logic        write;
  logic [31:0] read_value;
  logic [15:0] miss_count;

  assign word = held_address[11:2];
  assign mapped = (held_address[1:0] == 2'b00) && (word <= 10'(BIST_FAIL));
  assign write = take & mapped & held_write;

  always_comb begin
    case (word)
      10'(ID):              read_value = ID_VALUE;
      10'(CTRL):            read_value = {30'd0, bist_request, hold};
      10'(STATUS):          read_value = {28'd0, bist_pass, bist_done, bist_busy, idle};
      10'(WINDOW):          read_value = {16'd0, win_slope, win_base};
      10'(RESEND_MISS):     read_value = {16'd0, miss_count};
      10'(FRAME_STATUS):    read_value = {27'd0, latched_valid, latched_frame};
      10'(COUNT_NEW):       read_value = {17'd0, count_new};
      10'(COUNT_TRANSIENT): read_value = {17'd0, count_transient};
      10'(COUNT_STABLE):    read_value = {17'd0, count_stable};
      10'(BIST_FAIL):       read_value = bist_fail;
      default:              read_value = '0;
    endcase
  end

  // read data and error are held for the apb side until the next request
  always_ff @(posedge clk) begin
    if (take) begin
      held_rdata <= (mapped && !held_write) ? read_value : '0;
      held_error <= ~mapped;
    end
  end

  // register file
  always_ff @(posedge clk) begin
    if (core_reset) begin
      hold <= 1'b0;
      bist_request <= 1'b0;
      win_base <= 8'd16;
      win_slope <= 8'd20;
    end else begin
      if (write && word == 10'(CTRL)) begin
        hold <= held_wdata[0];
      end

      if (bist_started) begin
        bist_request <= 1'b0;
      end else if (write && word == 10'(CTRL) && held_wdata[1] && !bist_busy) begin
        bist_request <= 1'b1;
      end

      if (write && word == 10'(WINDOW)) begin
        win_base <= held_wdata[7:0];
        win_slope <= held_wdata[15:8];
      end
    end
  end

  // resend misses, a clear wins over a miss at the same edge
  always_ff @(posedge clk) begin
    if (core_reset) begin
      miss_count <= '0;
    end else if (write && word == 10'(RESEND_MISS)) begin
      miss_count <= '0;
    end else if (resend_miss && miss_count != 16'hffff) begin
      miss_count <= miss_count + 1'b1;
    end
  end

endmodule
