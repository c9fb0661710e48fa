// Completion join: transaction pool, join table updates and per-stream ordered completion.
module dws_join
  import dws_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  // MEMORY BIST
  input  dws_bist_t         bist,
  output logic [3:0]        bist_fail,

  // TRANSACTION POOL
  output logic              txn_avail,
  output logic [TXN_W-1:0]  txn_id,
  input  logic              txn_take,

  // INGRESS OPERATIONS
  input  logic              jop_valid,
  input  logic              jop_init,
  input  logic              jop_eop,
  input  logic [TXN_W-1:0]  jop_txn,
  input  logic [7:0]        jop_tag,
  input  logic [5:0]        jop_stream,
  input  logic [6:0]        jop_count,
  output logic              jop_ready,

  // RESPONSE OPERATIONS
  input  logic              jrsp_valid,
  input  logic [TXN_W-1:0]  jrsp_txn,
  input  logic              jrsp_failed,
  input  logic              jrsp_data_err,
  input  logic              jrsp_prot_err,

  // COMPLETION PORT
  output logic              cpl_valid,
  input  logic              cpl_ready,
  output logic [7:0]        cpl_tag,
  output logic [5:0]        cpl_stream,
  output logic [1:0]        cpl_status,

  output logic              evt_completion,
  output logic              txn_open
);

  localparam int MACROS = 4;

  typedef struct packed {
    logic [31:0] reserved;
    logic        prot_err;
    logic        data_err;
    logic        failed;
    logic        eop;
    logic [6:0]  returned;
    logic [6:0]  expected;
    logic [5:0]  stream;
    logic [7:0]  tag;
  } join_entry_t;

  // LOCAL RESET
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // FIRST SET BIT
  function automatic logic [7:0] first_of_8(input logic [7:0] vector);
    logic [7:0] taken;
    taken[0] = 1'b0;
    for (int i = 1; i < 8; i++) begin
      taken[i] = taken[i-1] | vector[i-1];
    end
    return vector & ~taken;
  endfunction

  function automatic logic [3:0] first_of_4(input logic [3:0] vector);
    return vector & ~{|vector[2:0], |vector[1:0], vector[0], 1'b0};
  endfunction

  function automatic logic [15:0] first_of_16(input logic [15:0] vector);
    logic [3:0]  group_any;
    logic [3:0]  group_first;
    logic [15:0] result;
    for (int g = 0; g < 4; g++) begin
      group_any[g] = |vector[4*g +: 4];
    end
    group_first = first_of_4(group_any);
    for (int g = 0; g < 4; g++) begin
      result[4*g +: 4] = {4{group_first[g]}} & first_of_4(vector[4*g +: 4]);
    end
    return result;
  endfunction

  function automatic logic [63:0] first_of_64(input logic [63:0] vector);
    logic [7:0]  group_any;
    logic [7:0]  group_first;
    logic [63:0] result;
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |vector[8*g +: 8];
    end
    group_first = first_of_8(group_any);
    for (int g = 0; g < 8; g++) begin
      result[8*g +: 8] = {8{group_first[g]}} & first_of_8(vector[8*g +: 8]);
    end
    return result;
  endfunction

  function automatic logic [TXNS-1:0] first_of_256(input logic [TXNS-1:0] vector);
    logic [15:0]     group_any;
    logic [15:0]     group_first;
    logic [TXNS-1:0] result;
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |vector[16*g +: 16];
    end
    group_first = first_of_16(group_any);
    for (int g = 0; g < 16; g++) begin
      result[16*g +: 16] = {16{group_first[g]}} & first_of_16(vector[16*g +: 16]);
    end
    return result;
  endfunction

  function automatic logic [TXN_W-1:0] index_of_256(input logic [TXNS-1:0] onehot);
    logic [TXN_W-1:0] index;
    index = '0;
    for (int t = 0; t < TXNS; t++) begin
      index = index | ({TXN_W{onehot[t]}} & TXN_W'(t));
    end
    return index;
  endfunction

  // TRANSACTION POOL
  // Two IDs are kept ready (offered and spare), both out of the free vector, so the
  // search runs on flops alone and a take only moves the spare up.
  logic [TXNS-1:0]  txn_free;
  logic [TXNS-1:0]  search_onehot;
  logic [TXN_W-1:0] search_id;
  logic             search_found;
  logic             search_used;
  logic             need_id;
  logic             spare_valid;
  logic [TXN_W-1:0] spare_id;
  logic             release_valid;
  logic [TXN_W-1:0] release_txn;
  logic [TXNS-1:0]  release_onehot;

  assign search_onehot = first_of_256(txn_free);
  assign search_id = index_of_256(search_onehot);
  assign search_found = |txn_free;
  assign need_id = !txn_avail | txn_take;
  assign search_used = search_found & (need_id | !spare_valid);

  always_comb begin
    for (int t = 0; t < TXNS; t++) begin
      release_onehot[t] = release_valid & (release_txn == TXN_W'(t));
    end
  end

  // POOL CLOCKS
  // The pool is still while both IDs are held and nothing is taken or released.
  // The free vector is clocked in groups of 16 by the group of the released ID.
  logic pool_search;
  logic pool_clk;

  assign pool_search = need_id | !spare_valid;

  dws_clock_gate u_pool_gate (
    .clk     (clk),
    .en      (rst_q | pool_search | release_valid),
    .test_en (scan_en),
    .gclk    (pool_clk)
  );

  for (genvar g = 0; g < TXNS / 16; g++) begin : gen_free_group
    logic        group_clk;
    logic [15:0] free_q;

    dws_clock_gate u_free_gate (
      .clk     (clk),
      .en      (rst_q | pool_search | (release_valid & (release_txn[TXN_W-1:4] == 4'(g)))),
      .test_en (scan_en),
      .gclk    (group_clk)
    );

    always_ff @(posedge group_clk) begin
      if (rst_q) begin
        free_q <= '1;
      end else begin
        free_q <= (free_q & ~({16{search_used}} & search_onehot[16*g +: 16])) | release_onehot[16*g +: 16];
      end
    end

    assign txn_free[16*g +: 16] = free_q;
  end

  always_ff @(posedge pool_clk) begin
    if (rst_q) begin
      txn_avail <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (need_id) begin
        txn_avail <= spare_valid | search_found;
        spare_valid <= spare_valid & search_found;
      end else if (!spare_valid) begin
        spare_valid <= search_found;
      end
    end
  end

  always_ff @(posedge pool_clk) begin
    if (need_id) begin
      txn_id <= spare_valid ? spare_id : search_id;
    end
    if (need_id ? spare_valid : !spare_valid) begin
      spare_id <= search_id;
    end
  end

  // STAGE A: OPERATION SELECT
  // A response owns its macro for the cycle. An ingress op that has already waited
  // a cycle takes the macro instead, and the response then waits in the held slot,
  // where the next response of the same transaction joins it (up to two chunks
  // in one update). A burst's dones come back to back on one macro, so without
  // this an ingress op on that macro would wait for the whole run of dones.
  logic              held_valid;
  logic [TXN_W-1:0]  held_txn;
  logic [1:0]        held_count;
  logic              held_failed;
  logic              held_data_err;
  logic              held_prot_err;
  logic              jop_waited;
  logic              combine;
  logic              rsp_valid;
  logic [TXN_W-1:0]  rsp_txn;
  logic [1:0]        rsp_count;
  logic              rsp_failed;
  logic              rsp_data_err;
  logic              rsp_prot_err;
  logic              rsp_conflict;
  logic              jop_first;
  logic              rsp_issue;
  logic              jop_fire;
  logic [MACROS-1:0] macro_ren;
  logic [5:0]        macro_raddr [MACROS];

  assign combine = held_valid & jrsp_valid & (held_txn == jrsp_txn);
  assign rsp_valid = held_valid | jrsp_valid;
  assign rsp_txn = held_valid ? held_txn : jrsp_txn;
  assign rsp_count = held_valid ? (held_count + 2'(combine)) : 2'd1;
  assign rsp_failed = held_valid ? (held_failed | (combine & jrsp_failed)) : jrsp_failed;
  assign rsp_data_err = held_valid ? (held_data_err | (combine & jrsp_data_err)) : jrsp_data_err;
  assign rsp_prot_err = held_valid ? (held_prot_err | (combine & jrsp_prot_err)) : jrsp_prot_err;

  // The waiting op wins when the response it displaces has a place in the held slot.
  // A new response in that cycle would need a second place, so it keeps the macro.
  assign rsp_conflict = rsp_valid & (rsp_txn[1:0] == jop_txn[1:0]);
  assign jop_first = jop_valid & jop_waited & rsp_conflict & (!held_valid | ((held_count == 2'd1) & !jrsp_valid));
  assign jop_ready = !rsp_conflict | jop_first;
  assign jop_fire = jop_valid & jop_ready;
  assign rsp_issue = rsp_valid & !jop_first;

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      macro_ren[m] = (rsp_issue & (rsp_txn[1:0] == 2'(m))) | (jop_fire & !jop_init & (jop_txn[1:0] == 2'(m)));
      macro_raddr[m] = (rsp_issue & (rsp_txn[1:0] == 2'(m))) ? rsp_txn[7:2] : jop_txn[7:2];
    end
  end

  logic held_keep;
  logic held_take_new;
  logic held_clk;

  assign held_keep = jop_first & held_valid;
  assign held_take_new = (jop_first & !held_valid) | (!jop_first & held_valid & jrsp_valid & !combine);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      held_valid <= 1'b0;
      jop_waited <= 1'b0;
    end else begin
      held_valid <= held_keep | held_take_new;
      jop_waited <= jop_valid & !jop_ready;
    end
  end

  dws_clock_gate u_held_gate (
    .clk     (clk),
    .en      (held_keep | held_take_new),
    .test_en (scan_en),
    .gclk    (held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (held_keep) begin
      held_count <= rsp_count;
      held_failed <= rsp_failed;
      held_data_err <= rsp_data_err;
      held_prot_err <= rsp_prot_err;
    end else begin
      held_txn <= jrsp_txn;
      held_count <= 2'd1;
      held_failed <= jrsp_failed;
      held_data_err <= jrsp_data_err;
      held_prot_err <= jrsp_prot_err;
    end
  end

  // STAGE B REGISTERS
  logic             rb_valid;
  logic [TXN_W-1:0] rb_txn;
  logic [1:0]       rb_count;
  logic             rb_failed;
  logic             rb_data_err;
  logic             rb_prot_err;
  logic             jb_valid;
  logic             jb_init;
  logic             jb_eop;
  logic [TXN_W-1:0] jb_txn;
  logic [7:0]       jb_tag;
  logic [5:0]       jb_stream;
  logic [6:0]       jb_count;
  logic             rb_clk;
  logic             jb_clk;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      rb_valid <= 1'b0;
      jb_valid <= 1'b0;
    end else begin
      rb_valid <= rsp_issue;
      jb_valid <= jop_fire;
    end
  end

  dws_clock_gate u_rb_gate (
    .clk     (clk),
    .en      (rsp_issue),
    .test_en (scan_en),
    .gclk    (rb_clk)
  );

  always_ff @(posedge rb_clk) begin
    rb_txn <= rsp_txn;
    rb_count <= rsp_count;
    rb_failed <= rsp_failed;
    rb_data_err <= rsp_data_err;
    rb_prot_err <= rsp_prot_err;
  end

  dws_clock_gate u_jb_gate (
    .clk     (clk),
    .en      (jop_fire),
    .test_en (scan_en),
    .gclk    (jb_clk)
  );

  always_ff @(posedge jb_clk) begin
    jb_init <= jop_init;
    jb_eop <= jop_eop;
    jb_txn <= jop_txn;
    jb_tag <= jop_tag;
    jb_stream <= jop_stream;
    jb_count <= jop_count;
  end

  // JOIN TABLE MACROS
  logic [63:0]       macro_rdata [MACROS];
  logic [MACROS-1:0] macro_wen;
  logic [5:0]        macro_waddr [MACROS];
  logic [63:0]       macro_wdata [MACROS];

  for (genvar m = 0; m < MACROS; m++) begin : gen_rf
    dws_rf_64x64 u_rf (
      .clk       (clk),
      .scan_en   (scan_en),
      .bist      (bist),
      .bist_fail (bist_fail[m]),
      .ren       (macro_ren[m]),
      .raddr     (macro_raddr[m]),
      .rdata     (macro_rdata[m]),
      .wen       (macro_wen[m]),
      .waddr     (macro_waddr[m]),
      .wdata     (macro_wdata[m])
    );
  end

  // STAGE B: MERGE
  // A read issued in the cycle of a write to the same word returns the old word,
  // so the write of the previous cycle is forwarded.
  logic             fr_valid;
  logic [TXN_W-1:0] fr_txn;
  join_entry_t      fr_entry;
  logic             fj_valid;
  logic [TXN_W-1:0] fj_txn;
  join_entry_t      fj_entry;
  join_entry_t      rb_base;
  join_entry_t      jb_base;
  join_entry_t      rb_entry;
  join_entry_t      jb_entry;

  always_comb begin
    if (fr_valid & (fr_txn == rb_txn)) begin
      rb_base = fr_entry;
    end else if (fj_valid & (fj_txn == rb_txn)) begin
      rb_base = fj_entry;
    end else begin
      rb_base = macro_rdata[rb_txn[1:0]];
    end
    rb_entry = rb_base;
    rb_entry.returned = rb_base.returned + 7'(rb_count);
    rb_entry.failed = rb_base.failed | rb_failed;
    rb_entry.data_err = rb_base.data_err | rb_data_err;
    rb_entry.prot_err = rb_base.prot_err | rb_prot_err;
  end

  always_comb begin
    if (fr_valid & (fr_txn == jb_txn)) begin
      jb_base = fr_entry;
    end else if (fj_valid & (fj_txn == jb_txn)) begin
      jb_base = fj_entry;
    end else begin
      jb_base = macro_rdata[jb_txn[1:0]];
    end
    jb_entry = jb_base;
    if (jb_init) begin
      jb_entry = '0;
      jb_entry.tag = jb_tag;
      jb_entry.stream = jb_stream;
    end
    if (jb_eop) begin
      jb_entry.expected = jb_count;
      jb_entry.eop = 1'b1;
    end
  end

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      macro_wen[m] = (rb_valid & (rb_txn[1:0] == 2'(m))) | (jb_valid & (jb_txn[1:0] == 2'(m)));
      if (rb_valid & (rb_txn[1:0] == 2'(m))) begin
        macro_waddr[m] = rb_txn[7:2];
        macro_wdata[m] = rb_entry;
      end else begin
        macro_waddr[m] = jb_txn[7:2];
        macro_wdata[m] = jb_entry;
      end
    end
  end

  logic fr_clk;
  logic fj_clk;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      fr_valid <= 1'b0;
      fj_valid <= 1'b0;
    end else begin
      fr_valid <= rb_valid;
      fj_valid <= jb_valid;
    end
  end

  dws_clock_gate u_fr_gate (
    .clk     (clk),
    .en      (rb_valid),
    .test_en (scan_en),
    .gclk    (fr_clk)
  );

  always_ff @(posedge fr_clk) begin
    fr_txn <= rb_txn;
    fr_entry <= rb_entry;
  end

  dws_clock_gate u_fj_gate (
    .clk     (clk),
    .en      (jb_valid),
    .test_en (scan_en),
    .gclk    (fj_clk)
  );

  always_ff @(posedge fj_clk) begin
    fj_txn <= jb_txn;
    fj_entry <= jb_entry;
  end

  // COMPLETION CHECK
  function automatic logic [1:0] status_of(input logic prot_err, input logic data_err, input logic failed);
    if (prot_err) begin
      return 2'd3;
    end else if (data_err) begin
      return 2'd2;
    end else if (failed) begin
      return 2'd1;
    end
    return 2'd0;
  endfunction

  // Port 0 carries response operations, port 1 ingress operations.
  logic             c_valid [2];
  logic [TXN_W-1:0] c_txn [2];
  logic [5:0]       c_stream [2];
  logic [7:0]       c_tag [2];
  logic [1:0]       c_status [2];
  logic             rb_complete;
  logic             jb_complete;
  logic             c_clk [2];

  assign rb_complete = rb_valid & rb_entry.eop & (rb_entry.returned == rb_entry.expected);
  assign jb_complete = jb_valid & jb_entry.eop & (jb_entry.returned == jb_entry.expected);

  logic             complete [2];
  logic [TXN_W-1:0] complete_txn [2];
  join_entry_t      complete_entry [2];

  assign complete[0] = rb_complete;
  assign complete[1] = jb_complete;
  assign complete_txn[0] = rb_txn;
  assign complete_txn[1] = jb_txn;
  assign complete_entry[0] = rb_entry;
  assign complete_entry[1] = jb_entry;

  for (genvar p = 0; p < 2; p++) begin : gen_complete
    logic             valid_q;
    logic [TXN_W-1:0] txn_q;
    logic [5:0]       stream_q;
    logic [7:0]       tag_q;
    logic [1:0]       status_q;

    always_ff @(posedge clk) begin
      if (rst_q) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= complete[p];
      end
    end

    dws_clock_gate u_complete_gate (
      .clk     (clk),
      .en      (complete[p]),
      .test_en (scan_en),
      .gclk    (c_clk[p])
    );

    always_ff @(posedge c_clk[p]) begin
      txn_q <= complete_txn[p];
      stream_q <= complete_entry[p].stream;
      tag_q <= complete_entry[p].tag;
      status_q <= status_of(complete_entry[p].prot_err, complete_entry[p].data_err, complete_entry[p].failed);
    end

    assign c_valid[p] = valid_q;
    assign c_txn[p] = txn_q;
    assign c_stream[p] = stream_q;
    assign c_tag[p] = tag_q;
    assign c_status[p] = status_q;
  end

  // STREAM LISTS
  logic [STREAMS-1:0] stream_valid;
  logic [STREAMS-1:0] head_done;
  logic [TXN_W-1:0]   head [STREAMS];
  logic [TXN_W-1:0]   tail [STREAMS];
  logic [7:0]         head_tag [STREAMS];
  logic [1:0]         head_status [STREAMS];

  logic [TXN_W-1:0]   txn_next [TXNS];
  logic [TXNS-1:0]    txn_done;
  logic [7:0]         txn_tag [TXNS];
  logic [1:0]         txn_status [TXNS];

  // SELECT
  // A stream that has just sent sits out two cycles: one to read its next pointer,
  // one to read the next transaction's record. It is also held back while its own
  // completion is in the port or skid register and in the cycle after its handshake,
  // so that two handshakes of one stream are at least 3 cycles apart.
  logic               look_valid;
  logic [5:0]         look_stream;
  logic [TXN_W-1:0]   look_txn;
  logic               move_valid;
  logic [5:0]         move_stream;
  logic [TXN_W-1:0]   move_txn;
  logic [TXN_W-1:0]   move_next;
  logic               move_last;
  logic [STREAMS-1:0] eligible;
  logic [STREAMS-1:0] above_last;
  logic [STREAMS-1:0] eligible_upper;
  logic [STREAMS-1:0] select;
  logic               src_valid;
  logic               src_fire;
  logic               skid_valid;
  logic [5:0]         src_stream;
  logic [7:0]         src_tag;
  logic [1:0]         src_status;
  logic [TXN_W-1:0]   src_txn;
  logic [5:0]         out_stream;     // copy of cpl_stream
  logic [5:0]         skid_stream;
  logic [5:0]         taken_stream;   // stream of the last handshake
  logic [STREAMS-1:0] at_port;

  // evt_completion marks a handshake in the previous cycle.
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      at_port[s] = (cpl_valid & (out_stream == 6'(s))) | (skid_valid & (skid_stream == 6'(s))) | (evt_completion & (taken_stream == 6'(s)));
    end
  end

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      eligible[s] = stream_valid[s] & head_done[s] & !(look_valid & (look_stream == 6'(s))) & !(move_valid & (move_stream == 6'(s))) & !at_port[s];
    end
  end

  assign eligible_upper = eligible & above_last;
  assign select = (|eligible_upper) ? first_of_64(eligible_upper) : first_of_64(eligible);
  assign src_valid = |eligible;
  assign src_fire = src_valid & !skid_valid;

  always_comb begin
    src_stream = '0;
    src_tag = '0;
    src_status = '0;
    src_txn = '0;
    for (int s = 0; s < STREAMS; s++) begin
      src_stream = src_stream | ({6{select[s]}} & 6'(s));
      src_tag = src_tag | ({8{select[s]}} & head_tag[s]);
      src_status = src_status | ({2{select[s]}} & head_status[s]);
      src_txn = src_txn | ({TXN_W{select[s]}} & head[s]);
    end
  end

  logic select_clk;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      look_valid <= 1'b0;
    end else begin
      look_valid <= src_fire;
    end
  end

  dws_clock_gate u_select_gate (
    .clk     (clk),
    .en      (rst_q | src_fire),
    .test_en (scan_en),
    .gclk    (select_clk)
  );

  always_ff @(posedge select_clk) begin
    if (rst_q) begin
      above_last <= '0;
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        above_last[s] <= |(select & ((64'd1 << s) - 64'd1));
      end
    end
  end

  always_ff @(posedge select_clk) begin
    look_stream <= src_stream;
    look_txn <= src_txn;
  end

  // NEXT POINTER
  // A transaction appended to the stream in this cycle becomes the successor
  // directly, because its link is written only at the end of the cycle.
  logic append;
  logic look_last;
  logic look_append;

  assign append = jb_valid & jb_init;
  assign look_last = (tail[look_stream] == look_txn);
  assign look_append = append & (jb_stream == look_stream);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      move_valid <= 1'b0;
    end else begin
      move_valid <= look_valid;
    end
  end

  logic move_clk;

  dws_clock_gate u_move_gate (
    .clk     (clk),
    .en      (look_valid),
    .test_en (scan_en),
    .gclk    (move_clk)
  );

  always_ff @(posedge move_clk) begin
    move_stream <= look_stream;
    move_txn <= look_txn;
    move_next <= (look_last & look_append) ? jb_txn : txn_next[look_txn];
    move_last <= look_last & !look_append;
  end

  // ADVANCE
  logic       move_next_done;
  logic [7:0] move_next_tag;
  logic [1:0] move_next_status;

  always_comb begin
    move_next_done = txn_done[move_next];
    move_next_tag = txn_tag[move_next];
    move_next_status = txn_status[move_next];
    for (int p = 0; p < 2; p++) begin
      if (c_valid[p] & (c_txn[p] == move_next)) begin
        move_next_done = 1'b1;
        move_next_tag = c_tag[p];
        move_next_status = c_status[p];
      end
    end
  end

  assign release_valid = move_valid;
  assign release_txn = move_txn;

  // COMPLETION AT A HEAD
  // The head compare is registered and applied one cycle later. A head that moves to
  // the completed transaction in between takes the done from the record write.
  logic       head_hit [2];
  logic [5:0] hit_stream [2];
  logic [7:0] hit_tag [2];
  logic [1:0] hit_status [2];

  for (genvar p = 0; p < 2; p++) begin : gen_head_hit
    logic       valid_q;
    logic [5:0] stream_q;
    logic [7:0] tag_q;
    logic [1:0] status_q;
    logic       hit_clk;

    always_ff @(posedge clk) begin
      if (rst_q) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= c_valid[p] & stream_valid[c_stream[p]] & (head[c_stream[p]] == c_txn[p]);
      end
    end

    dws_clock_gate u_hit_gate (
      .clk     (clk),
      .en      (c_valid[p]),
      .test_en (scan_en),
      .gclk    (hit_clk)
    );

    always_ff @(posedge hit_clk) begin
      stream_q <= c_stream[p];
      tag_q <= c_tag[p];
      status_q <= c_status[p];
    end

    assign head_hit[p] = valid_q;
    assign hit_stream[p] = stream_q;
    assign hit_tag[p] = tag_q;
    assign hit_status[p] = status_q;
  end

  // APPEND
  logic             append_link;
  logic [TXN_W-1:0] append_tail;

  assign append_tail = tail[jb_stream];
  assign append_link = append & stream_valid[jb_stream] & !(move_valid & move_last & (move_stream == jb_stream));

  // STREAM AND TRANSACTION CLOCKS
  // The stream and transaction gates sit behind two gates of their own, so that the
  // clock tree to those 320 gates stops while no completion or append is under way.
  // Each enable covers every enable behind it and is taken from registers.
  logic streams_clk;
  logic txns_clk;

  dws_clock_gate u_streams_gate (
    .clk     (clk),
    .en      (rst_q | jb_valid | move_valid | head_hit[0] | head_hit[1]),
    .test_en (scan_en),
    .gclk    (streams_clk)
  );

  dws_clock_gate u_txns_gate (
    .clk     (clk),
    .en      (jb_valid | c_valid[0] | c_valid[1]),
    .test_en (scan_en),
    .gclk    (txns_clk)
  );

  // STREAM UPDATE
  for (genvar s = 0; s < STREAMS; s++) begin : gen_stream
    logic appended;
    logic advanced;
    logic emptied;
    logic new_head;
    logic completed [2];
    logic stream_clk;

    assign appended = append & (jb_stream == 6'(s));
    assign advanced = move_valid & (move_stream == 6'(s));
    assign emptied = advanced & move_last;
    assign new_head = appended & (!stream_valid[s] | emptied);
    assign completed[0] = head_hit[0] & (hit_stream[0] == 6'(s));
    assign completed[1] = head_hit[1] & (hit_stream[1] == 6'(s));

    logic valid_q;
    logic done_q;

    dws_clock_gate u_stream_gate (
      .clk     (streams_clk),
      .en      (rst_q | appended | advanced | completed[0] | completed[1]),
      .test_en (scan_en),
      .gclk    (stream_clk)
    );

    always_ff @(posedge stream_clk) begin
      if (rst_q) begin
        valid_q <= 1'b0;
        done_q <= 1'b0;
      end else begin
        if (appended) begin
          valid_q <= 1'b1;
        end else if (emptied) begin
          valid_q <= 1'b0;
        end
        if (new_head) begin
          done_q <= 1'b0;
        end else if (advanced & !move_last) begin
          done_q <= move_next_done;
        end else if (completed[0] | completed[1]) begin
          done_q <= 1'b1;
        end else if (advanced) begin
          done_q <= 1'b0;
        end
      end
    end

    assign stream_valid[s] = valid_q;
    assign head_done[s] = done_q;

    logic [TXN_W-1:0] head_q;
    logic [TXN_W-1:0] tail_q;
    logic [7:0]       head_tag_q;
    logic [1:0]       head_status_q;

    always_ff @(posedge stream_clk) begin
      if (appended) begin
        tail_q <= jb_txn;
      end
      if (new_head) begin
        head_q <= jb_txn;
      end else if (advanced & !move_last) begin
        head_q <= move_next;
        head_tag_q <= move_next_tag;
        head_status_q <= move_next_status;
      end else if (completed[0]) begin
        head_tag_q <= hit_tag[0];
        head_status_q <= hit_status[0];
      end else if (completed[1]) begin
        head_tag_q <= hit_tag[1];
        head_status_q <= hit_status[1];
      end
    end

    assign head[s] = head_q;
    assign tail[s] = tail_q;
    assign head_tag[s] = head_tag_q;
    assign head_status[s] = head_status_q;
  end

  // TRANSACTION RECORDS
  for (genvar t = 0; t < TXNS; t++) begin : gen_txn
    logic linked;
    logic opened;
    logic finished [2];
    logic txn_clk;

    assign linked = append_link & (append_tail == TXN_W'(t));
    assign opened = append & (jb_txn == TXN_W'(t));
    assign finished[0] = c_valid[0] & (c_txn[0] == TXN_W'(t));
    assign finished[1] = c_valid[1] & (c_txn[1] == TXN_W'(t));

    dws_clock_gate u_txn_gate (
      .clk     (txns_clk),
      .en      (linked | opened | finished[0] | finished[1]),
      .test_en (scan_en),
      .gclk    (txn_clk)
    );

    logic [TXN_W-1:0] next_q;
    logic             done_q;
    logic [7:0]       tag_q;
    logic [1:0]       status_q;

    always_ff @(posedge txn_clk) begin
      if (linked) begin
        next_q <= jb_txn;
      end
      if (finished[0]) begin
        done_q <= 1'b1;
        tag_q <= c_tag[0];
        status_q <= c_status[0];
      end else if (finished[1]) begin
        done_q <= 1'b1;
        tag_q <= c_tag[1];
        status_q <= c_status[1];
      end else if (opened) begin
        done_q <= 1'b0;
      end
    end

    assign txn_next[t] = next_q;
    assign txn_done[t] = done_q;
    assign txn_tag[t] = tag_q;
    assign txn_status[t] = status_q;
  end

  // COMPLETION PORT
  // cpl_ready goes straight to the load enables of the port registers, their copy and
  // the skid register, and the stream select sees only registered port state.
  logic       out_free;
  logic [7:0] skid_tag;
  logic [1:0] skid_status;

  assign out_free = !cpl_valid | cpl_ready;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      cpl_valid <= 1'b0;
      skid_valid <= 1'b0;
      evt_completion <= 1'b0;
    end else begin
      if (out_free) begin
        cpl_valid <= skid_valid | src_fire;
      end
      if (skid_valid & out_free) begin
        skid_valid <= 1'b0;
      end else if (src_fire & !out_free) begin
        skid_valid <= 1'b1;
      end
      evt_completion <= cpl_valid & cpl_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      if (skid_valid) begin
        cpl_tag <= skid_tag;
        cpl_stream <= skid_stream;
        out_stream <= skid_stream;
      end else if (src_fire) begin
        cpl_tag <= src_tag;
        cpl_stream <= src_stream;
        out_stream <= src_stream;
      end
    end
  end

  // LAST HANDSHAKE
  logic taken_clk;

  dws_clock_gate u_taken_gate (
    .clk     (clk),
    .en      (cpl_valid),
    .test_en (scan_en),
    .gclk    (taken_clk)
  );

  always_ff @(posedge taken_clk) begin
    taken_stream <= out_stream;
  end

  // The status is reset so that the port is known before the first completion.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      cpl_status <= 2'd0;
    end else if (out_free) begin
      if (skid_valid) begin
        cpl_status <= skid_status;
      end else if (src_fire) begin
        cpl_status <= src_status;
      end
    end
  end

  always_ff @(posedge select_clk) begin
    if (src_fire & !out_free) begin
      skid_tag <= src_tag;
      skid_stream <= src_stream;
      skid_status <= src_status;
    end
  end

  // IDLE
  logic [8:0] txns_in_use;

  always_ff @(posedge pool_clk) begin
    if (rst_q) begin
      txns_in_use <= '0;
    end else begin
      txns_in_use <= txns_in_use + 9'(txn_take) - 9'(release_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      txn_open <= 1'b0;
    end else begin
      txn_open <= (txns_in_use != 9'd0) | cpl_valid | skid_valid;
    end
  end

endmodule
