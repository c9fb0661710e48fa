module dws_home_model (
  input  logic         clk,
  input  logic         fab_req_valid,
  input  logic [3:0]   fab_req_home,
  input  logic [45:0]  fab_req_addr,
  input  logic [7:0]   fab_req_id,
  input  logic         fab_req_full,
  output logic         fab_req_credit,
  input  logic         fab_dat_valid,
  input  logic [7:0]   fab_dat_id,
  input  logic [511:0] fab_dat_data,
  input  logic [63:0]  fab_dat_mask,
  input  logic         fab_dat_poison,
  output logic         fab_pull_valid,
  output logic [7:0]   fab_pull_id,
  input  logic         fab_pull_ready,
  output logic         fab_rsp_valid,
  output logic [7:0]   fab_rsp_id,
  output logic         fab_rsp_kind,
  input  logic         fab_rsp_ready
);

  import dws_bench_pkg::*;
  import dws_ref_model_pkg::*;

  localparam int PULL_LIMIT = 8;        // the specification's limit
  localparam int PULL_LATENCY = 6;      // the interface's fixed pull to data latency

  // OUTSTANDING REQUESTS BY FABRIC ID
  bit          busy[256];
  bit          stale[256];             // requested before a core reset
  bit          manual[256];            // answered only by the test
  bit          planned[256];           // next answer already queued
  bit          pull_sent[256];          // pull queued
  bit          pull_taken[256];         // pull taken by the block
  bit          data_in[256];
  bit          wrote[256];              // home memory written with this request's data
  logic [45:0] line_of[256];
  int          chunk_of[256];
  longint      request_cycle[256];
  int          line_id[longint];
  bit          manual_lines[longint];

  // PULLS WAITING FOR DATA
  bit          pull_waiting[256];
  bit          pull_expect_data[256];  // 0 for a pull the block must drop
  bit          pull_poison_only[256];  // accepted while the core is down
  bit          pull_near_reset[256];   // accepted as a core reset began: data or poison
  longint      pull_accept_cycle[256];
  int          pull_chunk[256];
  logic [45:0] pull_line[256];

  // ANSWERS SENT AHEAD OF A REQUEST
  int          ahead_armed[256];       // responses still to be sent
  bit          ahead_pending[256];     // taken at the pins, no request yet
  bit          ahead_kind[256];
  longint      ahead_cycle[256];
  int          ahead_taken = 0;
  int          ahead_dropped = 0;

  // MESSAGE LANES
  typedef struct {
    longint due;
    int     id;
    bit     kind;                      // responses: 1 done, 0 retry
    bit     urgent;
    bit     effect;                    // 0: a protocol violation that the block drops
  } message_t;

  message_t    pull_lane[$];
  message_t    rsp_lane[$];
  message_t    pull_current;
  message_t    rsp_current;
  longint      credit_due[$];
  int          credits_held = 0;
  bit          pause_responses = 0;
  bit          pause_pulls = 0;
  bit          stale_hold = 0;          // requests from before a core reset answered only by the test
  longint      reset_fall = -100;
  logic        pull_ready_q = 0;
  longint      pull_ready_rise = -1;   // last cycle in which fab_pull_ready rose

  // COUNTS
  int          requests = 0;
  int          in_use = 0;
  int          data_count = 0;
  int          done_count = 0;
  int          retry_count = 0;
  int          failed_count = 0;
  int          early_done_count = 0;
  int          quarantine_responses = 0;
  int          quarantine_pulls = 0;
  int          stale_data = 0;
  int          last_data_latency = 0;
  int          max_data_latency = 0;
  longint      round_trip_sum = 0;
  int          round_trip_count = 0;
  int          line_requests[longint];
  int          request_homes[$];
  logic [45:0] request_lines[$];

  // HOME MEMORY
  logic [511:0] memory_data[longint];
  logic [63:0]  memory_written[longint];

  initial begin
    fab_req_credit = 0;
    fab_pull_valid = 0;
    fab_pull_id = '0;
    fab_rsp_valid = 0;
    fab_rsp_id = '0;
    fab_rsp_kind = 0;
    foreach (busy[i]) begin
      busy[i] = 0;
      stale[i] = 0;
      manual[i] = 0;
      planned[i] = 0;
      pull_sent[i] = 0;
      pull_taken[i] = 0;
      data_in[i] = 0;
      wrote[i] = 0;
      pull_waiting[i] = 0;
      pull_expect_data[i] = 0;
      pull_poison_only[i] = 0;
      pull_near_reset[i] = 0;
      pull_accept_cycle[i] = 0;
      pull_chunk[i] = -1;
      pull_line[i] = '0;
      line_of[i] = '0;
      chunk_of[i] = -1;
      request_cycle[i] = 0;
      ahead_armed[i] = 0;
      ahead_pending[i] = 0;
      ahead_kind[i] = 0;
      ahead_cycle[i] = 0;
    end
    pull_current = '{due: 0, id: 0, kind: 0, urgent: 0, effect: 0};
    rsp_current = '{due: 0, id: 0, kind: 0, urgent: 0, effect: 0};
  end

  function automatic int pick(int low, int high);
    if (high <= low) return low;
    return low + int'($urandom_range(high - low));
  endfunction

  // TEST INTERFACE
  function automatic int id_of_line(logic [45:0] line);
    if (line_id.exists(longint'(line))) return line_id[longint'(line)];
    return -1;
  endfunction

  function automatic int outstanding();
    int count;
    count = 0;
    foreach (busy[i]) count += int'(busy[i]);
    return count;
  endfunction

  function automatic void force_pull(int id, longint due, bit expect_data = 1);
    message_t message;
    message = '{due: due, id: id, kind: 0, urgent: 1, effect: expect_data};
    pull_lane.push_back(message);
    if (busy[id] && expect_data) begin
      pull_sent[id] = 1;
      planned[id] = 1;
    end
  endfunction

  function automatic void force_response(int id, bit kind, longint due, bit effect = 1);
    message_t message;
    message = '{due: due, id: id, kind: kind, urgent: 1, effect: effect};
    rsp_lane.push_back(message);
    if (busy[id] && effect) planned[id] = 1;
  endfunction

  // A response for an ID that has no request outstanding. The block takes it as the
  // answer to a request on the pins in the same or the next cycle, else drops it.
  function automatic void force_ahead_response(int id, bit kind, longint due);
    message_t message;
    message = '{due: due, id: id, kind: kind, urgent: 1, effect: 0};
    rsp_lane.push_back(message);
    ahead_armed[id]++;
  endfunction

  function automatic void release_hold();
    foreach (busy[i]) begin
      if (busy[i]) plan(i);
    end
  endfunction

  function automatic void release_manual(int id);
    manual[id] = 0;
    planned[id] = 0;
    plan(id);
  endfunction

  // the home gives up requests from before a core reset that the test left unanswered
  function automatic void forget_stale();
    foreach (busy[i]) begin
      if (busy[i] && stale[i]) free(i);
    end
  endfunction

  function automatic void release_credits();
    repeat (credits_held) credit_due.push_back(cycle);
    credits_held = 0;
  endfunction

  // the block drops everything that was in flight: the homes still finish those requests
  function automatic void core_reset();
    foreach (busy[i]) begin
      if (busy[i]) begin
        if (wrote[i] && !stale[i]) scoreboard.apply_to_memory(chunk_of[i]);
        stale[i] = 1;
        manual[i] = 0;
        plan(i);
      end
    end
    in_use = 0;
    pause_responses = 0;
  endfunction

  // PLANNING
  function automatic void plan(int id);
    message_t message;
    int       roll;
    if (!busy[id] || planned[id] || manual[id]) return;
    if (policy.hold && !stale[id]) return;
    if (stale_hold && stale[id]) return;
    if (!pull_sent[id] && !data_in[id]) begin
      roll = int'($urandom_range(99));
      if (stale[id]) begin
        message = '{due: cycle, id: id, kind: 0, urgent: 0, effect: 1};
        pull_lane.push_back(message);
        pull_sent[id] = 1;
      end
      else if (roll < policy.retry_percent) begin
        message = '{due: cycle + policy.retry_delay, id: id, kind: 0, urgent: 0, effect: 1};
        rsp_lane.push_back(message);
      end
      else if (roll < policy.retry_percent + policy.early_done_percent) begin
        message = '{due: cycle + policy.retry_delay, id: id, kind: 1, urgent: 0, effect: 1};
        rsp_lane.push_back(message);
      end
      else begin
        message = '{due: cycle + pick(policy.pull_min, policy.pull_max), id: id, kind: 0, urgent: 0, effect: 1};
        pull_lane.push_back(message);
        pull_sent[id] = 1;
      end
      planned[id] = 1;
    end
    else if (data_in[id]) begin
      longint due;
      due = cycle + (stale[id] ? 1 : pick(policy.done_min, policy.done_max));
      // a message queued for cycle c is on the pins in the cycle after it
      if (!stale[id] && policy.round_trip > 0 && request_cycle[id] + policy.round_trip - 1 > due) begin
        due = request_cycle[id] + policy.round_trip - 1;
      end
      message = '{due: due, id: id, kind: 1, urgent: 0, effect: 1};
      rsp_lane.push_back(message);
      planned[id] = 1;
    end
  endfunction

  function automatic void free(int id);
    busy[id] = 0;
    stale[id] = 0;
    manual[id] = 0;
    planned[id] = 0;
    pull_sent[id] = 0;
    pull_taken[id] = 0;
    data_in[id] = 0;
    wrote[id] = 0;
    if (line_id.exists(longint'(line_of[id])) && line_id[longint'(line_of[id])] == id) begin
      line_id.delete(longint'(line_of[id]));
    end
  endfunction

  // REQUEST
  function automatic void take_request(int id, logic [45:0] line, logic [3:0] home, bit full);
    int     chunk;
    longint key;
    key = longint'(line);
    requests++;
    request_homes.push_back(int'(home));
    request_lines.push_back(line);
    last_progress = cycle;
    if (line_requests.exists(key)) line_requests[key]++;
    else line_requests[key] = 1;
    if (core_down) begin
      fail($sformatf("request id 0x%02h line 0x%0h while the core is in reset or quarantine", id, line));
    end
    if (!credits_ignored) begin
      if (in_use >= credits_limit) begin
        fail($sformatf("request id 0x%02h without a credit: %0d in use, CREDITS %0d", id, in_use, credits_limit));
      end
      in_use++;
    end
    if (policy.credit_hold) credits_held++;
    else credit_due.push_back(cycle + pick(policy.credit_min, policy.credit_max));
    if (home != home_of(line)) begin
      fail($sformatf("request line 0x%0h to home %0d, its hash gives %0d", line, home, home_of(line)));
    end
    if (busy[id]) begin
      fail($sformatf("request id 0x%02h line 0x%0h while the id is held by line 0x%0h", id, line, line_of[id]));
      free(id);
    end
    if (line_id.exists(key)) begin
      fail($sformatf("second outstanding request to line 0x%0h (ids 0x%02h and 0x%02h)", line, line_id[key], id));
    end
    chunk = scoreboard.head_chunk(line);
    if (chunk < 0) begin
      fail($sformatf("request id 0x%02h for line 0x%0h with no pending chunk", id, line));
    end
    else if (full != scoreboard.chunk_full(chunk)) begin
      fail($sformatf("request line 0x%0h full flag %0d, mask 0x%016h", line, full, scoreboard.chunks[chunk].mask));
    end
    busy[id] = 1;
    stale[id] = core_down;
    manual[id] = manual_lines.exists(key);
    planned[id] = 0;
    pull_sent[id] = 0;
    pull_taken[id] = 0;
    data_in[id] = 0;
    wrote[id] = 0;
    line_of[id] = line;
    chunk_of[id] = chunk;
    request_cycle[id] = cycle;
    line_id[key] = id;
    if (ahead_pending[id]) begin
      ahead_pending[id] = 0;
      if (cycle - ahead_cycle[id] <= 1) begin
        ahead_taken++;
        answer(id, ahead_kind[id]);
        return;
      end
      ahead_dropped++;
    end
    plan(id);
  endfunction

  // PULL ACCEPTED
  function automatic void take_pull(message_t message);
    int id;
    id = message.id;
    if (pull_waiting[id]) begin
      fail($sformatf("bench error: second pull of id 0x%02h before its data", id));
    end
    pull_waiting[id] = 1;
    pull_expect_data[id] = message.effect;
    pull_poison_only[id] = quarantine_now;
    pull_near_reset[id] = cycle >= reset_fall - 1 && cycle <= reset_fall + 20;
    pull_accept_cycle[id] = cycle;
    pull_chunk[id] = -1;
    if (busy[id] && message.effect) begin
      pull_taken[id] = 1;
      pull_chunk[id] = chunk_of[id];
      pull_line[id] = line_of[id];
    end
    if (quarantine_now) quarantine_pulls++;
  endfunction

  // DATA
  function automatic void take_data(int id, logic [511:0] data, logic [63:0] mask, bit poison);
    int     latency;
    int     chunk;
    longint key;
    last_progress = cycle;
    data_count++;
    if (!pull_waiting[id]) begin
      fail($sformatf("fab_dat with id 0x%02h that has no pull waiting", id));
      return;
    end
    pull_waiting[id] = 0;
    latency = int'(cycle - pull_accept_cycle[id]);
    last_data_latency = latency;
    if (latency > max_data_latency) max_data_latency = latency;
    if (latency != PULL_LATENCY) begin
      fail($sformatf("fab_dat for id 0x%02h %0d cycles after its pull, expected %0d", id, latency, PULL_LATENCY));
    end
    if (!pull_expect_data[id]) begin
      fail($sformatf("fab_dat for id 0x%02h whose pull must be dropped", id));
      return;
    end
    chunk = pull_chunk[id];
    key = longint'(pull_line[id]);
    if (pull_poison_only[id]) begin
      if (!poison || mask != '0 || data != '0) begin
        fail($sformatf("pull of id 0x%02h in quarantine answered with poison %0d, mask 0x%016h", id, poison, mask));
      end
    end
    else if (poison && (stale[id] || pull_near_reset[id])) begin
      stale_data++;
    end
    else if (chunk >= 0) begin
      if (scoreboard.check_data(chunk, data, mask, poison, $sformatf("fab_dat id 0x%02h", id), id)) begin
        if (!memory_data.exists(key)) begin
          memory_data[key] = '0;
          memory_written[key] = '0;
        end
        for (int j = 0; j < 64; j++) begin
          if (mask[j]) memory_data[key][8 * j +: 8] = data[8 * j +: 8];
        end
        memory_written[key] |= mask;
        if (busy[id] && pull_taken[id]) wrote[id] = 1;
        if (stale[id] || scoreboard.chunks[chunk].dropped) scoreboard.apply_to_memory(chunk);
      end
    end
    if (busy[id] && pull_taken[id]) begin
      data_in[id] = 1;
      planned[id] = 0;
      plan(id);
    end
  endfunction

  // RESPONSE ACCEPTED
  function automatic void take_response(message_t message);
    int id;
    id = message.id;
    if (quarantine_now) quarantine_responses++;
    if (!message.effect && ahead_armed[id] > 0) begin
      ahead_armed[id]--;
      if (busy[id]) fail($sformatf("bench error: response ahead of a request for busy id 0x%02h", id));
      if (ahead_pending[id]) ahead_dropped++;
      ahead_pending[id] = 1;
      ahead_kind[id] = message.kind;
      ahead_cycle[id] = cycle;
      return;
    end
    if (!message.effect) return;
    if (!busy[id]) begin
      fail($sformatf("bench error: response for free id 0x%02h", id));
      return;
    end
    if (stale[id]) begin
      free(id);
      return;
    end
    answer(id, message.kind);
  endfunction

  function automatic void answer(int id, bit kind);
    if (kind == 0) begin
      retry_count++;
      if (chunk_of[id] >= 0 && scoreboard.chunk_retry(chunk_of[id])) failed_count++;
    end
    else begin
      done_count++;
      if (pull_taken[id]) begin
        if (request_cycle[id] >= window_start && request_cycle[id] < window_end) begin
          round_trip_sum += cycle - request_cycle[id];
          round_trip_count++;
        end
        if (chunk_of[id] >= 0) scoreboard.resolve(chunk_of[id], OUTCOME_OK);
      end
      else begin
        early_done_count++;
        if (chunk_of[id] >= 0) scoreboard.resolve(chunk_of[id], OUTCOME_PROTOCOL);
      end
    end
    free(id);
  endfunction

  // LANE PICK: urgent first, then the earliest due
  function automatic int pick_message(ref message_t lane[$]);
    int best;
    best = -1;
    foreach (lane[i]) begin
      if (lane[i].due > cycle) continue;
      if (best < 0) best = i;
      else if (lane[i].urgent && !lane[best].urgent) best = i;
      else if (lane[i].urgent == lane[best].urgent && lane[i].due < lane[best].due) best = i;
    end
    return best;
  endfunction

  // EVERY CYCLE
  always @(posedge clk) begin
    int choice;

    // a request or data word from the random start state would leave a stale request behind
    if (core_outputs_defined()) begin
      if (fab_pull_valid && fab_pull_ready) take_pull(pull_current);
      if (fab_rsp_valid && fab_rsp_ready) take_response(rsp_current);
      if (fab_dat_valid) take_data(int'(fab_dat_id), fab_dat_data, fab_dat_mask, fab_dat_poison);
      if (fab_req_valid) take_request(int'(fab_req_id), fab_req_addr, fab_req_home, fab_req_full);
    end

    if (fab_pull_ready === 1'b1 && pull_ready_q !== 1'b1) pull_ready_rise = cycle;
    pull_ready_q = fab_pull_ready;

    // late pulls
    foreach (pull_waiting[i]) begin
      if (pull_waiting[i] && cycle - pull_accept_cycle[i] > PULL_LIMIT) begin
        pull_waiting[i] = 0;
        if (pull_expect_data[i]) begin
          fail($sformatf("pull of id 0x%02h accepted in cycle %0d not answered within %0d cycles",
                         i, pull_accept_cycle[i], PULL_LIMIT));
        end
      end
    end

    // pull lane
    if (!(fab_pull_valid && !fab_pull_ready)) begin
      choice = pause_pulls ? -1 : pick_message(pull_lane);
      if (choice >= 0) begin
        pull_current = pull_lane[choice];
        pull_lane.delete(choice);
        fab_pull_valid <= 1;
        fab_pull_id <= 8'(pull_current.id);
      end
      else begin
        fab_pull_valid <= 0;
      end
    end

    // response lane
    if (!(fab_rsp_valid && !fab_rsp_ready)) begin
      choice = pause_responses ? -1 : pick_message(rsp_lane);
      if (choice >= 0) begin
        rsp_current = rsp_lane[choice];
        rsp_lane.delete(choice);
        fab_rsp_valid <= 1;
        fab_rsp_id <= 8'(rsp_current.id);
        fab_rsp_kind <= rsp_current.kind;
      end
      else begin
        fab_rsp_valid <= 0;
      end
    end

    // credits, one a cycle
    if (credit_due.size() != 0 && credit_due[0] <= cycle) begin
      void'(credit_due.pop_front());
      fab_req_credit <= 1;
      if (!credits_ignored && in_use > 0) in_use--;
    end
    else begin
      fab_req_credit <= 0;
    end
  end

  // END OF RUN
  function automatic void final_check();
    int pending;
    pending = 0;
    foreach (busy[i]) begin
      if (busy[i]) begin
        pending++;
        if (pending <= 4) fail($sformatf("request id 0x%02h line 0x%0h never finished", i, line_of[i]));
      end
    end
    foreach (scoreboard.memory_data[key]) begin
      if (!memory_data.exists(key)) begin
        fail($sformatf("home memory: line 0x%0h never written", key));
      end
      else if (memory_written[key] != scoreboard.memory_written[key]) begin
        fail($sformatf("home memory: line 0x%0h written bytes 0x%016h, expected 0x%016h",
                       key, memory_written[key], scoreboard.memory_written[key]));
      end
      else begin
        for (int j = 0; j < 64; j++) begin
          if (memory_written[key][j] && memory_data[key][8 * j +: 8] != scoreboard.memory_data[key][8 * j +: 8]) begin
            fail($sformatf("home memory: line 0x%0h byte %0d differs", key, j));
            break;
          end
        end
      end
    end
    foreach (memory_data[key]) begin
      if (!scoreboard.memory_data.exists(key)) fail($sformatf("home memory: line 0x%0h written unexpectedly", key));
    end
  endfunction

endmodule
