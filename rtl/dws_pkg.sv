// Shared sizes and types of the write splitter.
package dws_pkg;

  // SIZES
  localparam int TRACKERS_PER_HOME = 11;
  localparam int HOMES = 16;
  localparam int QUEUE_DEPTH = 16 - TRACKERS_PER_HOME;
  localparam int LINES = 256;
  localparam int TXNS = 256;
  localparam int STREAMS = 64;
  localparam int LINE_W = 8;
  localparam int ADDR_W = 46;
  localparam int TXN_W = 8;
  localparam int HOME_W = 4;
  localparam int ENTRY_W = 4;
  localparam int DRAIN_CYCLES = 8;
  localparam int QUARANTINE_CYCLES = 1024;

  // MBIST BROADCAST BUS
  typedef struct packed {
    logic       active;
    logic       ce;
    logic       we;
    logic [6:0] addr;
    logic       data;
    logic       check;
    logic       expect_bit;
  } dws_bist_t;

  // LINE ECC
  // Hsiao-style SEC-DED over 64 data and 8 mask bits. Column j is the syndrome of an
  // error in protected bit j. The 56 weight-3 columns come first and 16 weight-5
  // columns follow, chosen so that every check bit covers exactly 31 protected bits.
  localparam int ECC_PROTECTED_W = 72;
  localparam int ECC_CHECK_W = 8;
  localparam int ECC_CODEWORD_W = 80;
  localparam int LINE_CODEWORDS = 8;

  localparam logic [7:0] ECC_COLUMN [0:71] = '{
    8'h07, 8'h0b, 8'h13, 8'h23, 8'h43, 8'h83, 8'h0d, 8'h15,
    8'h25, 8'h45, 8'h85, 8'h19, 8'h29, 8'h49, 8'h89, 8'h31,
    8'h51, 8'h91, 8'h61, 8'ha1, 8'hc1, 8'h0e, 8'h16, 8'h26,
    8'h46, 8'h86, 8'h1a, 8'h2a, 8'h4a, 8'h8a, 8'h32, 8'h52,
    8'h92, 8'h62, 8'ha2, 8'hc2, 8'h1c, 8'h2c, 8'h4c, 8'h8c,
    8'h34, 8'h54, 8'h94, 8'h64, 8'ha4, 8'hc4, 8'h38, 8'h58,
    8'h98, 8'h68, 8'ha8, 8'hc8, 8'h70, 8'hb0, 8'hd0, 8'he0,
    8'h1f, 8'h2f, 8'h4f, 8'h8f, 8'h37, 8'h57, 8'h97, 8'h3b,
    8'he9, 8'hf1, 8'hea, 8'hf2, 8'hdc, 8'hec, 8'hf4, 8'hf8
  };

endpackage
