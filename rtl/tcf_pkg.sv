package tcf_pkg;

  // sizing
  parameter int LANES = 8;
  parameter int SLICES = 8;
  parameter int WINDOW_DEPTH = 8;

  // beat formats
  parameter int HEADER_BITS = 16;
  parameter int LANE_IN_BITS = 56;
  parameter int LANE_OUT_BITS = 66;
  parameter int PIX_BITS = HEADER_BITS + SLICES * LANE_IN_BITS;
  parameter int FLT_BITS = HEADER_BITS + SLICES * LANE_OUT_BITS;

  // history word and memories
  parameter int WORD_BITS = 128;
  parameter int ADDR_BITS = 8;
  parameter int BANKS = 4;

  // scan
  parameter int SLICE_CHAINS = 4;
  parameter int SCAN_PORTS = 40;

endpackage
