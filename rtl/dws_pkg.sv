// Shared sizes and types of the write splitter.
package dws_pkg;

  // SIZES
  localparam int TRACKERS_PER_HOME = 12;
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

endpackage
