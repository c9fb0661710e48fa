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

  // ISSUE FROM R1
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
  logic               j1_valid;
  logic               j1_kind;
  logic [LINE_W-1:0]  j1_line;
  logic [1:0]         j1_state;
  logic [HOME_W-1:0]  j1_home;
  logic [ENTRY_W-1:0] j1_entry;
  logic [TXN_W-1:0]   j1_txn;
  logic [3:0]         j1_retry;
  logic               j1_data_err;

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

  assign j2_data_err = j1_data_err | (data_err_valid & (data_err_line == j1_line));
  assign done_ok = j1_valid & !quarantine & j1_kind & (j1_state == PULLED);
  assign done_early = j1_valid & !quarantine & j1_kind & (j1_state == ISSUED);
  assign retry_again = j1_valid & !quarantine & !j1_kind & (j1_state == ISSUED) & (j1_retry < retry_limit);
  assign retry_fail = j1_valid & !quarantine & !j1_kind & (j1_state == ISSUED) & (j1_retry >= retry_limit);
  assign chunk_end = done_ok | done_early | retry_fail;
  assign dropped = j1_valid & !(chunk_end | retry_again);
  assign j2_write = chunk_end | retry_again;
  assign j2_state = retry_again ? HELD : FREE;
  assign j2_retry = j1_retry + 4'd1;

  // PULL LEGALITY
  // A response decided in this cycle takes its line out of ISSUED before the pull
  // can move it to PULLED, so the earlier message on the pins wins.
  logic pull_legal;

  assign pull_legal = pull_valid & !quarantine & (row_state[pull_line] == ISSUED) & !(j2_write & (j1_line == pull_line));

  always_ff @(posedge clk) begin
    if (rst_q) begin
      pull_ok <= 1'b0;
    end else begin
      pull_ok <= pull_legal;
    end
  end

  // ROW UPDATE
  for (genvar r = 0; r < LINES; r++) begin : gen_row
    logic push_hit;
    logic issue_hit;
    logic pull_hit;
    logic error_hit;
    logic decide_hit;
    logic row_clk;

    assign push_hit = push_valid & (push_line == LINE_W'(r));
    assign issue_hit = issue_valid & (issue_line == LINE_W'(r));
    assign pull_hit = pull_valid & (pull_line == LINE_W'(r));
    assign error_hit = data_err_valid & (data_err_line == LINE_W'(r));
    assign decide_hit = j2_write & (j1_line == LINE_W'(r));

    dws_clock_gate u_row_gate (
      .clk     (clk),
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
      end else if (pull_hit & !quarantine & (state_q == ISSUED)) begin
        state_q <= PULLED;
      end
    end

    always_ff @(posedge row_clk) begin
      if (push_hit) begin
        home_q <= push_home;
        txn_q <= push_txn;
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
  // The looked-up row is corrected for every write of this cycle, so J2 always
  // decides on the state the row has after the previous message.
  logic [1:0]         lookup_state;
  logic [ENTRY_W-1:0] lookup_entry;
  logic [3:0]         lookup_retry;
  logic               lookup_data_err;
  logic               j1_clk;

  always_comb begin
    lookup_state = row_state[rsp_id];
    lookup_entry = row_entry[rsp_id];
    lookup_retry = row_retry[rsp_id];
    lookup_data_err = row_data_err[rsp_id] | (data_err_valid & (data_err_line == rsp_id));
    if (j2_write & (j1_line == rsp_id)) begin
      lookup_state = j2_state;
      lookup_retry = j2_retry;
    end else if (issue_valid & (issue_line == rsp_id) & (lookup_state == HELD)) begin
      lookup_state = ISSUED;
    end else if (pull_legal & (pull_line == rsp_id)) begin
      lookup_state = PULLED;
    end
    if (issue_valid & (issue_line == rsp_id)) begin
      lookup_entry = issue_entry;
    end
  end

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
    j1_kind <= rsp_kind;
    j1_line <= rsp_id;
    j1_state <= lookup_state;
    j1_home <= row_home[rsp_id];
    j1_entry <= lookup_entry;
    j1_txn <= row_txn[rsp_id];
    j1_retry <= lookup_retry;
    j1_data_err <= lookup_data_err;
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
