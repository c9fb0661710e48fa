module dws_cfg_host (
  input  logic        clk_cfg,
  input  logic        rst_cfg_n,
  output logic        cfg_req,
  output logic        cfg_we,
  output logic [15:0] cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic        cfg_ack,
  input  logic [31:0] cfg_rdata,
  input  logic        cfg_err
);

  import dws_bench_pkg::*;

  bit     active = 0;
  longint ack_cycle = 0;              // clk_core cycle of the last acknowledge
  int     timeout_cycles = 400;       // clk_cfg cycles to wait for an acknowledge

  initial begin
    cfg_req = 0;
    cfg_we = 0;
    cfg_addr = '0;
    cfg_wdata = '0;
  end

  // four-phase access: raise req, wait for ack, lower req, wait for ack to fall
  // immediate: the caller stands on a clk_cfg edge and req rises in the cycle after it
  task automatic access(input bit we, input logic [15:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit err, input bit immediate = 0);
    int waited;
    active = 1;
    if (!immediate) @(posedge clk_cfg);
    cfg_req <= 1;
    cfg_we <= we;
    cfg_addr <= addr;
    cfg_wdata <= wdata;
    waited = 0;
    do begin
      @(posedge clk_cfg);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < timeout_cycles);
    if (cfg_ack !== 1'b1) begin
      fail($sformatf("register port: no acknowledge for %s 0x%03h within %0d cycles",
                     we ? "write" : "read", addr, timeout_cycles));
      rdata = '0;
      err = 1;
    end
    else begin
      rdata = cfg_rdata;
      err = cfg_err;
      ack_cycle = cycle;
    end
    cfg_req <= 0;
    waited = 0;
    do begin
      @(posedge clk_cfg);
      waited++;
    end while (cfg_ack !== 1'b0 && waited < timeout_cycles);
    if (cfg_ack !== 1'b0) fail("register port: acknowledge stays high after the request fell");
    active = 0;
  endtask

  // an acknowledge needs a request
  logic request_seen = 0;
  always @(posedge clk_cfg) begin
    if (rst_cfg_n && cfg_ack === 1'b1 && !cfg_req && !request_seen) begin
      fail("register port: cfg_ack high with no request");
    end
    request_seen <= cfg_req || (request_seen && cfg_ack);
  end

endmodule
