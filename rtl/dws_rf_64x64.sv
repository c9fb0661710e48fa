// Join table macro with its BIST multiplexer and read comparator.
module dws_rf_64x64
  import dws_pkg::*;
(
  input  logic        clk,
  input  logic        scan_en,
  input  dws_bist_t   bist,
  output logic        bist_fail,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata
);

  // MACRO PINS
  // The controller walks 128 addresses. This macro takes part only in the lower
  // half, so every March element still sees each of its words exactly once.
  logic        bist_select;
  logic        macro_ren;
  logic        macro_wen;
  logic [5:0]  macro_raddr;
  logic [5:0]  macro_waddr;
  logic [63:0] macro_wdata;

  assign bist_select = bist.ce & ~bist.addr[6];
  assign macro_ren = bist.active ? (bist_select & ~bist.we) : ren;
  assign macro_wen = bist.active ? (bist_select & bist.we) : wen;
  assign macro_raddr = bist.active ? bist.addr[5:0] : raddr;
  assign macro_waddr = bist.active ? bist.addr[5:0] : waddr;
  assign macro_wdata = bist.active ? {64{bist.data}} : wdata;

  // MACRO CLOCK
  // Both ports take an edge only in a cycle that reads or writes, so that at idle the clock pins
  // and the wire to them stay quiet.
  logic macro_clk;

  dws_clock_gate u_macro_gate (
    .clk     (clk),
    .en      (macro_ren | macro_wen),
    .test_en (scan_en),
    .gclk    (macro_clk)
  );

  fakeregfile_64x64 u_macro (
    .rclk     (macro_clk),
    .ren_in   (macro_ren),
    .raddr_in (macro_raddr),
    .rdata_out(rdata),
    .wclk     (macro_clk),
    .wen_in   (macro_wen),
    .waddr_in (macro_waddr),
    .wdata_in (macro_wdata),
    .wmask_in ({64{1'b1}})
  );

  // COMPARATOR
  // Clocked only while a test runs and in the cycle after it, when active_q falls.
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
    check_q <= bist.active & bist.check & ~bist.addr[6];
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
