// Chunk table: one row per buffer line, pull legality and the response decisions.
module dws_chunk_table
  import dws_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               quarantine,
  input  logic [3:0]         retry_limit,

  // PUSH FROM S4
  input  logic               push_valid,
  input  logic [LINE_W-1:0]  push_line,
  input  logic [HOME_W-1:0]  push_home,
  input  logic [TXN_W-1:0]   push_txn,

  // ISSUE FROM R2
  input  logic               issue_valid,
  input  logic [LINE_W-1:0]  issue_line,
  input  logic [ENTRY_W-1:0] issue_entry,

  // PULL LEGALITY
  input  logic               pull_valid,
  input  logic [LINE_W-1:0]  pull_line,
  output logic               pull_ok,
  input  logic               data_err_valid,
  input  logic [LINE_W-1:0]  data_err_line,

  // RESPONSE FROM J0
  input  logic               rsp_valid,
  input  logic [LINE_W-1:0]  rsp_id,
  input  logic               rsp_kind,

  // J2 DECISIONS
  output logic               rsp_free_valid,
  output logic [HOME_W-1:0]  rsp_free_home,
  output logic [ENTRY_W-1:0] rsp_free_entry,
  output logic               rsp_ready_valid,
  output logic [HOME_W-1:0]  rsp_ready_home,
  output logic [ENTRY_W-1:0] rsp_ready_entry,
  output logic               free_next_valid,
  output logic [HOME_W-1:0]  free_next_home,
  output logic               free_valid,
  output logic [LINE_W-1:0]  free_line,
  output logic               jrsp_valid,
  output logic [TXN_W-1:0]   jrsp_txn,
  output logic               jrsp_failed,
  output logic               jrsp_data_err,
  output logic               jrsp_prot_err,

  // EVENTS
  output logic               evt_protocol,
  output logic               evt_retry,
  output logic               evt_failed
);

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] HELD = 2'd1;
  localparam logic [1:0] ISSUED = 2'd2;
  localparam logic [1:0] PULLED = 2'd3;

  // LOCAL RESET
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // ROWS
  logic [1:0]         row_state [LINES];
  logic [HOME_W-1:0]  row_home [LINES];
  logic [ENTRY_W-1:0] row_entry [LINES];
  logic [TXN_W-1:0]   row_txn [LINES];
  logic [3:0]         row_retry [LINES];
  logic               row_data_err [LINES];

  // J1 REGISTER
  // The raw row and the writes that met it in the lookup cycle are registered, and
  // the writes are applied behind the register, so that J2 decides on the state the
  // row has after the previous message. A pull that meets the lookup is registered
  // without its row read: the raw state of the same row completes its legality.
  logic               j1_valid;
  logic               j1_quarantine;
  logic               j1_kind;
  logic [LINE_W-1:0]  j1_line;
  logic [1:0]         j1_raw_state;
  logic [HOME_W-1:0]  j1_home;
  logic [ENTRY_W-1:0] j1_raw_entry;
  logic [TXN_W-1:0]   j1_txn;
  logic [3:0]         j1_raw_retry;
  logic               j1_raw_data_err;
  logic               j1_met_decision;
  logic [1:0]         j1_decided_state;
  logic [3:0]         j1_decided_retry;
  logic               j1_met_issue;
  logic [ENTRY_W-1:0] j1_issued_entry;
  logic               j1_met_pull;
  logic [1:0]         j1_state;
  logic [ENTRY_W-1:0] j1_entry;
  logic [3:0]         j1_retry;
  logic               j1_data_err;

  always_comb begin
    j1_state = j1_raw_state;
    j1_retry = j1_raw_retry;
    if (j1_met_decision) begin
      j1_state = j1_decided_state;
      j1_retry = j1_decided_retry;
    end else if (j1_met_issue & (j1_raw_state == HELD)) begin
      j1_state = ISSUED;
    end else if (j1_met_pull & (j1_raw_state == ISSUED)) begin
      j1_state = PULLED;
    end
  end

  assign j1_entry = j1_met_issue ? j1_issued_entry : j1_raw_entry;

  // J2 DECISION
  logic       done_ok;
  logic       done_early;
  logic       retry_again;
  logic       retry_fail;
  logic       chunk_end;
  logic       dropped;
  logic       j2_write;
  logic [1:0] j2_state;
  logic [3:0] j2_retry;
  logic       j2_data_err;

  assign j1_data_err = j1_raw_data_err;
  assign j2_data_err = j1_data_err | (data_err_valid & (data_err_line == j1_line));
  assign done_ok = j1_valid & !j1_quarantine & j1_kind & (j1_state == PULLED);
  assign done_early = j1_valid & !j1_quarantine & j1_kind & (j1_state == ISSUED);
  assign retry_again = j1_valid & !j1_quarantine & !j1_kind & (j1_state == ISSUED) & (j1_retry < retry_limit);
  assign retry_fail = j1_valid & !j1_quarantine & !j1_kind & (j1_state == ISSUED) & (j1_retry >= retry_limit);
  assign chunk_end = done_ok | done_early | retry_fail;
  assign dropped = j1_valid & !(chunk_end | retry_again);
  assign j2_write = chunk_end | retry_again;
  assign j2_state = retry_again ? HELD : FREE;
  assign j2_retry = j1_retry + 4'd1;
  assign free_next_valid = chunk_end;
  assign free_next_home = j1_home;

  // PULL LEGALITY
  // A response decided in this cycle takes its line out of ISSUED before the pull
  // can move it to PULLED, so the earlier message on the pins wins. The row is
  // written PULLED one cycle after the check, from the registered answer, and a
  // second pull to the line in that cycle sees the pending write.
  logic              pull_legal;
  logic [LINE_W-1:0] pulled_line;

  logic pull_allowed;

  assign pull_allowed = pull_valid & !quarantine & !(j2_write & (j1_line == pull_line)) & !(pull_ok & (pulled_line == pull_line));
  assign pull_legal = pull_allowed & (row_state[pull_line] == ISSUED);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      pull_ok <= 1'b0;
    end else begin
      pull_ok <= pull_legal;
    end
  end

  always_ff @(posedge clk) begin
    if (pull_valid) begin
      pulled_line <= pull_line;
    end
  end

  // PUSH REGISTER
  // The row is written one cycle after S4, which is long before any message for
  // the line can arrive.
  logic              pushed_valid;
  logic [LINE_W-1:0] pushed_line;
  logic [HOME_W-1:0] pushed_home;
  logic [TXN_W-1:0]  pushed_txn;
  logic              push_clk;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      pushed_valid <= 1'b0;
    end else begin
      pushed_valid <= push_valid;
    end
  end

  dws_clock_gate u_push_gate (
    .clk     (clk),
    .en      (push_valid),
    .test_en (scan_en),
    .gclk    (push_clk)
  );

  always_ff @(posedge push_clk) begin
    pushed_line <= push_line;
    pushed_home <= push_home;
    pushed_txn <= push_txn;
  end

  // ROW CLOCKS
  // The row gates sit behind two gates of their own, so that the clock tree to the
  // 512 row gates stops while no event is under way. The first enable covers every
  // row enable, and takes j1_valid for j2_write to keep its path short.
  logic rows_clk;
  logic owners_clk;

  dws_clock_gate u_rows_gate (
    .clk     (clk),
    .en      (pushed_valid | issue_valid | pull_ok | data_err_valid | j1_valid | rst_q),
    .test_en (scan_en),
    .gclk    (rows_clk)
  );

  dws_clock_gate u_owners_gate (
    .clk     (clk),
    .en      (pushed_valid),
    .test_en (scan_en),
    .gclk    (owners_clk)
  );

  // ROW UPDATE
  for (genvar r = 0; r < LINES; r++) begin : gen_row
    logic push_hit;
    logic issue_hit;
    logic pull_hit;
    logic error_hit;
    logic decide_hit;
    logic row_clk;
    logic owner_clk;

    assign push_hit = pushed_valid & (pushed_line == LINE_W'(r));
    assign issue_hit = issue_valid & (issue_line == LINE_W'(r));
    assign pull_hit = pull_ok & (pulled_line == LINE_W'(r));
    assign error_hit = data_err_valid & (data_err_line == LINE_W'(r));
    assign decide_hit = j2_write & (j1_line == LINE_W'(r));

    dws_clock_gate u_row_gate (
      .clk     (rows_clk),
      .en      (push_hit | issue_hit | pull_hit | error_hit | decide_hit | rst_q),
      .test_en (scan_en),
      .gclk    (row_clk)
    );

    logic [1:0]         state_q;
    logic [HOME_W-1:0]  home_q;
    logic [ENTRY_W-1:0] entry_q;
    logic [TXN_W-1:0]   txn_q;
    logic [3:0]         retry_q;
    logic               data_err_q;

    always_ff @(posedge row_clk) begin
      if (rst_q) begin
        state_q <= FREE;
      end else if (push_hit) begin
        state_q <= HELD;
      end else if (decide_hit) begin
        state_q <= j2_state;
      end else if (issue_hit & (state_q == HELD)) begin
        state_q <= ISSUED;
      end else if (pull_hit) begin
        state_q <= PULLED;
      end
    end

    // Home and transaction are written only by the push, so they get a gate of
    // their own and need no hold multiplexer.
    dws_clock_gate u_owner_gate (
      .clk     (owners_clk),
      .en      (push_hit),
      .test_en (scan_en),
      .gclk    (owner_clk)
    );

    always_ff @(posedge owner_clk) begin
      home_q <= pushed_home;
      txn_q <= pushed_txn;
    end

    always_ff @(posedge row_clk) begin
      if (push_hit) begin
        retry_q <= '0;
        data_err_q <= 1'b0;
      end else begin
        if (decide_hit) begin
          retry_q <= j2_retry;
        end
        if (error_hit) begin
          data_err_q <= 1'b1;
        end
      end
      if (issue_hit) begin
        entry_q <= issue_entry;
      end
    end

    assign row_state[r] = state_q;
    assign row_home[r] = home_q;
    assign row_entry[r] = entry_q;
    assign row_txn[r] = txn_q;
    assign row_retry[r] = retry_q;
    assign row_data_err[r] = data_err_q;
  end

  // J1 LOOKUP
  logic j1_clk;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      j1_valid <= 1'b0;
    end else begin
      j1_valid <= rsp_valid;
    end
  end

  dws_clock_gate u_j1_gate (
    .clk     (clk),
    .en      (rsp_valid),
    .test_en (scan_en),
    .gclk    (j1_clk)
  );

  always_ff @(posedge j1_clk) begin
    j1_quarantine <= quarantine;
    j1_kind <= rsp_kind;
    j1_line <= rsp_id;
    j1_raw_state <= row_state[rsp_id];
    j1_home <= row_home[rsp_id];
    j1_raw_entry <= row_entry[rsp_id];
    j1_txn <= row_txn[rsp_id];
    j1_raw_retry <= row_retry[rsp_id];
    j1_raw_data_err <= row_data_err[rsp_id] | (data_err_valid & (data_err_line == rsp_id));
    j1_met_decision <= j2_write & (j1_line == rsp_id);
    j1_decided_state <= j2_state;
    j1_decided_retry <= j2_retry;
    j1_met_issue <= issue_valid & (issue_line == rsp_id);
    j1_issued_entry <= issue_entry;
    j1_met_pull <= (pull_allowed & (pull_line == rsp_id)) | (pull_ok & (pulled_line == rsp_id));
  end

  // J2 REGISTER
  logic j2_clk;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      rsp_free_valid <= 1'b0;
      rsp_ready_valid <= 1'b0;
      free_valid <= 1'b0;
      jrsp_valid <= 1'b0;
      evt_protocol <= 1'b0;
      evt_retry <= 1'b0;
      evt_failed <= 1'b0;
    end else begin
      rsp_free_valid <= chunk_end;
      rsp_ready_valid <= retry_again;
      free_valid <= chunk_end;
      jrsp_valid <= chunk_end;
      evt_protocol <= dropped | done_early;
      evt_retry <= retry_again | retry_fail;
      evt_failed <= retry_fail;
    end
  end

  dws_clock_gate u_j2_gate (
    .clk     (clk),
    .en      (j2_write),
    .test_en (scan_en),
    .gclk    (j2_clk)
  );

  always_ff @(posedge j2_clk) begin
    rsp_free_home <= j1_home;
    rsp_free_entry <= j1_entry;
    rsp_ready_home <= j1_home;
    rsp_ready_entry <= j1_entry;
    free_line <= j1_line;
    jrsp_txn <= j1_txn;
    jrsp_failed <= retry_fail;
    jrsp_data_err <= done_ok & j2_data_err;
    jrsp_prot_err <= done_early;
  end

endmodule
