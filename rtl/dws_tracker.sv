// Per-home line queues and tracker entries with the one-cycle S5 compare and allocate.
module dws_tracker
  import dws_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst,
  input  logic                                      scan_en,

  // PUSH FROM S4
  input  logic                                      push_valid,
  input  logic [HOME_W-1:0]                         push_home,
  input  logic [LINE_W-1:0]                         push_line,
  input  logic [ADDR_W-1:0]                         push_addr,
  input  logic                                      push_full,
  output logic [HOMES-1:0]                          queue_full,

  // RESPONSE DECISIONS
  input  logic                                      rsp_free_valid,
  input  logic [HOME_W-1:0]                         rsp_free_home,
  input  logic [ENTRY_W-1:0]                        rsp_free_entry,
  input  logic                                      rsp_ready_valid,
  input  logic [HOME_W-1:0]                         rsp_ready_home,
  input  logic [ENTRY_W-1:0]                        rsp_ready_entry,
  input  logic                                      free_next_valid,  // J2 decision, free in the next cycle
  input  logic [HOME_W-1:0]                         free_next_home,

  // GRANT FROM R1
  input  logic                                      grant_valid,
  input  logic [HOME_W-1:0]                         grant_home,
  input  logic [ENTRY_W-1:0]                        grant_entry,

  // ENTRIES FOR R0
  output logic [HOMES*TRACKERS_PER_HOME-1:0]        entry_ready,
  output logic [HOMES*TRACKERS_PER_HOME*ADDR_W-1:0] entry_addr,
  output logic [HOMES*TRACKERS_PER_HOME*LINE_W-1:0] entry_line,
  output logic [HOMES*TRACKERS_PER_HOME-1:0]        entry_full
);

  localparam int T = TRACKERS_PER_HOME;
  localparam int COUNT_W = $clog2(QUEUE_DEPTH + 1);

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] WAIT = 2'd1;
  localparam logic [1:0] READY = 2'd2;
  localparam logic [1:0] ISSUED = 2'd3;

  function automatic logic [T-1:0] first_of(input logic [T-1:0] vector);
    logic [T-1:0] taken;
    taken[0] = 1'b0;
    for (int i = 1; i < T; i++) begin
      taken[i] = taken[i-1] | vector[i-1];
    end
    return vector & ~taken;
  endfunction

  // LOCAL RESET
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  for (genvar h = 0; h < HOMES; h++) begin : gen_home

    // HOME EVENTS
    logic         push_here;
    logic [T-1:0] freed;
    logic [T-1:0] retried;
    logic [T-1:0] granted;
    logic         home_clk;

    assign push_here = push_valid & (push_home == HOME_W'(h));

    always_comb begin
      for (int e = 0; e < T; e++) begin
        freed[e] = rsp_free_valid & (rsp_free_home == HOME_W'(h)) & (rsp_free_entry == ENTRY_W'(e));
        retried[e] = rsp_ready_valid & (rsp_ready_home == HOME_W'(h)) & (rsp_ready_entry == ENTRY_W'(e));
        granted[e] = grant_valid & (grant_home == HOME_W'(h)) & (grant_entry == ENTRY_W'(e));
      end
    end

    // QUEUE
    // Slot 0 is always the head, so the compare reads it without a multiplexer. A
    // pop moves the other slots down, and a push fills the first empty slot.
    logic [ADDR_W-1:0]  slot_addr [QUEUE_DEPTH];
    logic [LINE_W-1:0]  slot_line [QUEUE_DEPTH];
    logic               slot_full [QUEUE_DEPTH];
    logic [COUNT_W-1:0] count;
    logic [COUNT_W-1:0] count_next;
    logic [COUNT_W-1:0] write_slot;
    logic               head_valid;
    logic               pop;

    assign write_slot = count - COUNT_W'(pop);
    assign count_next = count + COUNT_W'(push_here) - COUNT_W'(pop);

    for (genvar s = 0; s < QUEUE_DEPTH; s++) begin : gen_slot
      logic              take_push;
      logic              take_shift;
      logic              slot_clk;
      logic [ADDR_W-1:0] addr_q;
      logic [LINE_W-1:0] line_q;
      logic              full_q;

      assign take_push = push_here & (write_slot == COUNT_W'(s));
      assign take_shift = pop & (COUNT_W'(s + 1) < count);

      dws_clock_gate u_slot_gate (
        .clk     (home_clk),
        .en      (take_push | take_shift),
        .test_en (scan_en),
        .gclk    (slot_clk)
      );

      if (s == QUEUE_DEPTH - 1) begin : gen_top
        always_ff @(posedge slot_clk) begin
          addr_q <= push_addr;
          line_q <= push_line;
          full_q <= push_full;
        end
      end else begin : gen_shift
        always_ff @(posedge slot_clk) begin
          if (take_push) begin
            addr_q <= push_addr;
            line_q <= push_line;
            full_q <= push_full;
          end else begin
            addr_q <= slot_addr[s + 1];
            line_q <= slot_line[s + 1];
            full_q <= slot_full[s + 1];
          end
        end
      end

      assign slot_addr[s] = addr_q;
      assign slot_line[s] = line_q;
      assign slot_full[s] = full_q;
    end

    // QUEUE HEAD
    logic [ADDR_W-1:0] head_addr;
    logic [LINE_W-1:0] head_line;
    logic              head_full;

    assign head_addr = slot_addr[0];
    assign head_line = slot_line[0];
    assign head_full = slot_full[0];

    // ENTRY STATE
    logic [1:0]         state [T];
    logic [ADDR_W-1:0]  addr [T];
    logic [LINE_W-1:0]  line [T];
    logic               full [T];
    logic [ENTRY_W-1:0] dependency [T];
    logic [T-1:0]       valid;
    logic [T-1:0]       waiting;
    logic [T-1:0]       has_waiter;
    logic [T-1:0]       released;
    logic [T-1:0]       valid_next;

    // An entry is the tail of its line while no waiting entry depends on it, so the
    // tail needs no flop of its own and the compare never updates an older entry.
    always_comb begin
      for (int e = 0; e < T; e++) begin
        valid[e] = (state[e] != FREE);
        waiting[e] = (state[e] == WAIT);
      end
      for (int e = 0; e < T; e++) begin
        has_waiter[e] = 1'b0;
        released[e] = 1'b0;
        for (int w = 0; w < T; w++) begin
          has_waiter[e] = has_waiter[e] | (waiting[w] & (dependency[w] == ENTRY_W'(e)));
          released[e] = released[e] | (freed[w] & (dependency[e] == ENTRY_W'(w)));
        end
        released[e] = released[e] & waiting[e];
      end
    end

    // S5 COMPARE
    logic [T-1:0]       match;
    logic               any_match;
    logic [ENTRY_W-1:0] match_index;

    always_comb begin
      for (int e = 0; e < T; e++) begin
        match[e] = valid[e] & !has_waiter[e] & !freed[e] & (addr[e] == head_addr);
      end
      any_match = |match;
      match_index = '0;
      for (int e = 0; e < T; e++) begin
        match_index = match_index | ({ENTRY_W{match[e]}} & ENTRY_W'(e));
      end
    end

    // FREE PICK
    // A free in this cycle makes its entry available to the head at once.
    logic [T-1:0] available;
    logic [T-1:0] pick;

    assign available = ~valid | freed;
    assign pick = first_of(available) & {T{head_valid}};

    assign pop = head_valid & (|available);
    assign valid_next = pick | (valid & ~freed);

    // queue_full is a flop for S4. A full queue still takes a push when its head is
    // sure to leave in the same cycle: an entry will be free at the start of the
    // cycle, or one frees in it (the chunk table decides that free a cycle ahead).
    logic room_next;

    assign room_next = !(&valid_next) | (free_next_valid & (free_next_home == HOME_W'(h)));

    // HOME CLOCK
    // Entry states and the count change only with a head in the queue, a push, or a
    // free, retry or grant of this home. The compare stays out of the enable, because
    // a gate enable needs more setup than the D pins at the end of S5. The slot and
    // entry gates take this clock, since a push or a pick needs a push or a head, so
    // their part of the tree stops with the home.
    logic free_here;
    logic retry_here;
    logic grant_here;
    logic queue_full_q;

    assign free_here = rsp_free_valid & (rsp_free_home == HOME_W'(h));
    assign retry_here = rsp_ready_valid & (rsp_ready_home == HOME_W'(h));
    assign grant_here = grant_valid & (grant_home == HOME_W'(h));

    dws_clock_gate u_home_gate (
      .clk     (clk),
      .en      (rst_q | head_valid | push_here | free_here | retry_here | grant_here),
      .test_en (scan_en),
      .gclk    (home_clk)
    );

    always_ff @(posedge home_clk) begin
      if (rst_q) begin
        count <= '0;
        head_valid <= 1'b0;
        queue_full_q <= 1'b0;
      end else begin
        count <= count_next;
        head_valid <= (count_next != '0);
        queue_full_q <= (count_next == COUNT_W'(QUEUE_DEPTH)) & !room_next;
      end
    end

    assign queue_full[h] = queue_full_q;

    // ENTRY UPDATE
    for (genvar e = 0; e < T; e++) begin : gen_entry
      logic entry_clk;

      dws_clock_gate u_entry_gate (
        .clk     (home_clk),
        .en      (pick[e]),
        .test_en (scan_en),
        .gclk    (entry_clk)
      );

      logic [ADDR_W-1:0]  addr_q;
      logic [LINE_W-1:0]  line_q;
      logic               full_q;
      logic [ENTRY_W-1:0] dependency_q;

      always_ff @(posedge entry_clk) begin
        addr_q <= head_addr;
        line_q <= head_line;
        full_q <= head_full;
        dependency_q <= match_index;
      end

      assign addr[e] = addr_q;
      assign line[e] = line_q;
      assign full[e] = full_q;
      assign dependency[e] = dependency_q;

      always_ff @(posedge home_clk) begin
        if (rst_q) begin
          state[e] <= FREE;
        end else if (pick[e]) begin
          state[e] <= any_match ? WAIT : READY;
        end else if (freed[e]) begin
          state[e] <= FREE;
        end else begin
          case (state[e])
            WAIT: begin
              if (released[e]) begin
                state[e] <= READY;
              end
            end
            READY: begin
              if (granted[e]) begin
                state[e] <= ISSUED;
              end
            end
            ISSUED: begin
              if (retried[e]) begin
                state[e] <= READY;
              end
            end
            default: begin
              state[e] <= state[e];
            end
          endcase
        end
      end

      // OUTPUTS
      assign entry_ready[h*T + e] = (state[e] == READY);
      assign entry_addr[(h*T + e)*ADDR_W +: ADDR_W] = addr[e];
      assign entry_line[(h*T + e)*LINE_W +: LINE_W] = line[e];
      assign entry_full[h*T + e] = full[e];
    end
  end

endmodule
