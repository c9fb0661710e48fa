// Buffer slice macro with its BIST multiplexer and read comparator.
module dws_sram_128x64
  import dws_pkg::*;
(
  input  logic        clk,
  input  logic        scan_en,
  input  dws_bist_t   bist,
  output logic        bist_fail,
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // MACRO PINS
  logic        macro_ce;
  logic        macro_we;
  logic [6:0]  macro_addr;
  logic [63:0] macro_wdata;

  assign macro_ce = bist.active ? bist.ce : ce;
  assign macro_we = bist.active ? bist.we : we;
  assign macro_addr = bist.active ? bist.addr : addr;
  assign macro_wdata = bist.active ? {64{bist.data}} : wdata;

  // MACRO CLOCK
  // The macro takes an edge only in a cycle that enables it, so that at idle its clock pin and
  // the wire to it stay quiet.
  logic macro_clk;

  dws_clock_gate u_macro_gate (
    .clk     (clk),
    .en      (macro_ce),
    .test_en (scan_en),
    .gclk    (macro_clk)
  );

  fakeram7_128x64 u_macro (
    .clk    (macro_clk),
    .ce_in  (macro_ce),
    .we_in  (macro_we),
    .addr_in(macro_addr),
    .wd_in  (macro_wdata),
    .rd_out (rdata)
  );

  // COMPARATOR
  // The check is delayed by the one-cycle read latency of the macro. The comparator is clocked
  // only while a test runs and in the cycle after it, when active_q falls.
  logic active_q;
  logic check_q;
  logic expect_q;
  logic fail_q;
  logic bist_clk;

  dws_clock_gate u_bist_gate (
    .clk     (clk),
    .en      (bist.active | active_q),
    .test_en (scan_en),
    .gclk    (bist_clk)
  );

  always_ff @(posedge bist_clk) begin
    active_q <= bist.active;
    check_q <= bist.active & bist.check;
    expect_q <= bist.expect_bit;
  end

  always_ff @(posedge bist_clk) begin
    if (bist.active & ~active_q) begin
      fail_q <= 1'b0;
    end else if (check_q & (rdata != {64{expect_q}})) begin
      fail_q <= 1'b1;
    end
  end

  assign bist_fail = fail_q;

endmodule
