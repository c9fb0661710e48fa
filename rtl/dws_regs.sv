// Control and status registers with event counters, on the core side of the register port.
module dws_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // REGISTER PORT
  input  logic        access_req,
  input  logic        access_we,
  input  logic [15:0] access_addr,
  input  logic [31:0] access_wdata,
  output logic        access_done,
  output logic [31:0] access_rdata,
  output logic        access_err,

  // CONTROL
  output logic        enable,
  output logic [5:0]  credits_limit,
  output logic [3:0]  retry_limit,

  // STATUS
  input  logic        quarantine,
  input  logic        idle,
  input  logic [5:0]  credits_in_use,

  // EVENTS
  input  logic        evt_protocol,       // response dropped
  input  logic        evt_pull_protocol,  // pull dropped
  input  logic        evt_corrected,
  input  logic        evt_uncorrectable,
  input  logic        evt_retry,
  input  logic        evt_failed,
  input  logic        evt_completion
);

  localparam int REGISTERS = 11;
  localparam int COUNTERS = 6;

  // Register index, byte address divided by four
  localparam int ID = 0;
  localparam int CTRL = 1;
  localparam int CREDITS = 2;
  localparam int RETRY_LIMIT = 3;
  localparam int STATUS = 4;
  localparam int PROTOCOL_ERRORS = 5;
  localparam int COUNTER_BASE = PROTOCOL_ERRORS;

  localparam logic [31:0] ID_VALUE = 32'h4457_5301;

  // LOCAL RESET
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // ACCESS SEQUENCE
  // Capture the held command, decode it, then perform it. The done level needs no
  // reset because it follows the request level, and it must survive a core reset
  // so that an access acknowledged before the reset is never repeated after it.
  logic capture_q;
  logic perform_q;
  logic done_q;
  logic start;

  assign start = access_req & ~done_q & ~capture_q & ~perform_q & ~rst_q;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      capture_q <= 1'b0;
      perform_q <= 1'b0;
    end else begin
      capture_q <= start;
      perform_q <= capture_q;
    end
  end

  always_ff @(posedge clk) begin
    if (~access_req) begin
      done_q <= 1'b0;
    end else if (perform_q & ~rst_q) begin
      done_q <= 1'b1;
    end
  end

  // Done is hidden from the port during a core reset, so an access waiting for the
  // reset is acknowledged after it. An access performed in the drain can still be
  // acknowledged inside the reset, because its done may already be crossing, and
  // it returns its result from before the reset.
  logic done_out_q;

  always_ff @(posedge clk) begin
    done_out_q <= done_q & ~rst_q;
  end

  // COMMAND CAPTURE
  logic        command_clock;
  logic        we_q;
  logic [15:0] addr_q;
  logic [5:0]  wdata_q;

  dws_clock_gate u_command_gate (
    .clk    (clk),
    .en     (start),
    .test_en(scan_en),
    .gclk   (command_clock)
  );

  always_ff @(posedge command_clock) begin
    we_q <= access_we;
    addr_q <= access_addr;
    wdata_q <= access_wdata[5:0];
  end

  // DECODE
  logic [REGISTERS-1:0] select;
  logic [REGISTERS-1:0] select_q;
  logic                 write_q;
  logic                 credits_zero_q;

  always_comb begin
    select = '0;
    if (addr_q[15:6] == '0 && addr_q[1:0] == 2'b00 && addr_q[5:2] < 4'(REGISTERS)) begin
      select[addr_q[5:2]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    select_q <= select;
    write_q <= we_q;
    credits_zero_q <= wdata_q[5:0] == 6'd0;
  end

  // PERFORM
  logic perform_write;
  logic write_error;

  assign perform_write = perform_q & write_q;
  assign write_error = select_q[ID] | select_q[STATUS] | (select_q[CREDITS] & credits_zero_q);

  // CONTROL REGISTERS
  logic       enable_q;
  logic [5:0] credits_q;
  logic [3:0] retry_limit_q;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      enable_q <= 1'b1;
      credits_q <= 6'd32;
      retry_limit_q <= 4'd8;
    end else if (perform_write) begin
      if (select_q[CTRL]) begin
        enable_q <= wdata_q[0];
      end
      if (select_q[CREDITS] & ~credits_zero_q) begin
        credits_q <= wdata_q[5:0];
      end
      if (select_q[RETRY_LIMIT]) begin
        retry_limit_q <= wdata_q[3:0];
      end
    end
  end

  assign enable = enable_q;
  assign credits_limit = credits_q;
  assign retry_limit = retry_limit_q;

  // STATUS AND EVENT INPUTS
  logic       quarantine_q;
  logic       idle_q;
  logic [5:0] credits_in_use_q;
  logic       evt_protocol_q;
  logic       evt_pull_protocol_q;
  logic       evt_corrected_q;
  logic       evt_uncorrectable_q;
  logic       evt_retry_q;
  logic       evt_failed_q;
  logic       evt_completion_q;

  always_ff @(posedge clk) begin
    quarantine_q <= quarantine;
    idle_q <= idle;
    credits_in_use_q <= credits_in_use;
    evt_protocol_q <= evt_protocol;
    evt_pull_protocol_q <= evt_pull_protocol;
    evt_corrected_q <= evt_corrected;
    evt_uncorrectable_q <= evt_uncorrectable;
    evt_retry_q <= evt_retry;
    evt_failed_q <= evt_failed;
    evt_completion_q <= evt_completion;
  end

  // EVENT COUNTERS
  // Any write clears a counter. An event in the clearing cycle is still counted.
  logic [1:0]  increment [COUNTERS];
  logic [31:0] count     [COUNTERS];

  assign increment[0] = {1'b0, evt_protocol_q} + {1'b0, evt_pull_protocol_q};
  assign increment[1] = {1'b0, evt_corrected_q};
  assign increment[2] = {1'b0, evt_uncorrectable_q};
  assign increment[3] = {1'b0, evt_retry_q};
  assign increment[4] = {1'b0, evt_failed_q};
  assign increment[5] = {1'b0, evt_completion_q};

  for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
    logic        clear;
    logic        counter_enable;
    logic        counter_clock;
    logic [32:0] sum;
    logic [31:0] count_q;

    assign clear = perform_write & select_q[COUNTER_BASE+k];
    assign counter_enable = rst_q | clear | (increment[k] != 2'd0);
    assign sum = {1'b0, count_q} + {31'd0, increment[k]};

    dws_clock_gate u_gate (
      .clk    (clk),
      .en     (counter_enable),
      .test_en(scan_en),
      .gclk   (counter_clock)
    );

    always_ff @(posedge counter_clock) begin
      if (rst_q) begin
        count_q <= '0;
      end else if (clear) begin
        count_q <= {30'd0, increment[k]};
      end else if (sum[32]) begin
        count_q <= '1;
      end else begin
        count_q <= sum[31:0];
      end
    end

    assign count[k] = count_q;
  end

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (select_q[ID]) begin
      read_value = ID_VALUE;
    end
    if (select_q[CTRL]) begin
      read_value = {31'd0, enable_q};
    end
    if (select_q[CREDITS]) begin
      read_value = {26'd0, credits_q};
    end
    if (select_q[RETRY_LIMIT]) begin
      read_value = {28'd0, retry_limit_q};
    end
    if (select_q[STATUS]) begin
      read_value = {18'd0, credits_in_use_q, 6'd0, idle_q, quarantine_q};
    end
    for (int k = 0; k < COUNTERS; k++) begin
      if (select_q[COUNTER_BASE+k]) begin
        read_value = count[k];
      end
    end
  end

  // RESPONSE
  logic        response_clock;
  logic [31:0] rdata_q;
  logic        err_q;

  dws_clock_gate u_response_gate (
    .clk    (clk),
    .en     (perform_q),
    .test_en(scan_en),
    .gclk   (response_clock)
  );

  always_ff @(posedge response_clock) begin
    if (write_q) begin
      rdata_q <= '0;
      err_q <= write_error | (select_q == '0);
    end else begin
      rdata_q <= read_value;
      err_q <= select_q == '0;
    end
  end

  assign access_done = done_out_q;
  assign access_rdata = rdata_q;
  assign access_err = err_q;

endmodule
