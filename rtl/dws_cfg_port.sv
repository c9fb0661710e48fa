// Register port on clk_cfg: four-phase handshake with the register block on clk_core.
module dws_cfg_port (
  input  logic        clk_cfg,
  input  logic        rst_cfg,
  input  logic        clk_core,
  input  logic        scan_en,

  // PINS
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        cfg_err,

  // REGISTER BLOCK
  output logic        access_req,   // clk_core, synchronised
  output logic        access_we,    // held while access_req is high
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,  // clk_core
  input  logic [31:0] access_rdata, // held while access_done is high
  input  logic        access_err
);

  // LOCAL RESET
  logic rst_q;

  always_ff @(posedge clk_cfg) begin
    rst_q <= rst_cfg;
  end

  // REQUEST PORT REGISTER
  logic req_q;

  always_ff @(posedge clk_cfg) begin
    if (rst_q) begin
      req_q <= 1'b0;
    end else begin
      req_q <= cfg_req;
    end
  end

  // SETTLE AFTER RESET
  // An access cut off by this reset can still finish in the core and raise done
  // a few core cycles later. New requests and command loads wait 8 clk_cfg
  // cycles, which covers the synchronisers and the core access pipeline.
  logic [2:0] settle_q;
  logic       settled;

  always_ff @(posedge clk_cfg) begin
    if (rst_q) begin
      settle_q <= 3'd0;
    end else if (~settled) begin
      settle_q <= settle_q + 3'd1;
    end
  end

  assign settled = settle_q == 3'd7;

  // HANDSHAKE
  // Order: req up, done up, ack up, req down, done down, ack down.
  logic level_q;   // request level towards clk_core
  logic ack_q;
  logic done_sync;
  logic idle;
  logic start;
  logic finish;

  assign idle = ~level_q & ~ack_q & settled;
  assign start = idle & req_q & ~done_sync;
  assign finish = level_q & ~ack_q & done_sync;

  always_ff @(posedge clk_cfg) begin
    if (rst_q) begin
      level_q <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      if (start) begin
        level_q <= 1'b1;
      end else if (ack_q & ~req_q) begin
        level_q <= 1'b0;
      end

      if (finish) begin
        ack_q <= 1'b1;
      end else if (~level_q & ~done_sync) begin
        ack_q <= 1'b0;
      end
    end
  end

  // COMMAND PORT REGISTERS
  // Loaded only while idle, so they stay still for the whole access even if the
  // host moves its pins once ack is seen.
  logic        command_clock;
  logic        we_q;
  logic [15:0] addr_q;
  logic [31:0] wdata_q;

  dws_clock_gate u_command_gate (
    .clk    (clk_cfg),
    .en     (idle),
    .test_en(scan_en),
    .gclk   (command_clock)
  );

  always_ff @(posedge command_clock) begin
    we_q <= cfg_we;
    addr_q <= cfg_addr;
    wdata_q <= cfg_wdata;
  end

  // RESPONSE REGISTERS
  logic        response_clock;
  logic [31:0] rdata_q;
  logic        err_q;

  dws_clock_gate u_response_gate (
    .clk    (clk_cfg),
    .en     (finish | rst_q),
    .test_en(scan_en),
    .gclk   (response_clock)
  );

  always_ff @(posedge response_clock) begin
    rdata_q <= access_rdata;
    if (rst_q) begin
      err_q <= 1'b0;
    end else begin
      err_q <= access_err;
    end
  end

  // CROSSINGS
  dws_sync #(
    .WIDTH (1),
    .STAGES(2)
  ) u_req_sync (
    .clk(clk_core),
    .d  (level_q),
    .q  (access_req)
  );

  dws_sync #(
    .WIDTH (1),
    .STAGES(2)
  ) u_done_sync (
    .clk(clk_cfg),
    .d  (access_done),
    .q  (done_sync)
  );

  // OUTPUTS
  assign access_we = we_q;
  assign access_addr = addr_q;
  assign access_wdata = wdata_q;
  assign cfg_ack = ack_q;
  assign cfg_rdata = rdata_q;
  assign cfg_err = err_q;

endmodule
