// Fabric request arbiter: per-home candidates, round-robin grant, payload read and request credits.
module dws_req_arb
  import dws_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst,
  input  logic                                      scan_en,
  input  logic                                      quiesce,
  input  logic                                      quarantine,
  input  logic [5:0]                                credits_limit,
  input  logic                                      credit_return,

  // TRACKER ENTRIES
  input  logic [HOMES*TRACKERS_PER_HOME-1:0]        entry_ready,
  input  logic [HOMES*TRACKERS_PER_HOME*ADDR_W-1:0] entry_addr,
  input  logic [HOMES*TRACKERS_PER_HOME*LINE_W-1:0] entry_line,
  input  logic [HOMES*TRACKERS_PER_HOME-1:0]        entry_full,

  // GRANT TO TRACKER
  output logic                                      grant_valid,
  output logic [HOME_W-1:0]                         grant_home,
  output logic [ENTRY_W-1:0]                        grant_entry,

  // ISSUE TO CHUNK TABLE
  output logic                                      issue_valid,
  output logic [LINE_W-1:0]                         issue_line,
  output logic [ENTRY_W-1:0]                        issue_entry,

  // REQUEST PINS
  output logic                                      fab_req_valid,
  output logic [HOME_W-1:0]                         fab_req_home,
  output logic [ADDR_W-1:0]                         fab_req_addr,
  output logic [LINE_W-1:0]                         fab_req_id,
  output logic                                      fab_req_full,

  output logic [5:0]                                credits_in_use
);

  localparam int T = TRACKERS_PER_HOME;

  function automatic logic [T-1:0] first_of_entries(input logic [T-1:0] vector);
    logic [T-1:0] taken;
    taken[0] = 1'b0;
    for (int i = 1; i < T; i++) begin
      taken[i] = taken[i-1] | vector[i-1];
    end
    return vector & ~taken;
  endfunction

  function automatic logic [HOMES-1:0] first_of_homes(input logic [HOMES-1:0] vector);
    logic [HOMES-1:0] taken;
    taken[0] = 1'b0;
    for (int i = 1; i < HOMES; i++) begin
      taken[i] = taken[i-1] | vector[i-1];
    end
    return vector & ~taken;
  endfunction

  // LOCAL RESET
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // R0 CANDIDATES
  // A candidate is only a one-hot entry select. Its entry stays ready and unchanged
  // until the request register loads, so R2 reads the address and line from the
  // tracker directly.
  logic [HOMES-1:0]   candidate_valid;
  logic [T-1:0]       candidate_select [HOMES];
  logic [HOMES-1:0]   grant_onehot;
  logic               grant_any;

  // The tracker takes the grant one cycle later from a register, so R0 also masks
  // the entry granted in the previous cycle.
  logic               granted_valid;
  logic [HOME_W-1:0]  granted_home;
  logic [ENTRY_W-1:0] granted_entry;

  for (genvar h = 0; h < HOMES; h++) begin : gen_home
    logic [T-1:0] ready;
    logic [T-1:0] in_flight;
    logic [T-1:0] available;
    logic [T-1:0] above_last;  // rotating priority within the home
    logic [T-1:0] upper;
    logic [T-1:0] pick;
    logic         load;
    logic         found;

    assign ready = entry_ready[h*T +: T];

    always_comb begin
      for (int e = 0; e < T; e++) begin
        in_flight[e] = granted_valid & (granted_home == HOME_W'(h)) & (granted_entry == ENTRY_W'(e));
      end
    end

    // The held candidate is masked, so an entry granted this cycle is never loaded
    // again while its state still reads ready.
    assign available = ready & ~(candidate_select[h] & {T{candidate_valid[h]}}) & ~in_flight;
    assign upper = available & above_last;

    assign pick = (|upper) ? first_of_entries(upper) : first_of_entries(available);

    assign found = |available;
    assign load = !candidate_valid[h] | grant_onehot[h];

    logic         valid_q;
    logic [T-1:0] select_q;
    logic         candidate_clk;

    // CANDIDATE CLOCK
    // An empty candidate register reloads only when an entry of its home is ready.
    dws_clock_gate u_candidate_gate (
      .clk     (clk),
      .en      (rst_q | valid_q | (|ready)),
      .test_en (scan_en),
      .gclk    (candidate_clk)
    );

    always_ff @(posedge candidate_clk) begin
      if (rst_q) begin
        valid_q <= 1'b0;
        select_q <= '0;
        above_last <= '0;
      end else if (load) begin
        valid_q <= found;
        if (found) begin
          select_q <= pick;
          for (int e = 0; e < T; e++) begin
            above_last[e] <= |(pick & ((T)'(1 << e) - (T)'(1)));
          end
        end
      end
    end

    assign candidate_valid[h] = valid_q;
    assign candidate_select[h] = select_q;
  end

  // CREDITS
  // The three possible next counts are compared ahead of the grant, which then
  // only selects one of them.
  logic       credit_ok;
  logic       credit_taken;
  logic [5:0] in_use_up;
  logic [5:0] in_use_down;
  logic       ok_stay;
  logic       ok_up;
  logic       ok_down;

  assign credit_taken = credit_return & !quarantine & (credits_in_use != 6'd0);
  assign in_use_up = credits_in_use + 6'd1;
  assign in_use_down = credits_in_use - 6'd1;
  assign ok_stay = credits_in_use < credits_limit;
  assign ok_up = in_use_up < credits_limit;
  assign ok_down = in_use_down < credits_limit;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      credits_in_use <= '0;
      credit_ok <= 1'b0;
    end else begin
      if (grant_any & !credit_taken) begin
        credits_in_use <= in_use_up;
        credit_ok <= ok_up;
      end else if (!grant_any & credit_taken) begin
        credits_in_use <= in_use_down;
        credit_ok <= ok_down;
      end else begin
        credit_ok <= ok_stay;
      end
    end
  end

  // R1 GRANT
  logic [HOMES-1:0] request;
  logic [HOMES-1:0] above_granted;  // homes after the last grant
  logic [HOMES-1:0] request_upper;
  logic             issue_enable;

  assign issue_enable = credit_ok & !quarantine & !quiesce;
  assign request = candidate_valid & {HOMES{issue_enable}};
  assign request_upper = request & above_granted;

  assign grant_onehot = (|request_upper) ? first_of_homes(request_upper) : first_of_homes(request);

  logic [HOME_W-1:0]  grant_index;
  logic [T-1:0]       grant_select;
  logic [ENTRY_W-1:0] grant_slot;

  assign grant_any = |request;

  always_comb begin
    grant_index = '0;
    grant_select = '0;
    for (int h = 0; h < HOMES; h++) begin
      grant_index = grant_index | ({HOME_W{grant_onehot[h]}} & HOME_W'(h));
      grant_select = grant_select | ({T{grant_onehot[h]}} & candidate_select[h]);
    end
    grant_slot = '0;
    for (int e = 0; e < T; e++) begin
      grant_slot = grant_slot | ({ENTRY_W{grant_select[e]}} & ENTRY_W'(e));
    end
  end

  logic rotate_clk;

  dws_clock_gate u_rotate_gate (
    .clk     (clk),
    .en      (rst_q | (|candidate_valid)),
    .test_en (scan_en),
    .gclk    (rotate_clk)
  );

  always_ff @(posedge rotate_clk) begin
    if (rst_q) begin
      above_granted <= '0;
    end else if (grant_any) begin
      for (int h = 0; h < HOMES; h++) begin
        above_granted[h] <= |(grant_onehot & ((HOMES)'(1 << h) - (HOMES)'(1)));
      end
    end
  end

  // GRANT REGISTER
  // R1 registers the granted entry as a one-hot over all entries, so that R2 reads
  // the payload with one select level. The entry is still READY and unchanged in
  // R2: its ISSUED state is written at the end of R2.
  logic [HOMES*T-1:0] granted_row;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      granted_valid <= 1'b0;
    end else begin
      granted_valid <= grant_any;
    end
  end

  logic grant_clk;

  dws_clock_gate u_grant_gate (
    .clk     (clk),
    .en      (grant_any),
    .test_en (scan_en),
    .gclk    (grant_clk)
  );

  always_ff @(posedge grant_clk) begin
    for (int h = 0; h < HOMES; h++) begin
      granted_row[h*T +: T] <= {T{grant_onehot[h]}} & candidate_select[h];
    end
    granted_home <= grant_index;
    granted_entry <= grant_slot;
  end

  assign grant_valid = granted_valid;
  assign grant_home = granted_home;
  assign grant_entry = granted_entry;

  // R2 PAYLOAD
  // A grant of the last cycle before the drain is dropped here, so that no request
  // reaches the pins while the core drains. Its entry and credit are cleared by the
  // core reset that follows.
  logic              issue_next;
  logic [ADDR_W-1:0] payload_addr;
  logic [LINE_W-1:0] payload_line;
  logic              payload_full;

  assign issue_next = granted_valid & !quiesce;

  always_comb begin
    payload_addr = '0;
    payload_line = '0;
    payload_full = 1'b0;
    for (int n = 0; n < HOMES*T; n++) begin
      payload_addr = payload_addr | ({ADDR_W{granted_row[n]}} & entry_addr[n*ADDR_W +: ADDR_W]);
      payload_line = payload_line | ({LINE_W{granted_row[n]}} & entry_line[n*LINE_W +: LINE_W]);
      payload_full = payload_full | (granted_row[n] & entry_full[n]);
    end
  end

  // REQUEST REGISTER
  logic request_clk;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      fab_req_valid <= 1'b0;
      issue_valid <= 1'b0;
    end else begin
      fab_req_valid <= issue_next;
      issue_valid <= issue_next;
    end
  end

  dws_clock_gate u_request_gate (
    .clk     (clk),
    .en      (issue_next),
    .test_en (scan_en),
    .gclk    (request_clk)
  );

  // The chunk table gets its own copies so that the pin registers drive only the
  // pins.
  always_ff @(posedge request_clk) begin
    fab_req_home <= granted_home;
    fab_req_addr <= payload_addr;
    fab_req_id <= payload_line;
    issue_line <= payload_line;
    issue_entry <= granted_entry;
  end

  // The qualifier is reset so that it is known before the first request. It stays
  // on the free clock, because the request clock is closed in reset.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      fab_req_full <= 1'b0;
    end else if (issue_next) begin
      fab_req_full <= payload_full;
    end
  end

endmodule
