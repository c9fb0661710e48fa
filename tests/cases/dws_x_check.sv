`timescale 1ns/1ps
module dws_x_check;

  // CLOCKS
  // Each clock runs at its constraint period, so every reset synchroniser sees its own edges.
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic tck = 1'b0;

  always #0.357 clk_core = ~clk_core;
  always #1.25 clk_cfg = ~clk_cfg;
  always #5 tck = ~tck;

  // PINS
  // Every data input is held at 0, and the register port and TAP stay idle.
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic trst_n = 1'b0;

  wire         in_ready;
  wire         cpl_valid;
  wire [1:0]   cpl_status;
  wire [7:0]   cpl_tag;
  wire [5:0]   cpl_stream;
  wire         fab_req_valid;
  wire         fab_req_full;
  wire [3:0]   fab_req_home;
  wire [45:0]  fab_req_addr;
  wire [7:0]   fab_req_id;
  wire         fab_pull_ready;
  wire         fab_dat_valid;
  wire         fab_dat_poison;
  wire [7:0]   fab_dat_id;
  wire [511:0] fab_dat_data;
  wire [63:0]  fab_dat_mask;
  wire         fab_rsp_ready;
  wire         cfg_ack;
  wire         cfg_err;
  wire [31:0]  cfg_rdata;
  wire         tdo;
  wire [31:0]  scan_out;

  dws dut (
    .clk_core       (clk_core),
    .clk_cfg        (clk_cfg),
    .tck            (tck),
    .rst_core_n     (rst_core_n),
    .rst_cfg_n      (rst_cfg_n),
    .trst_n         (trst_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (32'd0),
    .scan_out       (scan_out),
    .tms            (1'b0),
    .tdi            (1'b0),
    .tdo            (tdo),
    .in_valid       (1'b0),
    .in_ready       (in_ready),
    .in_sop         (1'b0),
    .in_eop         (1'b0),
    .in_data        (512'd0),
    .in_be          (64'd0),
    .in_addr        (52'd0),
    .in_len         (13'd0),
    .in_tag         (8'd0),
    .in_stream      (6'd0),
    .cpl_valid      (cpl_valid),
    .cpl_ready      (1'b0),
    .cpl_tag        (cpl_tag),
    .cpl_stream     (cpl_stream),
    .cpl_status     (cpl_status),
    .fab_req_valid  (fab_req_valid),
    .fab_req_home   (fab_req_home),
    .fab_req_addr   (fab_req_addr),
    .fab_req_id     (fab_req_id),
    .fab_req_full   (fab_req_full),
    .fab_req_credit (1'b0),
    .fab_pull_valid (1'b0),
    .fab_pull_id    (8'd0),
    .fab_pull_ready (fab_pull_ready),
    .fab_dat_valid  (fab_dat_valid),
    .fab_dat_id     (fab_dat_id),
    .fab_dat_data   (fab_dat_data),
    .fab_dat_mask   (fab_dat_mask),
    .fab_dat_poison (fab_dat_poison),
    .fab_rsp_valid  (1'b0),
    .fab_rsp_id     (8'd0),
    .fab_rsp_kind   (1'b0),
    .fab_rsp_ready  (fab_rsp_ready),
    .cfg_req        (1'b0),
    .cfg_we         (1'b0),
    .cfg_addr       (16'd0),
    .cfg_wdata      (32'd0),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .cfg_err        (cfg_err)
  );

  // CONTROL OUTPUTS
  localparam int PORTS = 12;
  localparam string NAMES [PORTS] = '{"in_ready", "cpl_valid", "cpl_status", "fab_req_valid", "fab_req_full",
                                      "fab_pull_ready", "fab_dat_valid", "fab_dat_poison", "fab_rsp_ready",
                                      "cfg_ack", "cfg_err", "tdo"};
  logic [1:0] value [PORTS];

  always_comb begin
    value[0] = {1'b0, in_ready};
    value[1] = {1'b0, cpl_valid};
    value[2] = cpl_status;
    value[3] = {1'b0, fab_req_valid};
    value[4] = {1'b0, fab_req_full};
    value[5] = {1'b0, fab_pull_ready};
    value[6] = {1'b0, fab_dat_valid};
    value[7] = {1'b0, fab_dat_poison};
    value[8] = {1'b0, fab_rsp_ready};
    value[9] = {1'b0, cfg_ack};
    value[10] = {1'b0, cfg_err};
    value[11] = {1'b0, tdo};
  end

  // RESET AND CHECK
  // Outputs are sampled on the falling edge of clk_core, away from every register update.
  int reset_cycles = 64;
  int check_cycles = 1200;
  int unknown [PORTS];
  int failed = 0;

  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("check_cycles=%d", check_cycles));
    foreach (unknown[i]) unknown[i] = 0;

    repeat (reset_cycles) @(posedge clk_core);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    trst_n = 1'b1;
    $display("XCHECK resets released at %0t", $time);

    for (int cycle = 1; cycle <= check_cycles; cycle++) begin
      @(negedge clk_core);
      for (int i = 0; i < PORTS; i++) begin
        if ($isunknown(value[i])) begin
          if (unknown[i] == 0) $display("XCHECK %s is %b in cycle %0d after release", NAMES[i], value[i], cycle);
          unknown[i]++;
        end
      end
    end

    for (int i = 0; i < PORTS; i++) begin
      $display("XCHECK port %s unknown in %0d of %0d cycles", NAMES[i], unknown[i], check_cycles);
      if (unknown[i] != 0) failed++;
    end
    if (failed != 0) $error("XCHECK FAIL: %0d of %0d ports unknown after reset", failed, PORTS);
    else $display("XCHECK PASS: %0d ports known for %0d cycles after reset", PORTS, check_cycles);
    $finish;
  end

endmodule
