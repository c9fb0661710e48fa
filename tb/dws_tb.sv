module dws_tb;

  import dws_bench_pkg::*;
  import dws_ref_model_pkg::*;

  // REGISTER MAP
  localparam logic [15:0] REG_ID = 16'h000;
  localparam logic [15:0] REG_CTRL = 16'h004;
  localparam logic [15:0] REG_CREDITS = 16'h008;
  localparam logic [15:0] REG_RETRY_LIMIT = 16'h00C;
  localparam logic [15:0] REG_STATUS = 16'h010;
  localparam logic [15:0] REG_PROTOCOL_ERRORS = 16'h014;
  localparam logic [15:0] REG_CORRECTED = 16'h018;
  localparam logic [15:0] REG_UNCORRECTABLE = 16'h01C;
  localparam logic [15:0] REG_RETRIES = 16'h020;
  localparam logic [15:0] REG_FAILED = 16'h024;
  localparam logic [15:0] REG_COMPLETIONS = 16'h028;

  localparam logic [31:0] ID_VALUE = 32'h44575301;
  localparam logic [31:0] IDCODE_VALUE = 32'h1D550001;
  localparam int          BIST_CYCLES = 1288;   // one run from the synchronised start

  // reset pipeline seen from the pins, in clk_core cycles
  localparam int QUIESCE_AFTER = 6;     // pin low to in_ready, pull and response ready low (drain cycle 2)
  localparam int REQUEST_STOP_AFTER = 7; // pin low to no request on the pins
  localparam int RELEASE_AFTER = 10;    // pin high to the end of the core reset, at the earliest
  localparam int QUARANTINE_AFTER = 46; // pin high to the first quarantine cycle, at the latest
  localparam int QUARANTINE_CYCLES = 1024;

  // CLOCKS
  real  core_period = 0.714;
  logic clk_core = 0;
  logic clk_cfg = 0;
  logic tck = 0;
  bit   tck_run = 1;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
      clk_core = 1;
      cycle++;
      #(core_period / 2.0);
      clk_core = 0;
    end
  end

  initial begin
    forever begin
      #1.25;
      clk_cfg = ~clk_cfg;
    end
  end

  // tck stops low when tck_run falls and restarts on its 10 ns grid
  initial begin
    forever begin
      #5;
      if (tck_run) tck = 1;
      #5;
      tck = 0;
    end
  end

  // PINS
  logic         rst_core_n = 0;
  logic         rst_cfg_n = 0;
  logic         trst_n = 0;
  logic         in_valid;
  logic         in_ready;
  logic         in_sop;
  logic         in_eop;
  logic [511:0] in_data;
  logic [63:0]  in_be;
  logic [51:0]  in_addr;
  logic [12:0]  in_len;
  logic [7:0]   in_tag;
  logic [5:0]   in_stream;
  logic         cpl_valid;
  logic         cpl_ready = 0;
  logic [7:0]   cpl_tag;
  logic [5:0]   cpl_stream;
  logic [1:0]   cpl_status;
  logic         fab_req_valid;
  logic [3:0]   fab_req_home;
  logic [45:0]  fab_req_addr;
  logic [7:0]   fab_req_id;
  logic         fab_req_full;
  logic         fab_req_credit;
  logic         fab_dat_valid;
  logic [7:0]   fab_dat_id;
  logic [511:0] fab_dat_data;
  logic [63:0]  fab_dat_mask;
  logic         fab_dat_poison;
  logic         fab_pull_valid;
  logic [7:0]   fab_pull_id;
  logic         fab_pull_ready;
  logic         fab_rsp_valid;
  logic [7:0]   fab_rsp_id;
  logic         fab_rsp_kind;
  logic         fab_rsp_ready;
  logic         cfg_req;
  logic         cfg_we;
  logic [15:0]  cfg_addr;
  logic [31:0]  cfg_wdata;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         cfg_err;
  logic         scan_en = 0;
  logic         test_mode = 0;
  logic [31:0]  scan_in = '0;
  logic [31:0]  scan_out;
  logic         tms;
  logic         tdi;
  logic         tdo;

  dws dut (
    .clk_core       (clk_core),
    .clk_cfg        (clk_cfg),
    .tck            (tck),
    .rst_core_n     (rst_core_n),
    .rst_cfg_n      (rst_cfg_n),
    .trst_n         (trst_n),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_sop         (in_sop),
    .in_eop         (in_eop),
    .in_data        (in_data),
    .in_be          (in_be),
    .in_addr        (in_addr),
    .in_len         (in_len),
    .in_tag         (in_tag),
    .in_stream      (in_stream),
    .cpl_valid      (cpl_valid),
    .cpl_ready      (cpl_ready),
    .cpl_tag        (cpl_tag),
    .cpl_stream     (cpl_stream),
    .cpl_status     (cpl_status),
    .fab_req_valid  (fab_req_valid),
    .fab_req_home   (fab_req_home),
    .fab_req_addr   (fab_req_addr),
    .fab_req_id     (fab_req_id),
    .fab_req_full   (fab_req_full),
    .fab_req_credit (fab_req_credit),
    .fab_dat_valid  (fab_dat_valid),
    .fab_dat_id     (fab_dat_id),
    .fab_dat_data   (fab_dat_data),
    .fab_dat_mask   (fab_dat_mask),
    .fab_dat_poison (fab_dat_poison),
    .fab_pull_valid (fab_pull_valid),
    .fab_pull_id    (fab_pull_id),
    .fab_pull_ready (fab_pull_ready),
    .fab_rsp_valid  (fab_rsp_valid),
    .fab_rsp_id     (fab_rsp_id),
    .fab_rsp_kind   (fab_rsp_kind),
    .fab_rsp_ready  (fab_rsp_ready),
    .cfg_req        (cfg_req),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .cfg_err        (cfg_err),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo)
  );

  dws_in_driver u_in (
    .clk       (clk_core),
    .in_ready  (in_ready),
    .in_valid  (in_valid),
    .in_sop    (in_sop),
    .in_eop    (in_eop),
    .in_data   (in_data),
    .in_be     (in_be),
    .in_addr   (in_addr),
    .in_len    (in_len),
    .in_tag    (in_tag),
    .in_stream (in_stream)
  );

  dws_home_model u_homes (
    .clk            (clk_core),
    .fab_req_valid  (fab_req_valid),
    .fab_req_home   (fab_req_home),
    .fab_req_addr   (fab_req_addr),
    .fab_req_id     (fab_req_id),
    .fab_req_full   (fab_req_full),
    .fab_req_credit (fab_req_credit),
    .fab_dat_valid  (fab_dat_valid),
    .fab_dat_id     (fab_dat_id),
    .fab_dat_data   (fab_dat_data),
    .fab_dat_mask   (fab_dat_mask),
    .fab_dat_poison (fab_dat_poison),
    .fab_pull_valid (fab_pull_valid),
    .fab_pull_id    (fab_pull_id),
    .fab_pull_ready (fab_pull_ready),
    .fab_rsp_valid  (fab_rsp_valid),
    .fab_rsp_id     (fab_rsp_id),
    .fab_rsp_kind   (fab_rsp_kind),
    .fab_rsp_ready  (fab_rsp_ready)
  );

  dws_cfg_host u_cfg (
    .clk_cfg   (clk_cfg),
    .rst_cfg_n (rst_cfg_n),
    .cfg_req   (cfg_req),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .cfg_err   (cfg_err)
  );

  dws_tap_host u_tap (
    .tck (tck),
    .tms (tms),
    .tdi (tdi),
    .tdo (tdo)
  );

  // RUN CONTROL
  string  test_name = "workload";
  int     seed = 1;
  longint cycle_budget = 30000;
  int     cpl_ready_percent = 100;
  int     tag_counter = 0;
  int     stream_counter = 0;

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL");
      $error("%0d checks failed in run %s", error_count, test_name);
    end
    $finish;
  endtask

  // WATCHDOG
  always @(posedge clk_core) begin
    if (cycle > cycle_budget) begin
      fail($sformatf("watchdog: run %s passed its budget of %0d cycles", test_name, cycle_budget));
      finish_run();
    end
    if (error_count >= error_limit) begin
      note("too many errors, run stopped");
      finish_run();
    end
  end

  always @(posedge clk_core) begin
    cpl_ready <= int'($urandom_range(99)) < cpl_ready_percent;
  end

  // CORE RESET WINDOWS
  // The readies stay low from drain cycle 2 of a request until the quarantine, whose 1,024
  // cycles start with the first fab_pull_ready high. A request in the drain or reset phase
  // extends the low window, and one in the quarantine starts a new sequence.
  longint core_fall = 0;
  longint core_rise = -1;
  bit     core_low = 1;
  bit     in_core_reset = 0;
  bit     in_quiesce = 0;
  bit     reset_sequence = 1;           // from a request's fall to the end of its quarantine
  bit     from_quarantine = 0;          // the sequence began inside a quarantine
  longint sequence_fall = 0;            // the fall that began the low window
  longint fall_seen = 0;
  longint quarantine_start = -1;        // first quarantine cycle at the ports
  longint quarantine_last = -1;
  bit     quarantine_late = 0;
  bit     window_reported = 0;          // one report of each kind per request or quarantine
  bit     quarantine_reported = 0;
  bit     ctrl_enable = 1;              // CTRL.ENABLE as the bench last wrote it

  always @(posedge clk_core) begin
    longint since_fall;
    longint since_rise;
    bit     judge_reads;
    since_fall = cycle - core_fall;
    since_rise = cycle - core_rise;
    in_core_reset = since_fall >= RESET_AFTER && (core_low || since_rise <= RELEASE_AFTER);

    // a new request
    if (core_fall != fall_seen) begin
      fall_seen = core_fall;
      if (!reset_sequence || quarantine_start >= 0) begin
        from_quarantine = reset_sequence;
        sequence_fall = core_fall;
      end
      reset_sequence = 1;
      quarantine_start = -1;
      quarantine_last = -1;
      quarantine_late = 0;
      window_reported = 0;
    end
    in_quiesce = reset_sequence && quarantine_start < 0 && cycle >= sequence_fall + QUIESCE_AFTER;

    // The join table model judges reads from the end of the power-up reset on, and
    // forgets its written words while the core is surely in reset: each time judging
    // starts, words count as written only once they are written again.
    judge_reads = core_rise >= 0 && !(core_low && since_fall >= RESET_AFTER);
    if (judge_reads && !fakeregfile_64x64_check::judge_reads) begin
      fakeregfile_64x64_check::epoch++;
    end
    fakeregfile_64x64_check::judge_reads = judge_reads;

    if (since_fall == RESET_AFTER) begin
      scoreboard.core_reset();
      u_homes.core_reset();
      core_down = 1;
      credits_ignored = 1;
      ctrl_enable = 1;
    end

    if (in_core_reset) begin
      if (in_ready !== 1'b0 || cpl_valid !== 1'b0 || fab_req_valid !== 1'b0 || fab_dat_valid !== 1'b0
          || fab_pull_ready !== 1'b0 || fab_rsp_ready !== 1'b0) begin
        fail($sformatf("core reset: outputs not low (in_ready %b cpl_valid %b fab_req_valid %b fab_dat_valid %b fab_pull_ready %b fab_rsp_ready %b)",
                       in_ready, cpl_valid, fab_req_valid, fab_dat_valid, fab_pull_ready, fab_rsp_ready));
      end
    end

    // drain and reset: readies low until the quarantine starts
    if (in_quiesce) begin
      if (!core_low && since_rise > RELEASE_AFTER && fab_pull_ready === 1'b1) begin
        quarantine_start = cycle;
        quarantine_last = cycle + QUARANTINE_CYCLES - 1;
        quarantine_reported = 0;
      end
      else if ((in_ready !== 1'b0 || fab_pull_ready !== 1'b0 || fab_rsp_ready !== 1'b0) && !window_reported) begin
        window_reported = 1;
        fail($sformatf("core reset: in_ready %b fab_pull_ready %b fab_rsp_ready %b %0d cycles after the pin fell in cycle %0d (%s)",
                       in_ready, fab_pull_ready, fab_rsp_ready, cycle - sequence_fall, sequence_fall,
                       core_low ? "pin low" : $sformatf("pin high since cycle %0d", core_rise)));
      end
      else if (!core_low && since_rise > QUARANTINE_AFTER && !quarantine_late) begin
        fail($sformatf("core reset: fab_pull_ready still low %0d cycles after the pin rose", since_rise));
        quarantine_late = 1;
      end
    end
    else if (reset_sequence && quarantine_start < 0 && from_quarantine && in_ready !== 1'b0 && !window_reported) begin
      window_reported = 1;
      fail("core reset: in_ready high in the drain of a request made in the quarantine");
    end
    if (reset_sequence && since_fall >= REQUEST_STOP_AFTER && fab_req_valid !== 1'b0) begin
      fail("fab_req_valid high while the core drains, resets or is in quarantine");
    end

    // quarantine, and in_ready in the cycle after it
    if (quarantine_start >= 0) begin
      if (cycle <= quarantine_last) begin
        if (in_ready !== 1'b0 && !quarantine_reported) begin
          quarantine_reported = 1;
          fail($sformatf("in_ready high in cycle %0d of the quarantine that began in cycle %0d",
                         cycle - quarantine_start, quarantine_start));
        end
        if ((fab_pull_ready !== 1'b1 || fab_rsp_ready !== 1'b1) && !quarantine_reported) begin
          quarantine_reported = 1;
          fail($sformatf("fab_pull_ready %b fab_rsp_ready %b in cycle %0d of the quarantine that began in cycle %0d",
                         fab_pull_ready, fab_rsp_ready, cycle - quarantine_start, quarantine_start));
        end
      end
      else begin
        if (ctrl_enable && in_ready !== 1'b1) begin
          fail($sformatf("in_ready low in the cycle after the quarantine that began in cycle %0d", quarantine_start));
        end
        reset_sequence = 0;
        quarantine_start = -1;
        core_down = 0;
        credits_ignored = 0;
      end
    end

    // The homes read this in the next cycle, so that the order of the blocks at an edge
    // cannot move the quarantine's last cycle.
    quarantine_now <= core_down && (quarantine_last < 0 || cycle < quarantine_last);

    if (cycle > RESET_AFTER) begin
      if ($isunknown({in_ready, cpl_valid, fab_req_valid, fab_dat_valid, fab_pull_ready, fab_rsp_ready})) begin
        fail("unknown value on a valid or ready output");
      end
    end
  end

  task automatic core_reset_pulse(int low_cycles);
    @(posedge clk_core);
    rst_core_n <= 0;
    core_fall = cycle;
    core_low = 1;
    u_homes.pause_responses = 1;
    u_homes.reset_fall = cycle;
    repeat (low_cycles) @(posedge clk_core);
    rst_core_n <= 1;
    core_rise = cycle;
    core_low = 0;
  endtask

  // a request, and a second one after the pin has been high for high_cycles
  task automatic core_reset_pins(int low_cycles, int high_cycles = 0, int second_low = 0);
    core_reset_pulse(low_cycles);
    if (second_low > 0) begin
      repeat (high_cycles - 1) @(posedge clk_core);
      core_reset_pulse(second_low);
    end
  endtask

  // SCOREBOARD MONITORS
  localparam int STREAM_SPACING = 3;    // cycles between two completion handshakes of one stream

  logic       cpl_waiting = 0;
  logic [7:0] cpl_tag_q = '0;
  logic [5:0] cpl_stream_q = '0;
  logic [1:0] cpl_status_q = '0;
  longint     stream_handshake[64];
  longint     window_requests = 0;
  longint     window_stalls = 0;

  initial begin
    foreach (stream_handshake[s]) stream_handshake[s] = -STREAM_SPACING;
  end

  always @(posedge clk_core) begin
    if (!core_outputs_defined()) begin
      cpl_waiting = 0;
    end
    else begin
      if (in_valid && in_ready) begin
        scoreboard.observe_beat(in_sop, in_eop, in_data, in_be, in_addr, in_len, in_tag, in_stream);
      end
      if (cpl_valid && cpl_ready) begin
        scoreboard.observe_completion(cpl_tag, cpl_stream, cpl_status);
        if (cycle - stream_handshake[cpl_stream] < STREAM_SPACING) begin
          fail($sformatf("stream %0d: completion tag 0x%02h taken %0d cycles after the previous one of its stream",
                         cpl_stream, cpl_tag, cycle - stream_handshake[cpl_stream]));
        end
        stream_handshake[cpl_stream] = cycle;
        last_progress = cycle;
      end
      if (cpl_waiting && !in_quiesce) begin
        if (cpl_valid !== 1'b1 || cpl_tag !== cpl_tag_q || cpl_stream !== cpl_stream_q || cpl_status !== cpl_status_q) begin
          fail("completion changed while cpl_valid was high and cpl_ready low");
        end
      end
      cpl_waiting = cpl_valid === 1'b1 && !cpl_ready && !in_quiesce;
      cpl_tag_q = cpl_tag;
      cpl_stream_q = cpl_stream;
      cpl_status_q = cpl_status;
      if (cycle >= window_start && cycle < window_end) begin
        if (fab_req_valid) window_requests++;
        if (in_valid && !in_ready) window_stalls++;
      end
    end
  end

  // STIMULUS HELPERS
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  function automatic logic [51:0] random_address();
    logic [51:0] address;
    address = {$urandom, $urandom};
    address[51] = 1'b0;
    return address;
  endfunction

  function automatic logic [45:0] random_line();
    logic [51:0] address;
    address = random_address();
    return address[51:6];
  endfunction

  function automatic dws_burst make_burst(logic [51:0] address, int length, int stream = -1, int enables = 0);
    dws_burst burst;
    if (stream < 0) begin
      stream = stream_counter % 64;
      stream_counter++;
    end
    burst = new(address, length, 8'(tag_counter), 6'(stream), enables);
    tag_counter++;
    return burst;
  endfunction

  function automatic dws_burst line_burst(logic [45:0] line, int stream = -1, int enables = 0);
    return make_burst({line, 6'b0}, 64, stream, enables);
  endfunction

  task automatic send(dws_burst burst);
    u_in.push(burst);
  endtask

  // wait for every burst to be taken and completed and every request finished
  task automatic drain(int limit = 6000);
    longint start;
    start = cycle;
    while (u_in.busy() || scoreboard.open_txns != 0 || u_homes.outstanding() != 0) begin
      if (cycle - start > limit) begin
        fail($sformatf("drain: %0d bursts queued, %0d open, %0d requests outstanding after %0d cycles",
                       u_in.queued(), scoreboard.open_txns, u_homes.outstanding(), limit));
        return;
      end
      wait_cycles(8);
    end
    wait_cycles(8);
  endtask

  task automatic wait_in_ready();
    longint start;
    start = cycle;
    while (in_ready !== 1'b1) begin
      if (cycle - start > 3000) begin
        fail("in_ready never rose");
        return;
      end
      @(posedge clk_core);
    end
  endtask

  task automatic wait_requests(int count, int limit = 4000);
    longint start;
    start = cycle;
    while (u_homes.requests < count) begin
      if (cycle - start > limit) begin
        fail($sformatf("only %0d of %0d requests seen", u_homes.requests, count));
        return;
      end
      @(posedge clk_core);
    end
  endtask

  task automatic wait_line_requested(logic [45:0] line, output int id, input int limit = 2000);
    longint start;
    start = cycle;
    id = u_homes.id_of_line(line);
    while (id < 0) begin
      if (cycle - start > limit) begin
        fail($sformatf("line 0x%0h never requested", line));
        return;
      end
      @(posedge clk_core);
      id = u_homes.id_of_line(line);
    end
  endtask

  task automatic wait_data(int id, int limit = 200);
    longint start;
    start = cycle;
    while (u_homes.busy[id] && !u_homes.data_in[id]) begin
      if (cycle - start > limit) begin
        fail($sformatf("no data for id 0x%02h", id));
        return;
      end
      @(posedge clk_core);
    end
  endtask

  task automatic wait_free(int id, int limit = 200);
    longint start;
    start = cycle;
    while (u_homes.busy[id]) begin
      if (cycle - start > limit) begin
        fail($sformatf("id 0x%02h never answered", id));
        return;
      end
      @(posedge clk_core);
    end
  endtask

  // pull a manual request, wait for its data and send its done
  task automatic pull_and_done(int id);
    u_homes.force_pull(id, cycle);
    wait_data(id);
    u_homes.force_response(id, 1, cycle);
    wait_free(id);
  endtask

  // REGISTER ACCESS
  task automatic reg_access(bit write, logic [15:0] address, logic [31:0] wdata, output logic [31:0] rdata, output bit error);
    u_cfg.access(write, address, wdata, rdata, error);
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] value);
    bit error;
    reg_access(0, address, '0, value, error);
    if (error) fail($sformatf("register read 0x%03h: cfg_err", address));
  endtask

  task automatic reg_expect(logic [15:0] address, logic [31:0] expected, logic [31:0] mask = '1);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)", address, value, expected, mask));
    end
  endtask

  task automatic reg_write(logic [15:0] address, logic [31:0] value);
    logic [31:0] rdata;
    bit          error;
    int          old_limit;
    if (address == REG_CREDITS) begin
      old_limit = credits_limit;
      if (int'(value[5:0]) > credits_limit) credits_limit = int'(value[5:0]);
    end
    if (address == REG_RETRY_LIMIT) retry_limit = int'(value[3:0]);
    reg_access(1, address, value, rdata, error);
    if (error) fail($sformatf("register write 0x%03h: cfg_err", address));
    if (rdata !== '0) fail($sformatf("register write 0x%03h: rdata 0x%08h, expected 0", address, rdata));
    if (address == REG_CREDITS) credits_limit = int'(value[5:0]);
    if (address == REG_CTRL) ctrl_enable = value[0];
  endtask

  task automatic reg_error(bit write, logic [15:0] address, logic [31:0] value = 32'hA5A5_5A5A);
    logic [31:0] rdata;
    bit          error;
    reg_access(write, address, value, rdata, error);
    if (!error) fail($sformatf("register %s 0x%04h: no cfg_err", write ? "write" : "read", address));
    if (rdata !== '0) fail($sformatf("register %s 0x%04h with cfg_err: rdata 0x%08h", write ? "write" : "read", address, rdata));
  endtask

  // FEEDER
  int feed_kind = 0;                    // 0 off, 1 workload, 2 peak, 3 random, 4 long bursts
  logic [45:0] line_pool[$];

  function automatic dws_burst feed_burst();
    int roll;
    roll = int'($urandom_range(99));
    case (feed_kind)
      1: return make_burst({random_line(), 6'b0}, 4096);
      2: begin
        int length;
        length = roll < 30 ? int'($urandom_range(1, 256)) : int'($urandom_range(257, 4096));
        return make_burst(random_address(), length, int'($urandom_range(63)), roll < 70 ? 1 : 3);
      end
      3: begin
        if (roll < 5) return make_burst(random_address(), int'($urandom_range(1, 300)), int'($urandom_range(63)), 2);
        if (roll < 45 && line_pool.size() != 0) begin
          logic [45:0] line;
          int offset;
          line = line_pool[$urandom_range(line_pool.size() - 1)];
          offset = int'($urandom_range(63));
          return make_burst({line, 6'(offset)}, int'($urandom_range(1, 128)), int'($urandom_range(63)), roll < 25 ? 1 : 0);
        end
        begin
          dws_burst burst;
          int       shape;
          burst = make_burst(random_address(), int'($urandom_range(1, 2048)), int'($urandom_range(63)), roll < 70 ? 1 : 3);
          shape = int'($urandom_range(99));
          if (shape < 3) burst.open_end = 1;
          else if (shape < 8) burst.add_beats(int'($urandom_range(1, 2)), 0);
          else if (shape < 13) burst.drop_beats(int'($urandom_range(1, 3)));
          return burst;
        end
      end
      default: return make_burst({random_line(), 6'b0}, 4096, -1, 1);
    endcase
  endfunction

  always @(posedge clk_core) begin
    if (feed_kind != 0 && u_in.queued() < 3) u_in.push(feed_burst());
  end

  // POWER-UP
  task automatic power_up();
    repeat (40) @(posedge clk_core);
    rst_cfg_n <= 1;
    trst_n <= 1;
    rst_core_n <= 1;
    core_rise = cycle;
    core_low = 0;
    wait_in_ready();
  endtask

  // RUNS
  // WORKLOAD: full load, figures
  // With +round_trip=R the homes pull R / 2 cycles after the request on the pins, send done
  // R cycles after it and return its credit after 4, and the window opens after 2,000 cycles.
  // The default keeps the settings of the recorded figures: done after 160 cycles, pull after
  // 141, credit after 3, and a window opening 600 cycles after the first request.
  task automatic test_workload();
    longint first;
    real    lines_per_cycle;
    real    round_trip;
    int     home_round_trip;
    int     warm_up;
    policy = '{pull_min: 140, pull_max: 140, done_min: 1, done_max: 1, round_trip: 160,
               retry_percent: 0, early_done_percent: 0, retry_delay: 10,
               credit_min: 2, credit_max: 2, credit_hold: 0, hold: 0};
    warm_up = 600;
    if ($value$plusargs("round_trip=%d", home_round_trip)) begin
      policy.round_trip = home_round_trip;
      policy.pull_min = home_round_trip / 2 - 1;
      policy.pull_max = home_round_trip / 2 - 1;
      policy.credit_min = 3;
      policy.credit_max = 3;
      warm_up = 2000;
      note($sformatf("workload: home round trip %0d cycles", home_round_trip));
    end
    feed_kind = 1;
    wait_requests(1);
    first = cycle;
    window_start = first + warm_up;
    window_end = window_start + 8000;
    while (cycle < window_end) wait_cycles(64);
    feed_kind = 0;
    drain();
    lines_per_cycle = real'(window_requests) / real'(window_end - window_start);
    round_trip = u_homes.round_trip_count == 0 ? 0.0 : real'(u_homes.round_trip_sum) / real'(u_homes.round_trip_count);
    if (u_homes.round_trip_count == 0) fail("workload: no round trip measured");
    note($sformatf("workload: %0d requests and %0d cycles with a beat waiting on in_ready in the window",
                   window_requests, window_stalls));
    $display("FIGURE lines_per_cycle %0.4f", lines_per_cycle);
    $display("FIGURE trackers_per_home %0d", dws_pkg::TRACKERS_PER_HOME);
    $display("FIGURE round_trip_cycles %0.2f", round_trip);
  endtask

  // PEAK: unaligned partial bursts at full rate, with retries
  task automatic test_peak();
    policy = '{pull_min: 8, pull_max: 40, done_min: 2, done_max: 12, round_trip: 0,
               retry_percent: 10, early_done_percent: 0, retry_delay: 6,
               credit_min: 2, credit_max: 6, credit_hold: 0, hold: 0};
    feed_kind = 2;
    wait_cycles(5000);
    feed_kind = 0;
    drain();
    if (u_homes.retry_count == 0) fail("peak: no retry was answered");
  endtask

  // QUARTER: the workload at a quarter of the beat rate
  task automatic test_quarter();
    policy = '{pull_min: 140, pull_max: 140, done_min: 1, done_max: 1, round_trip: 160,
               retry_percent: 0, early_done_percent: 0, retry_delay: 10,
               credit_min: 2, credit_max: 2, credit_hold: 0, hold: 0};
    u_in.beat_gap = 3;
    feed_kind = 1;
    wait_cycles(6000);
    feed_kind = 0;
    drain();
  endtask

  // IDLE: nothing moves
  task automatic test_idle();
    for (int i = 0; i < 4000; i++) begin
      @(posedge clk_core);
      if (fab_req_valid !== 1'b0 || fab_dat_valid !== 1'b0 || cpl_valid !== 1'b0) begin
        fail("idle: an output became valid with no traffic");
      end
      if (in_ready !== 1'b1) fail("idle: in_ready low");
    end
    reg_expect(REG_STATUS, 32'h0000_0002);
  endtask

  // LATENCY: isolated line and isolated pull
  task automatic test_latency();
    int request_latency;
    int data_latency;
    request_latency = 0;
    data_latency = 0;
    policy.hold = 1;
    for (int k = 0; k < 6; k++) begin
      logic [45:0] line;
      int          id;
      int          requests_before;
      int          latency;
      line = line_for_home(random_line() >> 4, 4'(3 * k));
      requests_before = u_homes.requests;
      send(line_burst(line));
      wait_line_requested(line, id);
      latency = int'(u_homes.request_cycle[id] - u_in.last_accept);
      note($sformatf("latency: line 0x%0h request after %0d cycles", line, latency));
      if (latency > request_latency) request_latency = latency;
      wait_cycles(200);
      if (u_homes.requests != requests_before + 1) begin
        fail($sformatf("latency: %0d requests for one isolated write", u_homes.requests - requests_before));
      end
      wait_cycles(int'($urandom_range(3)));
      u_homes.force_pull(id, cycle);
      wait_data(id);
      latency = u_homes.last_data_latency;
      note($sformatf("latency: pull of id 0x%02h answered after %0d cycles", id, latency));
      if (latency > data_latency) data_latency = latency;
      u_homes.force_response(id, 1, cycle);
      wait_free(id);
      drain();
    end

    // a second write to a line, its compare timed around the first one's free
    for (int offset = -4; offset <= 6; offset++) begin
      logic [45:0] line;
      int          id;
      dws_burst    burst;
      longint      start;
      line = random_line();
      u_homes.manual_lines[longint'(line)] = 1;
      send(line_burst(line));
      wait_line_requested(line, id);
      u_homes.force_pull(id, cycle);
      wait_data(id);
      burst = line_burst(line, -1, 1);
      start = cycle + 10;
      burst.start_cycle = start;
      send(burst);
      u_homes.force_response(id, 1, start + offset);
      wait_free(id);
      wait_line_requested(line, id);
      pull_and_done(id);
      u_homes.manual_lines.delete(longint'(line));
      drain();
      if (u_homes.line_requests[longint'(line)] != 2) begin
        fail($sformatf("latency: %0d requests for two writes to one line", u_homes.line_requests[longint'(line)]));
      end
    end

    if (request_latency > 10) fail($sformatf("request latency %0d cycles, limit 10", request_latency));
    if (data_latency > 8) fail($sformatf("data latency %0d cycles, limit 8", data_latency));
    $display("FIGURE request_latency_cycles %0d", request_latency);
    $display("FIGURE data_latency_cycles %0d", data_latency);
    policy.hold = 0;
  endtask

  // CONFLICT: one line, one home, bank exhaustion, join collisions
  task automatic test_conflict();
    logic [45:0] line;
    logic [45:0] other;
    policy = '{pull_min: 5, pull_max: 30, done_min: 2, done_max: 10, round_trip: 0,
               retry_percent: 5, early_done_percent: 0, retry_delay: 4,
               credit_min: 2, credit_max: 6, credit_hold: 0, hold: 0};

    // back to back to one line
    note("conflict: one line");
    line = random_line();
    for (int i = 0; i < 8; i++) send(line_burst(line, 5, i % 2 == 0 ? 0 : 1));

    // interleaved partial writes to two lines of one home
    other = line_for_home(random_line() >> 4, home_of(line));
    for (int i = 0; i < 16; i++) begin
      logic [45:0] target;
      int          offset;
      target = i % 2 == 0 ? line : other;
      offset = int'($urandom_range(63));
      send(make_burst({target, 6'(offset)}, int'($urandom_range(1, 64 - offset)), i % 3, 3));
    end
    send(make_burst({other, 6'd40}, 100, 7, 1));
    drain();

    // one hot home
    note("conflict: one hot home");
    begin
      logic [45:0] hot[$];
      for (int i = 0; i < 96; i++) hot.push_back(line_for_home(random_line() >> 4, 4'd7));
      for (int i = 0; i < 160; i++) begin
        logic [45:0] target;
        target = i < 96 ? hot[i] : hot[$urandom_range(95)];
        send(line_burst(target, -1, i % 4 == 0 ? 1 : 0));
      end
      drain();
    end

    note("conflict: bank exhaustion");
    bank_exhaustion();
    note("conflict: join collisions");
    join_collisions();
    note("conflict: dependency chains");
    dependency_storm();
    entry_chains();
    note("conflict: stream order");
    stream_order();
    note("conflict: transaction pool");
    pool_exhaustion();
    note("conflict: line reuse");
    line_reuse();
  endtask

  // every line held, then half of them answered and refilled while the rest stay unpulled
  task automatic line_reuse();
    int ids[$];
    int freed[16];
    int most;
    policy.retry_percent = 0;
    policy.hold = 1;
    for (int i = 0; i < 16; i++) send(make_burst({random_line() & ~46'hF, 6'b0}, 1024));
    wait_requests(u_homes.requests + dws_pkg::HOMES * dws_pkg::TRACKERS_PER_HOME);
    for (int round = 0; round < 3; round++) begin
      while (u_in.busy()) wait_cycles(8);
      wait_cycles(20);
      ids.delete();
      foreach (freed[h]) freed[h] = 0;
      foreach (u_homes.busy[id]) begin
        if (u_homes.busy[id] && !u_homes.data_in[id] && $urandom_range(1) == 1) begin
          ids.push_back(id);
          freed[home_of(u_homes.line_of[id])]++;
        end
      end
      foreach (ids[i]) begin
        u_homes.force_pull(ids[i], cycle);
        @(posedge clk_core);
      end
      foreach (ids[i]) wait_data(ids[i]);
      foreach (ids[i]) u_homes.force_response(ids[i], 1, cycle);
      foreach (ids[i]) wait_free(ids[i], 400);

      // refill each home with as many lines as it freed, one line per home in each burst
      most = 0;
      foreach (freed[h]) if (freed[h] > most) most = freed[h];
      for (int g = 0; g < most; g++) begin
        logic [45:0] base;
        dws_burst    burst;
        base = random_line() & ~46'hF;
        burst = make_burst({base, 6'b0}, 1024);
        for (int k = 0; k < 16; k++) begin
          if (g >= freed[home_of(base + k)]) burst.be[k] = '0;
        end
        send(burst);
      end
    end
    while (u_in.busy()) wait_cycles(8);
    wait_cycles(100);
    policy.hold = 0;
    u_homes.release_hold();
    drain();
    policy.retry_percent = 5;
  endtask

  // random writes to six lines in every home, so that entries of every index wait on each other
  task automatic dependency_storm();
    logic [45:0] lines[$];
    policy.pull_min = 10;
    policy.pull_max = 60;
    policy.done_max = 20;
    for (int h = 0; h < 16; h++) begin
      for (int i = 0; i < 6; i++) lines.push_back(line_for_home(random_line() >> 4, 4'(h)));
    end
    for (int i = 0; i < 1200; i++) begin
      send(line_burst(lines[$urandom_range(lines.size() - 1)], int'($urandom_range(63)), i % 2 == 0 ? 0 : 3));
      if (i % 100 == 99) begin
        while (u_in.queued() > 20) wait_cycles(8);
      end
    end
    drain();
    policy.pull_min = 5;
    policy.pull_max = 30;
    policy.done_max = 10;
  endtask

  // a chain of three writes to one line starting at every entry of every home
  task automatic entry_chains();
    for (int fill = 0; fill < dws_pkg::TRACKERS_PER_HOME; fill++) begin
      logic [45:0] base;
      policy.hold = 1;
      for (int g = 0; g < fill; g++) send(make_burst({random_line() & ~46'hF, 6'b0}, 1024));
      base = random_line() & ~46'hF;
      for (int k = 0; k < 3; k++) send(make_burst({base, 6'b0}, 1024, -1, k == 0 ? 0 : 3));
      while (u_in.busy()) wait_cycles(4);
      wait_cycles(30);
      policy.hold = 0;
      u_homes.release_hold();
      drain();
    end
  endtask

  // every stream's head held back while the bursts behind it finish
  task automatic stream_order();
    logic [45:0] heads[64];
    int          ids[64];
    int          completions;
    policy.retry_percent = 0;
    completions = scoreboard.completions;
    for (int s = 0; s < 64; s++) begin
      heads[s] = random_line();
      u_homes.manual_lines[longint'(heads[s])] = 1;
      send(line_burst(heads[s], s));
      send(line_burst(random_line(), s, 1));
      send(make_burst(random_address(), 100, s, 3));
    end
    for (int s = 0; s < 64; s++) wait_line_requested(heads[s], ids[s]);
    while (u_in.busy() || scoreboard.open_chunks != 64) wait_cycles(8);
    wait_cycles(50);
    if (scoreboard.completions != completions) fail("stream order: a completion left ahead of its stream's head");
    for (int s = 0; s < 64; s++) begin
      u_homes.force_pull(ids[s], cycle);
      @(posedge clk_core);
    end
    for (int s = 0; s < 64; s++) wait_data(ids[s]);

    // one head at a time, so that each stream's completions leave alone
    for (int s = 0; s < 64; s++) begin
      u_homes.force_response(ids[s], 1, cycle + 8 * s);
      u_homes.manual_lines.delete(longint'(heads[s]));
    end
    drain();

    // one stream alone: its completions leave in a row behind its head
    foreach (heads[s]) begin
      int stream;
      if (s >= 8) break;
      stream = 8 * s + 1 + s % 7;
      heads[s] = random_line();
      u_homes.manual_lines[longint'(heads[s])] = 1;
      send(line_burst(heads[s], stream));
      for (int i = 0; i < 5; i++) send(line_burst(random_line(), stream, i % 2));
      wait_line_requested(heads[s], ids[s]);
      while (u_in.busy() || scoreboard.open_chunks != 1) wait_cycles(4);
      wait_cycles(20);
      u_homes.manual_lines.delete(longint'(heads[s]));
      pull_and_done(ids[s]);
      drain();
    end

    // three bursts of one stream complete while cpl_ready is low, then leave once it rises
    cpl_ready_percent = 0;
    for (int i = 0; i < 3; i++) send(line_burst(random_line(), 7));
    while (u_in.busy() || scoreboard.open_chunks != 0) wait_cycles(4);
    wait_cycles(200);
    cpl_ready_percent = 100;
    drain();
    stalled_streams();
    policy.retry_percent = 5;
  endtask

  // The same for every stream in turn. Each stream's head is held at its home until the
  // stream before it has left, so that no other stream competes for the skid register.
  // Streams take 2 to 4 bursts, so that up to three completions wait behind the one at
  // the port.
  task automatic stalled_streams();
    logic [45:0] heads[64];
    int          ids[64];
    int          completions;
    int          bursts;
    longint      start;
    for (int s = 0; s < 64; s++) begin
      heads[s] = random_line();
      u_homes.manual_lines[longint'(heads[s])] = 1;
      send(line_burst(heads[s], s));
      for (int i = 0; i <= s % 3; i++) send(line_burst(random_line(), s, i % 2));
    end
    for (int s = 0; s < 64; s++) wait_line_requested(heads[s], ids[s]);
    while (u_in.busy() || scoreboard.open_chunks != 64) wait_cycles(8);
    for (int s = 0; s < 64; s++) begin
      u_homes.force_pull(ids[s], cycle);
      @(posedge clk_core);
    end
    for (int s = 0; s < 64; s++) wait_data(ids[s]);

    for (int s = 0; s < 64; s++) begin
      completions = scoreboard.completions;
      cpl_ready_percent = 0;
      u_homes.force_response(ids[s], 1, cycle);
      u_homes.manual_lines.delete(longint'(heads[s]));
      start = cycle;
      while (!(cpl_valid === 1'b1 && cpl_stream == 6'(s)) && cycle - start < 200) @(posedge clk_core);
      if (cpl_valid !== 1'b1) fail($sformatf("stalled streams: no completion of stream %0d", s));
      wait_cycles(12);
      cpl_ready_percent = 100;
      bursts = 2 + s % 3;
      start = cycle;
      while (scoreboard.completions < completions + bursts && cycle - start < 200) @(posedge clk_core);
      if (scoreboard.completions < completions + bursts) fail($sformatf("stalled streams: stream %0d returned %0d of %0d completions",
                                                                        s, scoreboard.completions - completions, bursts));
    end
    drain();
  endtask

  // all 256 transactions open while completions wait
  task automatic pool_exhaustion();
    int taken;
    cpl_ready_percent = 0;
    for (int i = 0; i < 300; i++) begin
      send(line_burst(random_line(), int'($urandom_range(63)), i % 3 == 0 ? 2 : i % 3));
    end
    taken = 0;
    for (int i = 0; i < 400 && taken < 256; i++) begin
      wait_cycles(8);
      taken = scoreboard.open_txns;
    end
    wait_cycles(200);
    if (scoreboard.open_txns < 256) fail($sformatf("transaction pool: ingress stopped with %0d bursts open, expected 256 or more", scoreboard.open_txns));
    if (!u_in.busy()) fail("transaction pool: every burst was taken while completions waited");
    cpl_ready_percent = 60;
    drain();
    cpl_ready_percent = 100;
  endtask

  // every tracker entry held, then bank 0 read every cycle while new lines arrive
  task automatic bank_exhaustion();
    localparam int ISSUED = dws_pkg::HOMES * dws_pkg::TRACKERS_PER_HOME;
    localparam int BANK_HELD = ISSUED / 2;
    localparam int BANK_FREE = dws_pkg::LINES / 2 - BANK_HELD;
    localparam int ARRIVING = dws_pkg::HOMES * (dws_pkg::QUEUE_DEPTH - 1);
    localparam int PULLS = BANK_FREE + 28;
    int held;
    int base;
    int pulls[$];
    longint start;
    dws_burst burst;
    policy.retry_percent = 0;
    policy.hold = 1;
    base = u_homes.requests;
    for (int i = 0; i < dws_pkg::TRACKERS_PER_HOME; i++) begin
      send(make_burst({random_line() & ~46'hF, 6'b0}, 1024));
    end
    wait_requests(base + ISSUED);
    wait_cycles(20);
    held = u_homes.outstanding();
    if (held != ISSUED) fail($sformatf("bank exhaustion: %0d lines held by the homes, expected %0d", held, ISSUED));
    foreach (u_homes.busy[id]) begin
      if (u_homes.busy[id] && id < dws_pkg::LINES / 2 && pulls.size() < PULLS) pulls.push_back(id);
    end
    note($sformatf("bank exhaustion: %0d held, %0d bank 0 lines pulled", held, pulls.size()));

    // One line short of a full queue in every home, so that only the bank can stop
    // the write. The pulls outlast the free lines of bank 1 by 28 cycles, which
    // covers the ingress latency and leaves the next write facing a read of bank 0.
    if (ARRIVING <= BANK_FREE || pulls.size() != PULLS) begin
      fail($sformatf("bank exhaustion: %0d arriving lines and %0d pulls cannot fill bank 1 (%0d free)",
                     ARRIVING, pulls.size(), BANK_FREE));
    end
    burst = make_burst({random_line() & ~46'hF, 6'b0}, ARRIVING * 64);
    start = cycle + 6;
    burst.start_cycle = start;
    send(burst);
    foreach (pulls[k]) u_homes.force_pull(pulls[k], start - 2 + k);
    wait_cycles(PULLS + 60);
    policy.hold = 0;
    u_homes.release_hold();
    drain();
    policy.retry_percent = 5;
  endtask

  // dones meeting eop and init operations in one join macro
  task automatic join_collisions();
    logic [45:0] held_lines[4][16];
    int          held_ids[4][16];
    int          attempt;
    policy.retry_percent = 0;
    attempt = 0;
    for (int round = 0; round < 2; round++) begin
      for (int a = 0; a < 4; a++) begin
        logic [45:0] base;
        base = random_line() & ~46'hF;
        for (int i = 0; i < 16; i++) begin
          held_lines[a][i] = base + i;
          u_homes.manual_lines[longint'(base + i)] = 1;
        end
        send(make_burst({base, 6'b0}, 1024, 60 + a));
      end
      for (int a = 0; a < 4; a++) begin
        for (int i = 0; i < 16; i++) begin
          wait_line_requested(held_lines[a][i], held_ids[a][i]);
          u_homes.force_pull(held_ids[a][i], cycle);
          @(posedge clk_core);
        end
      end
      for (int a = 0; a < 4; a++) begin
        for (int i = 0; i < 16; i++) wait_data(held_ids[a][i]);
      end
      for (int i = 0; i < 16; i++) begin
        for (int a = 0; a < 4; a++) begin
          dws_burst burst;
          longint   start;
          int       offset;
          offset = attempt % 9 - 3;
          attempt++;
          burst = line_burst(random_line(), int'($urandom_range(59)));
          start = cycle + 8;
          burst.start_cycle = start;
          send(burst);
          u_homes.force_response(held_ids[a][i], 1, start + offset);
          wait_cycles(14);
        end
      end
      drain();
      foreach (held_lines[a, i]) u_homes.manual_lines.delete(longint'(held_lines[a][i]));
    end

    // 64 dones in a row to one burst while another burst starts
    for (int round = 0; round < 4; round++) begin
      logic [45:0] base;
      int          ids[64];
      dws_burst    burst;
      longint      start;
      base = random_line() & ~46'h3F;
      for (int i = 0; i < 64; i++) u_homes.manual_lines[longint'(base + i)] = 1;
      send(make_burst({base, 6'b0}, 4096, 40 + round));
      for (int i = 0; i < 64; i++) begin
        wait_line_requested(base + i, ids[i]);
        u_homes.force_pull(ids[i], cycle);
      end
      for (int i = 0; i < 64; i++) wait_data(ids[i]);
      start = cycle + 10;
      burst = make_burst({random_line(), 6'b0}, 256 * (round + 1), 50 + round);
      burst.start_cycle = start + 8 * round;
      send(burst);
      for (int i = 0; i < 64; i++) u_homes.force_response(ids[i], 1, start + i);
      drain();
      for (int i = 0; i < 64; i++) u_homes.manual_lines.delete(longint'(base + i));
    end
    policy.retry_percent = 5;
  endtask

  // RETRY: limits, failures, early done, protocol violations
  task automatic test_retry();
    logic [45:0] lines[4];
    int          ids[4];
    int          id;
    int          violations;
    logic [31:0] value;
    policy = '{pull_min: 5, pull_max: 20, done_min: 2, done_max: 10, round_trip: 0,
               retry_percent: 30, early_done_percent: 0, retry_delay: 5,
               credit_min: 2, credit_max: 6, credit_hold: 0, hold: 0};

    // random retries at the reset limit
    for (int i = 0; i < 40; i++) begin
      send(make_burst(random_address(), int'($urandom_range(1, 1024)), int'($urandom_range(7)), 1));
    end
    drain();
    if (u_homes.retry_count == 0) fail("retry: no retry answered");
    reg_expect(REG_RETRIES, 32'(u_homes.retry_count));
    reg_expect(REG_FAILED, 32'(u_homes.failed_count));
    policy.retry_percent = 0;

    // limit 0: two chunks of one burst fail on their first retry
    reg_write(REG_RETRY_LIMIT, 0);
    reg_expect(REG_RETRY_LIMIT, 0);
    reg_write(REG_FAILED, 0);
    reg_write(REG_RETRIES, 0);
    begin
      logic [45:0] base;
      base = random_line() & ~46'h3;
      for (int i = 0; i < 4; i++) begin
        lines[i] = base + i;
        u_homes.manual_lines[longint'(lines[i])] = 1;
      end
      send(make_burst({base, 6'b0}, 256, 9));
      send(line_burst(random_line(), 9));
      for (int i = 0; i < 4; i++) wait_line_requested(lines[i], ids[i]);
      u_homes.force_response(ids[0], 0, cycle);
      u_homes.force_response(ids[2], 0, cycle + 1);
      pull_and_done(ids[1]);
      pull_and_done(ids[3]);
      drain();
      for (int i = 0; i < 4; i++) begin
        if (u_homes.line_requests[longint'(lines[i])] != 1) begin
          fail($sformatf("retry limit 0: line %0d requested %0d times", i, u_homes.line_requests[longint'(lines[i])]));
        end
        u_homes.manual_lines.delete(longint'(lines[i]));
      end
    end
    reg_expect(REG_FAILED, 2);
    reg_expect(REG_RETRIES, 2);

    // limit 2: retried three times, then a waiting write to the same line goes out
    reg_write(REG_RETRY_LIMIT, 2);
    reg_expect(REG_RETRY_LIMIT, 2);
    begin
      logic [45:0] line;
      line = random_line();
      u_homes.manual_lines[longint'(line)] = 1;
      send(line_burst(line, 10));
      send(line_burst(line, 10, 3));
      for (int attempt = 0; attempt < 3; attempt++) begin
        wait_line_requested(line, id);
        if (attempt == 2) u_homes.manual_lines.delete(longint'(line));
        u_homes.force_response(id, 0, cycle + 2);
        wait_free(id);
      end
      drain();
      if (u_homes.line_requests[longint'(line)] != 4) begin
        fail($sformatf("retry limit 2: line requested %0d times, expected 3 and 1", u_homes.line_requests[longint'(line)]));
      end
    end
    reg_expect(REG_FAILED, 3);
    reg_write(REG_RETRY_LIMIT, 15);
    reg_expect(REG_RETRY_LIMIT, 15);
    reg_write(REG_RETRY_LIMIT, 8);

    // done before data, then status priority
    reg_write(REG_PROTOCOL_ERRORS, 0);
    begin
      logic [45:0] base;
      base = random_line() & ~46'h3;
      for (int i = 0; i < 4; i++) lines[i] = base + i;
      u_homes.manual_lines[longint'(lines[1])] = 1;
      send(make_burst({base, 6'b0}, 256, 12));
      wait_line_requested(lines[1], id);
      wait_cycles(5);
      u_homes.force_response(id, 1, cycle);
      wait_free(id);
      u_homes.manual_lines.delete(longint'(lines[1]));
      send(make_burst({lines[1], 6'd8}, 16, 12, 1));
      send(line_burst(random_line(), 12));
      drain();

      reg_write(REG_RETRY_LIMIT, 0);
      base = random_line() & ~46'h3;
      for (int i = 0; i < 3; i++) lines[i] = base + i;
      u_homes.manual_lines[longint'(lines[0])] = 1;
      u_homes.manual_lines[longint'(lines[1])] = 1;
      send(make_burst({base, 6'b0}, 192, 13));
      wait_line_requested(lines[0], ids[0]);
      wait_line_requested(lines[1], ids[1]);
      u_homes.force_response(ids[1], 0, cycle);
      wait_free(ids[1]);
      u_homes.force_response(ids[0], 1, cycle);
      wait_free(ids[0]);
      u_homes.manual_lines.delete(longint'(lines[0]));
      u_homes.manual_lines.delete(longint'(lines[1]));
      send(line_burst(random_line(), 13));
      drain();
      reg_write(REG_RETRY_LIMIT, 8);
    end
    if (scoreboard.status_count[3] != 2) fail($sformatf("early done: %0d completions with status 3, expected 2", scoreboard.status_count[3]));

    // retry after pull, pull twice, done for a free line: each dropped and counted
    violations = 0;
    begin
      logic [45:0] line;
      line = random_line();
      u_homes.manual_lines[longint'(line)] = 1;
      send(line_burst(line, 14));
      wait_line_requested(line, id);
      u_homes.force_pull(id, cycle);
      wait_data(id);
      u_homes.force_response(id, 0, cycle, 0);
      violations++;
      wait_cycles(10);
      u_homes.force_pull(id, cycle, 0);
      violations++;
      wait_cycles(12);
      u_homes.force_response(id, 1, cycle);
      wait_free(id);
      u_homes.manual_lines.delete(longint'(line));
      drain();
      u_homes.force_response(8'h5A, 1, cycle, 0);
      violations++;
      wait_cycles(20);

      // pull and done in one cycle: the pull goes first
      line = random_line();
      u_homes.manual_lines[longint'(line)] = 1;
      send(line_burst(line, 15));
      wait_line_requested(line, id);
      u_homes.force_pull(id, cycle + 2);
      u_homes.force_response(id, 1, cycle + 2);
      wait_free(id);
      wait_cycles(12);
      u_homes.manual_lines.delete(longint'(line));

      // pull and retry in one cycle: the retry is dropped and the data still sent
      line = random_line();
      u_homes.manual_lines[longint'(line)] = 1;
      send(line_burst(line, 15));
      wait_line_requested(line, id);
      u_homes.force_pull(id, cycle + 2);
      u_homes.force_response(id, 0, cycle + 2, 0);
      violations++;
      wait_data(id);
      u_homes.force_response(id, 1, cycle + 1);
      wait_free(id);
      u_homes.manual_lines.delete(longint'(line));
      drain();

      // A second answer in the cycle after the first is dropped. A retry then finds
      // the chunk waiting to be requested, and a done finds its ID free.
      line = random_line();
      u_homes.manual_lines[longint'(line)] = 1;
      send(line_burst(line, 16));
      wait_line_requested(line, id);
      u_homes.force_response(id, 0, cycle + 2);
      u_homes.force_response(id, 0, cycle + 3, 0);
      violations++;
      wait_free(id);
      wait_line_requested(line, id);
      u_homes.force_pull(id, cycle);
      wait_data(id);
      u_homes.force_response(id, 1, cycle + 1);
      u_homes.force_response(id, 1, cycle + 2, 0);
      violations++;
      wait_free(id);
      u_homes.manual_lines.delete(longint'(line));
      drain();

      // Answers just ahead of a request: a retry one cycle before the chunk's new
      // request is on the pins, a retry in the same cycle as the next request, and a
      // done one cycle before the request after that. A new request is 7 cycles
      // behind a retry in an idle block, so every answer falls in its window.
      line = random_line();
      u_homes.manual_lines[longint'(line)] = 1;
      reg_read(REG_RETRIES, value);
      send(line_burst(line, 17));
      wait_line_requested(line, id);
      u_homes.force_response(id, 0, cycle + 2);
      u_homes.force_ahead_response(id, 0, cycle + 8);
      u_homes.force_ahead_response(id, 0, cycle + 15);
      u_homes.force_ahead_response(id, 1, cycle + 21);
      violations++;                      // done before the pull
      drain();
      u_homes.manual_lines.delete(longint'(line));
      if (u_homes.line_requests[longint'(line)] != 4) begin
        fail($sformatf("answers ahead of a request: line requested %0d times, expected 4",
                       u_homes.line_requests[longint'(line)]));
      end
      if (u_homes.ahead_taken != 3) begin
        fail($sformatf("answers ahead of a request: %0d of 3 met their request, %0d dropped",
                       u_homes.ahead_taken, u_homes.ahead_dropped));
      end
      violations += u_homes.ahead_dropped;
      reg_expect(REG_RETRIES, value + 3);
    end
    reg_expect(REG_PROTOCOL_ERRORS, 32'(2 + violations));
    transaction_slots();
  endtask

  // every transaction slot completes by each path with each status and both values of every tag bit
  task automatic transaction_slots();
    policy.retry_percent = 0;
    policy.early_done_percent = 0;
    for (int round = 0; round < 5; round++) begin
      cpl_ready_percent = 0;
      case (round)
        1: begin
          reg_write(REG_RETRY_LIMIT, 0);
          policy.retry_percent = 100;
        end
        3: policy.early_done_percent = 100;
        default: ;
      endcase
      for (int i = 0; i < 256; i++) begin
        dws_burst burst;
        burst = line_burst(random_line(), int'($urandom_range(63)), round % 2 == 0 ? 2 : 0);
        burst.tag = round % 2 == 0 ? 8'(i) : ~8'(i);
        if (round == 4) burst.tag = ~8'(i);
        send(burst);
      end
      while (u_in.busy()) wait_cycles(8);
      wait_cycles(round % 2 == 0 ? 20 : 200);
      cpl_ready_percent = 100;
      drain();
      policy.retry_percent = 0;
      policy.early_done_percent = 0;
      reg_write(REG_RETRY_LIMIT, 8);
    end
  endtask

  // RESET: each reset alone in mid-traffic
  task automatic test_reset();
    logic [31:0] value;
    bit          error;
    int          discarded_before;
    policy = '{pull_min: 2, pull_max: 12, done_min: 2, done_max: 10, round_trip: 0,
               retry_percent: 5, early_done_percent: 0, retry_delay: 4,
               credit_min: 2, credit_max: 4, credit_hold: 0, hold: 0};
    reg_write(REG_RETRY_LIMIT, 5);
    reg_write(REG_CREDITS, 40);
    feed_kind = 2;
    wait_cycles(300);

    // cfg reset alone: registers and traffic untouched
    @(posedge clk_cfg);
    rst_cfg_n <= 0;
    repeat (6) @(posedge clk_cfg);
    for (int i = 0; i < 10; i++) begin
      @(posedge clk_cfg);
      if (cfg_ack !== 1'b0) fail("cfg reset: cfg_ack high");
    end
    @(posedge clk_cfg);
    rst_cfg_n <= 1;
    u_cfg.access(0, REG_RETRY_LIMIT, '0, value, error, 1);
    if (error || value !== 32'd5) fail($sformatf("cfg reset: RETRY_LIMIT reads 0x%08h err %0d, expected 5", value, error));
    reg_expect(REG_CREDITS, 40);
    wait_cycles(200);

    // TAP reset alone with tck stopped, then Shift-IR from the first edge
    begin
      logic [63:0] out;
      logic [3:0]  captured;
      u_tap.reset_by_tms();
      u_tap.step(1);
      u_tap.step(0);
      u_tap.step(0);
      repeat (10) u_tap.step(0, 1);
      @(negedge tck);
      tck_run = 0;
      u_tap.tms <= 0;
      #20;
      trst_n <= 0;
      #30;
      trst_n <= 1;
      #20;
      tck_run = 1;
      u_tap.scan_ir(u_tap.IR_IDCODE, captured);
      if (captured !== u_tap.IR_CAPTURE) fail($sformatf("TAP reset: IR capture %b right after trst_n, expected 0101", captured));
      u_tap.scan_dr(32, '0, out);
      if (out[31:0] !== IDCODE_VALUE) fail($sformatf("TAP reset: IDCODE 0x%08h", out[31:0]));
    end
    wait_cycles(200);

    // core reset in mid-burst with pulls in flight
    feed_kind = 4;
    do begin
      @(posedge clk_core);
    end while (!(u_in.busy() && u_in.bursts[0].data.size() == 64 && u_in.position() >= 20));
    feed_kind = 0;
    if (u_in.queued() < 2) send(feed_burst());
    discarded_before = scoreboard.discarded_beats;
    fork
      core_reset_pulse(60);
      begin
        wait_cycles(25);
        reg_write(REG_RETRY_LIMIT, 3);
        if (u_cfg.ack_cycle <= core_rise + RELEASE_AFTER) begin
          fail($sformatf("core reset: cfg access acknowledged in cycle %0d, the core reset ends after %0d",
                         u_cfg.ack_cycle, core_rise + RELEASE_AFTER));
        end
      end
    join
    wait_cycles(150);
    reg_expect(REG_STATUS, 32'h3);
    reg_expect(REG_RETRY_LIMIT, 3);
    reg_expect(REG_CREDITS, 32);
    credits_limit = 32;
    while (!core_down) @(posedge clk_core);
    while (core_down) @(posedge clk_core);
    wait_in_ready();
    reg_expect(REG_PROTOCOL_ERRORS, 32'(u_homes.quarantine_responses));
    note($sformatf("core reset: %0d pulls and %0d answers in quarantine, %0d beats discarded",
                   u_homes.quarantine_pulls, u_homes.quarantine_responses, scoreboard.discarded_beats - discarded_before));
    if (u_homes.quarantine_pulls == 0) fail("core reset: no pull was answered during the quarantine");
    drain();
    if (scoreboard.discarded_beats == discarded_before) fail("core reset: no beat of the cut burst reached the block after the reset");
    feed_kind = 2;
    wait_cycles(1000);
    feed_kind = 0;
    drain();
    short_core_resets();
  endtask

  // Requests of 2 to 6 cycles and two double requests, the first made with 32 requests held
  // at their homes and each later one in the quarantine of the one before. Around each
  // request, pulls are on the pins in three cycles in a row, so that at least one lands
  // before the readies fall and one waits from the fall on. A one-beat burst waits at
  // ingress from the first request on. The last quarantine gets old pulls in its first
  // three and its last eight cycles, and old dones and retries in its last eight.
  task automatic short_core_resets();
    int       low[7] = '{2, 3, 4, 5, 6, 2, 3};
    int       high[7] = '{0, 0, 0, 0, 0, 2, 5};
    int       second[7] = '{0, 0, 0, 0, 0, 2, 3};
    int       ids[$];
    int       base;
    int       first_pulls;
    int       responses_before;
    longint   fall;
    longint   start;
    dws_burst waiting;
    policy = '{pull_min: 5, pull_max: 20, done_min: 2, done_max: 10, round_trip: 0,
               retry_percent: 0, early_done_percent: 0, retry_delay: 4,
               credit_min: 2, credit_max: 4, credit_hold: 0, hold: 1};
    base = u_homes.requests;
    for (int i = 0; i < 32; i++) send(line_burst(random_line(), i % 4));
    wait_requests(base + 32);
    wait_cycles(10);
    foreach (u_homes.busy[id]) begin
      if (u_homes.busy[id]) ids.push_back(id);
    end
    if (ids.size() != 32) fail($sformatf("bench error: %0d requests held, expected 32", ids.size()));
    u_homes.stale_hold = 1;

    // the pin pattern falls in the cycle after this one
    for (int k = 0; k < 7; k++) begin
      fall = cycle + 1;
      for (int j = 0; j < 3; j++) u_homes.force_pull(ids[3 * k + j], fall + 3 + j);
      if (k == 0) begin
        waiting = line_burst(random_line(), 5);
        waiting.start_cycle = fall + 6;
        send(waiting);
      end
      if (k == 6) begin
        u_homes.force_pull(ids[21], fall + 6);
        u_homes.force_pull(ids[22], fall + 7);
      end
      core_reset_pins(low[k], high[k], second[k]);
      while (quarantine_start < 0) @(posedge clk_core);
      if (k < 6) wait_cycles(20);
    end

    // last quarantine, timed in the homes' own cycle count
    wait_cycles(2);
    start = u_homes.pull_ready_rise;
    responses_before = u_homes.quarantine_responses;
    for (int i = 0; i < 16; i++) u_homes.force_response(ids[8 + i], 1, start + 100 + i);
    for (int j = 0; j < 8; j++) begin
      u_homes.force_pull(ids[j], start + QUARANTINE_CYCLES - 9 + j);
      u_homes.force_response(ids[24 + j], j % 2, start + QUARANTINE_CYCLES - 9 + j);
    end

    // The homes give up what is left once the last pull is answered or has timed out, and
    // before the waiting beat's line can be requested with a freed ID.
    while (cycle < start + QUARANTINE_CYCLES + 8) @(posedge clk_core);
    u_homes.forget_stale();
    u_homes.stale_hold = 0;
    policy.hold = 0;
    u_homes.release_hold();
    first_pulls = 0;
    for (int i = 18; i < 23; i++) begin
      if (u_homes.pull_accept_cycle[ids[i]] >= start && u_homes.pull_accept_cycle[ids[i]] < start + 3) first_pulls++;
    end
    if (first_pulls != 3) fail($sformatf("%0d pulls taken in the first three cycles of the quarantine, expected 3", first_pulls));
    for (int j = 0; j < 8; j++) begin
      if (u_homes.pull_accept_cycle[ids[j]] != start + QUARANTINE_CYCLES - 8 + j) begin
        fail($sformatf("pull of id 0x%02h taken in cycle %0d, planned for cycle %0d",
                       ids[j], u_homes.pull_accept_cycle[ids[j]], start + QUARANTINE_CYCLES - 8 + j));
      end
    end
    if (u_homes.quarantine_responses - responses_before != 24) begin
      fail($sformatf("bench error: %0d old answers taken in the last quarantine, expected 24",
                     u_homes.quarantine_responses - responses_before));
    end

    // pulls are not counted, answers are
    reg_expect(REG_PROTOCOL_ERRORS, 32'(u_homes.quarantine_responses - responses_before));
    while (u_in.busy()) @(posedge clk_core);
    if (u_in.last_accept < start) begin
      fail($sformatf("core reset: the beat offered from cycle %0d was taken in cycle %0d, in the drain or reset",
                     waiting.start_cycle + 1, u_in.last_accept));
    end
    drain();
  endtask

  // REGS: every register
  task automatic test_regs();
    logic [31:0] value;
    int          base;
    logic [15:0] unmapped[6] = '{16'h002C, 16'h0030, 16'h0100, 16'hFFFC, 16'h0001, 16'h0006};

    // reset values
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_CTRL, 32'h1);
    reg_expect(REG_CREDITS, 32'd32);
    reg_expect(REG_RETRY_LIMIT, 32'd8);
    reg_expect(REG_STATUS, 32'h2);
    for (logic [15:0] address = REG_PROTOCOL_ERRORS; address <= REG_COMPLETIONS; address += 4) reg_expect(address, 0);

    // write and read back
    reg_write(REG_CTRL, 0);
    reg_expect(REG_CTRL, 0);
    reg_write(REG_CTRL, 32'hFFFF_FFFF);
    reg_expect(REG_CTRL, 1);
    reg_write(REG_CREDITS, 17);
    reg_expect(REG_CREDITS, 17);
    reg_error(1, REG_CREDITS, 32'h0000_0040);
    reg_expect(REG_CREDITS, 17);
    reg_write(REG_CREDITS, 32'hFFFF_FFC5);
    reg_expect(REG_CREDITS, 5);
    reg_write(REG_CREDITS, 63);
    reg_expect(REG_CREDITS, 63);
    reg_write(REG_RETRY_LIMIT, 32'hA);
    reg_expect(REG_RETRY_LIMIT, 32'hA);
    reg_write(REG_RETRY_LIMIT, 32'hFFFF_FFF3);
    reg_expect(REG_RETRY_LIMIT, 3);

    // read-only and unmapped
    reg_error(1, REG_ID);
    reg_expect(REG_ID, ID_VALUE);
    reg_error(1, REG_STATUS, 32'hFFFF_FFFF);
    reg_expect(REG_STATUS, 32'h2);
    foreach (unmapped[i]) begin
      reg_error(0, unmapped[i]);
      reg_error(1, unmapped[i]);
    end

    // counters with known events: retry limit 1, one chunk retried once, one failed
    policy = '{pull_min: 5, pull_max: 15, done_min: 2, done_max: 6, round_trip: 0,
               retry_percent: 0, early_done_percent: 0, retry_delay: 4,
               credit_min: 2, credit_max: 4, credit_hold: 0, hold: 0};
    reg_write(REG_RETRY_LIMIT, 1);
    begin
      logic [45:0] lines[2];
      int          id;
      logic [45:0] base_line;
      base_line = random_line() & ~46'h1;
      lines[0] = base_line;
      lines[1] = base_line + 1;
      u_homes.manual_lines[longint'(lines[0])] = 1;
      u_homes.manual_lines[longint'(lines[1])] = 1;
      send(make_burst({base_line, 6'b0}, 128, 3));
      for (int i = 0; i < 3; i++) send(make_burst(random_address(), 300, 4, 1));
      send(make_burst(random_address(), 130, 5, 2));
      wait_line_requested(lines[0], id);
      u_homes.force_response(id, 0, cycle);
      wait_free(id);
      wait_line_requested(lines[0], id);
      pull_and_done(id);
      for (int attempt = 0; attempt < 2; attempt++) begin
        wait_line_requested(lines[1], id);
        u_homes.force_response(id, 0, cycle);
        wait_free(id);
      end
      u_homes.manual_lines.delete(longint'(lines[0]));
      u_homes.manual_lines.delete(longint'(lines[1]));
      drain();
      u_homes.force_response(8'hC3, 1, cycle, 0);
      u_homes.force_pull(8'h3C, cycle + 3, 0);
      wait_cycles(30);
    end
    reg_expect(REG_PROTOCOL_ERRORS, 2);
    reg_expect(REG_FAILED, 1);
    reg_expect(REG_COMPLETIONS, 5);
    reg_read(REG_RETRIES, value);
    if (value < 2 || value > 3) fail($sformatf("RETRIES reads %0d, expected 2 (or 3 with the failing retry)", value));
    reg_expect(REG_CORRECTED, 0);
    reg_expect(REG_UNCORRECTABLE, 0);
    if (scoreboard.status_count[1] != 1) fail("regs: the burst with a failed chunk did not complete with status 1");
    for (logic [15:0] address = REG_PROTOCOL_ERRORS; address <= REG_COMPLETIONS; address += 4) begin
      reg_write(address, 32'h1234_5678);
      reg_expect(address, 0);
    end
    reg_write(REG_RETRY_LIMIT, 8);

    // enable gates ingress only
    reg_write(REG_CTRL, 0);
    wait_cycles(4);
    begin
      int taken;
      taken = u_in.accepted_beats;
      send(line_burst(random_line()));
      for (int i = 0; i < 60; i++) begin
        @(posedge clk_core);
        if (in_ready !== 1'b0) fail("CTRL.enable 0: in_ready high");
      end
      if (u_in.accepted_beats != taken) fail("CTRL.enable 0: a beat was taken");
    end
    reg_write(REG_CTRL, 1);
    drain();

    // enable toggled with every credit owed
    reg_write(REG_CREDITS, 6);
    policy.credit_hold = 1;
    base = u_homes.requests;
    for (int i = 0; i < 4; i++) send(make_burst({random_line(), 6'b0}, 1024));
    wait_requests(base + 6);
    wait_cycles(100);
    if (u_homes.requests != base + 6) fail($sformatf("credits: %0d requests with 6 credits", u_homes.requests - base));
    reg_expect(REG_STATUS, 32'h0000_0600, 32'h0000_3F03);
    for (int i = 0; i < 4; i++) begin
      reg_write(REG_CTRL, 0);
      wait_cycles(int'($urandom_range(5, 40)));
      reg_write(REG_CTRL, 1);
    end
    wait_cycles(50);
    if (u_homes.requests != base + 6) fail($sformatf("credits: %0d requests after enable toggles with 6 credits", u_homes.requests - base));
    reg_expect(REG_STATUS, 32'h0000_0600, 32'h0000_3F00);
    reg_write(REG_CREDITS, 3);
    reg_expect(REG_STATUS, 32'h0000_0600, 32'h0000_3F00);
    policy.credit_hold = 0;
    u_homes.release_credits();
    drain();
    reg_write(REG_CREDITS, 32);
    wait_cycles(20);
    reg_expect(REG_STATUS, 32'h2);

    // one credit at a time with every home ready: the grants rotate over all homes
    reg_write(REG_CREDITS, 1);
    policy.credit_hold = 1;
    policy.credit_min = 3;
    policy.credit_max = 3;
    base = u_homes.requests;
    for (int i = 0; i < 4; i++) send(make_burst({random_line() & ~46'hF, 6'b0}, 1024));
    wait_requests(base + 1);
    wait_cycles(150);
    policy.credit_hold = 0;
    u_homes.release_credits();
    wait_requests(base + 64);
    for (int round = 0; round < 3; round++) begin
      bit seen[16];
      foreach (seen[h]) seen[h] = 0;
      for (int k = 1; k <= 16; k++) seen[u_homes.request_homes[base + 16 * round + k]] = 1;
      foreach (seen[h]) begin
        if (!seen[h]) fail($sformatf("round robin: home %0d missing from 16 requests with every home ready", h));
      end
    end
    drain();
    home_rotation();
    reg_write(REG_CREDITS, 32);
    policy.credit_min = 2;
    policy.credit_max = 4;
  endtask

  // Four lines in every home, one credit at a time, and each home's first request
  // retried at once. The priority rotates within a home, so the retried line must
  // wait until the other three lines of its home have been requested.
  task automatic home_rotation();
    int base;
    bit retried[16];
    int order[16][$];
    policy.hold = 1;
    policy.credit_hold = 1;
    foreach (retried[h]) retried[h] = 0;
    base = u_homes.requests;
    for (int i = 0; i < 4; i++) send(make_burst({random_line() & ~46'hF, 6'b0}, 1024));
    wait_requests(base + 1);
    while (u_in.busy()) wait_cycles(4);
    wait_cycles(30);

    for (int n = 0; n < 80; n++) begin
      logic [45:0] line;
      int          home;
      if (n > 0) u_homes.release_credits();
      wait_requests(base + n + 1, 200);
      if (u_homes.requests < base + n + 1) break;
      line = u_homes.request_lines[base + n];
      home = int'(home_of(line));
      order[home].push_back(base + n);
      if (!retried[home]) begin
        retried[home] = 1;
        u_homes.force_response(u_homes.id_of_line(line), 0, cycle);
      end
      wait_cycles(2);
    end

    foreach (order[h]) begin
      logic [45:0] first;
      int          again;
      first = u_homes.request_lines[order[h][0]];
      again = -1;
      foreach (order[h][k]) begin
        if (k > 0 && again < 0 && u_homes.request_lines[order[h][k]] == first) again = k;
      end
      if (order[h].size() != 5 || again != 4) begin
        fail($sformatf("home rotation: home %0d requested its retried line at position %0d of %0d, expected 4 of 5",
                       h, again, order[h].size()));
      end
    end
    policy.hold = 0;
    policy.credit_hold = 0;
    u_homes.release_hold();
    u_homes.release_credits();
    drain();
  endtask

  // FAULT PLANT
  function automatic int find_text(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) return i;
    end
    return -1;
  endfunction

  // The macro models hold the bits of +stuck_macro at 1. The buffer faults go to the
  // scoreboard, which predicts every pulled line of their bank, and the fail bit of
  // each faulted macro is returned.
  function automatic logic [23:0] plant_faults();
    string       faults;
    string       field;
    string       pattern;
    int          first;
    int          field_index;
    int          bank;
    int          slice;
    int          macro;
    int          at;
    logic [23:0] faulted;
    faulted = '0;
    if (!$value$plusargs("stuck_macro=%s", faults)) return faulted;
    first = 0;
    field_index = 0;
    for (int i = 0; i <= faults.len(); i++) begin
      if (i == faults.len() || faults.substr(i, i) == "," || faults.substr(i, i) == ":") begin
        field = faults.substr(first, i - 1);
        first = i + 1;
        if (field_index == 0) begin
          pattern = field;
          bank = -1;
          macro = -1;
          at = find_text(pattern, "gen_bank[");
          if (at >= 0) begin
            bank = pattern.substr(at + 9, pattern.len() - 1).atoi();
            at = find_text(pattern, "gen_slice[");
            slice = at >= 0 ? pattern.substr(at + 10, pattern.len() - 1).atoi() : -1;
            if (slice < 0) fail($sformatf("bench error: fault %s names no buffer slice", pattern));
            else faulted[10 * bank + slice] = 1'b1;
          end
          at = find_text(pattern, "gen_rf[");
          if (at >= 0) begin
            macro = pattern.substr(at + 7, pattern.len() - 1).atoi();
            faulted[20 + macro] = 1'b1;
          end
          if (bank < 0 && macro < 0) fail($sformatf("bench error: fault %s names no macro", pattern));
        end
        else if (bank >= 0 && slice >= 0) begin
          scoreboard.fault_bank.push_back(bank);
          scoreboard.fault_position.push_back(64 * slice + field.atoi());
        end
        // bits 63:32 of a join entry are never used, so only those keep traffic predictable
        else if (macro >= 0 && field.atoi() < 32) begin
          fail($sformatf("bench error: join fault %s holds bit %0d of a used field", pattern, field.atoi()));
        end
        field_index++;
        if (i == faults.len() || faults.substr(i, i) == ",") field_index = 0;
      end
    end
    return faulted;
  endfunction

  // MBIST through the TAP
  task automatic test_mbist();
    logic [63:0] out;
    logic [3:0]  captured;
    logic [23:0] expect_fail;
    logic [23:0] faulted;
    int          polls;
    logic [31:0] value;
    longint      start;
    expect_fail = '0;
    void'($value$plusargs("expect_fail=%h", expect_fail));
    faulted = plant_faults();
    if (faulted != expect_fail) begin
      fail($sformatf("bench error: faults in macros 0x%06h, +expect_fail 0x%06h", faulted, expect_fail));
    end

    // IDCODE after reset, BYPASS
    u_tap.reset_by_tms();
    u_tap.scan_dr(32, '0, out);
    if (out[31:0] !== IDCODE_VALUE) fail($sformatf("TAP: IDCODE 0x%08h after reset", out[31:0]));
    u_tap.load_ir(u_tap.IR_BYPASS);
    u_tap.scan_dr(9, 64'h1A5, out);
    if (out[8:0] !== 9'h14A) fail($sformatf("TAP: bypass returned 0x%03h for 0x1A5", out[8:0]));
    u_tap.load_ir(u_tap.IR_IDCODE);
    u_tap.scan_dr(32, '0, out);
    if (out[31:0] !== IDCODE_VALUE) fail($sformatf("TAP: IDCODE 0x%08h", out[31:0]));

    // an empty IR scan updates the capture value 0101, which selects bypass
    u_tap.empty_scans();
    u_tap.scan_dr(3, 64'h5, out);
    if (out[2:0] !== 3'b010) fail($sformatf("TAP: bypass after an empty IR scan returned %b", out[2:0]));

    // pauses keep the instruction and the data
    u_tap.load_ir(u_tap.IR_IDCODE);
    u_tap.scan_dr_paused(32, 12, '0, out);
    if (out[31:0] !== IDCODE_VALUE) fail($sformatf("TAP: IDCODE 0x%08h through Pause-DR", out[31:0]));
    u_tap.scan_ir_paused(u_tap.IR_BYPASS, captured);
    if (captured !== u_tap.IR_CAPTURE) fail($sformatf("TAP: IR capture %b through Pause-IR", captured));
    u_tap.scan_dr(3, 64'h7, out);
    if (out[2:0] !== 3'b110) fail($sformatf("TAP: bypass after a paused IR scan returned %b", out[2:0]));
    u_tap.load_ir(u_tap.IR_IDCODE);

    // BIST must be started with the block idle and ingress off
    reg_write(REG_CTRL, 0);
    reg_expect(REG_STATUS, 32'h2);

    // no BIST without test_mode
    u_tap.load_ir(u_tap.IR_MBIST_CTRL);
    u_tap.scan_dr(1, 64'h1, out);
    if (out[0] !== 1'b0) fail("TAP: MBIST_CTRL captured 1 before the start");
    wait_cycles(1500);
    u_tap.load_ir(u_tap.IR_MBIST_STATUS);
    u_tap.scan_dr(25, '0, out);
    if (out[0] !== 1'b0) fail("MBIST: done with test_mode 0");
    u_tap.load_ir(u_tap.IR_MBIST_CTRL);
    u_tap.scan_dr(1, 64'h0, out);
    if (out[0] !== 1'b1) fail("TAP: MBIST_CTRL did not hold the start level");

    // a TAP reset stops a running BIST
    test_mode = 1;
    wait_cycles(10);
    u_tap.scan_dr(1, 64'h1, out);
    wait_cycles(300);
    trst_n <= 0;
    #20;
    trst_n <= 1;
    u_tap.step(0);
    wait_cycles(1500);
    u_tap.load_ir(u_tap.IR_MBIST_STATUS);
    u_tap.scan_dr(25, '0, out);
    if (out[24:0] !== '0) fail($sformatf("MBIST: status 0x%07h after a TAP reset stopped the run", out[24:0]));

    // a full run, started again by a core reset in its middle
    u_tap.load_ir(u_tap.IR_MBIST_CTRL);
    u_tap.scan_dr(1, 64'h1, out);
    start = cycle;
    if (out[0] !== 1'b0) fail("TAP: the TAP reset did not clear the start level");
    u_tap.load_ir(u_tap.IR_MBIST_STATUS);
    u_tap.scan_dr(25, '0, out);
    if (out[24:0] !== '0) fail($sformatf("MBIST: status 0x%07h right after the start", out[24:0]));
    while (cycle < start + 700) @(posedge clk_core);
    core_reset_pulse(10);
    while (cycle < start + BIST_CYCLES + 150) @(posedge clk_core);
    u_tap.scan_dr(25, '0, out);
    if (out[0] !== 1'b0) begin
      fail($sformatf("MBIST: done %0d cycles after the start, so the core reset in cycle %0d did not start the run again",
                     cycle - start, core_fall));
    end

    // Without planted faults, traffic meets the end of the run. The homes hold their
    // answers, because the data of a pull in the run is undefined.
    policy = '{pull_min: 10, pull_max: 40, done_min: 2, done_max: 10, round_trip: 0,
               retry_percent: 0, early_done_percent: 0, retry_delay: 4,
               credit_min: 2, credit_max: 6, credit_hold: 0, hold: 0};
    if (faulted == '0) begin
      wait_in_ready();
      policy.hold = 1;
      for (int i = 0; i < 8; i++) send(make_burst({random_line(), 6'b0}, 1024, i % 8, 1));
    end
    polls = 0;
    do begin
      repeat (40) @(posedge tck);
      u_tap.scan_dr(25, '0, out);
      polls++;
    end while (out[0] !== 1'b1 && polls < 12);
    if (out[0] !== 1'b1) fail("MBIST: done never rose");
    if (out[24:1] !== expect_fail) fail($sformatf("MBIST: fail bits 0x%06h, expected 0x%06h", out[24:1], expect_fail));
    note($sformatf("MBIST: done after %0d polls, fail bits 0x%06h", polls, out[24:1]));
    if (faulted == '0) begin
      core_reset_after_bist();
      return;
    end
    u_tap.load_ir(u_tap.IR_MBIST_CTRL);
    u_tap.scan_dr(1, 64'h0, out);
    if (out[0] !== 1'b1) fail("TAP: MBIST_CTRL did not hold the start level");
    test_mode = 0;
    reg_write(REG_CTRL, 1);
    wait_cycles(20);

    // the macros carry traffic again
    if (faulted[19:0] != '0) begin
      buffer_fault_traffic();
      return;
    end
    for (int i = 0; i < 24; i++) send(make_burst({random_line(), 6'b0}, 2048, i % 8, 1));
    drain();
    reg_expect(REG_UNCORRECTABLE, 0);
    reg_read(REG_CORRECTED, value);
    if (value != 0) fail($sformatf("MBIST: %0d corrected reads without a buffer fault", value));
  endtask

  // A core reset after a whole run, with test_mode and the start level still at 1, must not
  // start another run. Such a run would outlast the quarantine and take the lines written
  // after it, so the first lines after the quarantine are single lines with holes.
  task automatic core_reset_after_bist();
    logic [63:0] out;
    logic [31:0] value;
    int          base;
    core_reset_pulse(10);
    policy.hold = 0;
    policy.pull_min = 2;
    policy.pull_max = 20;
    while (quarantine_start < 0) @(posedge clk_core);
    wait_cycles(100);
    u_tap.scan_dr(25, '0, out);
    if (out[24:0] !== 25'h1) begin
      fail($sformatf("MBIST: status 0x%07h in the quarantine of a core reset after a whole run, expected 0x0000001",
                     out[24:0]));
    end
    wait_in_ready();
    base = u_homes.requests;
    for (int i = 0; i < 24; i++) send(line_burst(random_line(), i % 8, i % 2 == 0 ? 1 : 3));
    for (int i = 0; i < 16; i++) send(make_burst({random_line(), 6'b0}, 2048, i % 8, 1));
    wait_requests(base + 24);
    u_tap.scan_dr(25, '0, out);
    if (out[24:0] !== 25'h1) begin
      fail($sformatf("MBIST: status 0x%07h after the quarantine of a core reset after a whole run, expected 0x0000001",
                     out[24:0]));
    end
    drain();
    reg_expect(REG_UNCORRECTABLE, 0);
    reg_read(REG_CORRECTED, value);
    if (value != 0) fail($sformatf("MBIST: %0d corrected reads without a buffer fault", value));
    u_tap.load_ir(u_tap.IR_MBIST_CTRL);
    u_tap.scan_dr(1, 64'h0, out);
    if (out[0] !== 1'b1) fail("TAP: MBIST_CTRL lost the start level in a core reset");
    test_mode = 0;
  endtask

  // Full lines only, so that the stored value of every stuck buffer bit is known and
  // each pull is predicted clean, corrected or poisoned.
  task automatic buffer_fault_traffic();
    int  codeword_faults[int];
    bit  double_fault;
    bit  single_fault;
    foreach (scoreboard.fault_position[i]) begin
      int key;
      key = 8 * scoreboard.fault_bank[i] + scoreboard.fault_position[i] / 80;
      if (codeword_faults.exists(key)) codeword_faults[key]++;
      else codeword_faults[key] = 1;
    end
    double_fault = 0;
    single_fault = 0;
    foreach (codeword_faults[key]) begin
      if (codeword_faults[key] > 1) double_fault = 1;
      else single_fault = 1;
    end

    // single lines and 2 KB bursts, so that completions carry both status 0 and 2
    for (int i = 0; i < 48; i++) begin
      send(make_burst({random_line(), 6'b0}, i % 2 == 0 ? 64 : 2048, i % 8));
    end
    drain();
    reg_expect(REG_UNCORRECTABLE, 32'(scoreboard.expected_uncorrectable));
    reg_expect(REG_CORRECTED, 32'(scoreboard.expected_corrected));
    note($sformatf("MBIST fault: %0d lines poisoned, %0d corrected, %0d completions with status 2",
                   scoreboard.expected_uncorrectable, scoreboard.expected_corrected, scoreboard.status_count[2]));
    if (single_fault && scoreboard.expected_corrected == 0) fail("MBIST fault: no pulled line was corrected");
    if (double_fault && scoreboard.expected_uncorrectable == 0) fail("MBIST fault: no pulled line had two stuck bits of one codeword stored at 0");
    if (double_fault && scoreboard.status_count[2] == 0) fail("MBIST fault: no completion with status 2");
    if (scoreboard.status_count[0] == 0) fail("MBIST fault: no completion with status 0");
  endtask

  // RANDOM
  task automatic test_random();
    int credits;
    int limit;
    credits = int'($urandom_range(4, 63));
    limit = int'($urandom_range(15));
    reg_write(REG_CREDITS, 32'(credits));
    reg_write(REG_RETRY_LIMIT, 32'(limit));
    policy.pull_min = int'($urandom_range(1, 30));
    policy.pull_max = policy.pull_min + int'($urandom_range(60));
    policy.done_min = int'($urandom_range(1, 10));
    policy.done_max = policy.done_min + int'($urandom_range(30));
    policy.round_trip = 0;
    policy.retry_percent = int'($urandom_range(20));
    policy.early_done_percent = int'($urandom_range(4));
    policy.retry_delay = int'($urandom_range(1, 12));
    policy.credit_min = int'($urandom_range(1, 10));
    policy.credit_max = policy.credit_min + int'($urandom_range(20));
    cpl_ready_percent = int'($urandom_range(40, 100));
    u_in.valid_percent = int'($urandom_range(60, 100));
    note($sformatf("random: CREDITS %0d, RETRY_LIMIT %0d, pull %0d-%0d, retry %0d%%, early done %0d%%, cpl_ready %0d%%",
                   credits, limit, policy.pull_min, policy.pull_max, policy.retry_percent,
                   policy.early_done_percent, cpl_ready_percent));
    for (int i = 0; i < 24; i++) line_pool.push_back(line_for_home(random_line() >> 4, 4'(i % 6)));
    u_in.withdraw_percent = 10;
    feed_kind = 3;
    wait_cycles(6000);
    feed_kind = 0;
    send(line_burst(random_line()));
    drain();
    cpl_ready_percent = 100;
    reg_expect(REG_COMPLETIONS, 32'(scoreboard.completions));
    reg_expect(REG_FAILED, 32'(u_homes.failed_count));
    reg_expect(REG_STATUS, 32'h2);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    note($sformatf("run %s", test_name));
    case (test_name)
      "workload": cycle_budget = 20000;
      "reset": cycle_budget = 20000;
      "conflict": cycle_budget = 24000;
      "mbist": cycle_budget = 20000;
      "mbist_fault": cycle_budget = 20000;
      "random": cycle_budget = 25000;
      default: cycle_budget = 16000;
    endcase
    power_up();
    case (test_name)
      "workload": test_workload();
      "peak": test_peak();
      "quarter": test_quarter();
      "idle": test_idle();
      "latency": test_latency();
      "conflict": test_conflict();
      "retry": test_retry();
      "reset": test_reset();
      "regs": test_regs();
      "mbist": test_mbist();
      "mbist_fault": test_mbist();
      "random": test_random();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    drain();
    reg_expect(REG_STATUS, 32'h2);
    scoreboard.final_check();
    u_homes.final_check();
    note($sformatf("%0d bursts completed, %0d requests, %0d retries, %0d failed, %0d early dones",
                   scoreboard.completions, u_homes.requests, u_homes.retry_count, u_homes.failed_count,
                   u_homes.early_done_count));
    finish_run();
  end

endmodule
