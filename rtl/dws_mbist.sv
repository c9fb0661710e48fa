// March C- memory BIST controller for the buffer and join macros.
module dws_mbist
  import dws_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,
  input  logic        start,      // tck domain level
  output dws_bist_t   bist,
  input  logic [23:0] bist_fail,
  output logic        done,
  output logic [23:0] fail
);

  localparam int DRAIN = 6;

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    FLUSH,
    FINISHED
  } state_t;

  // INPUTS
  logic rst_q;
  logic test_mode_q;
  logic start_sync;
  logic run;

  always_ff @(posedge clk) begin
    rst_q <= rst;
    test_mode_q <= test_mode;
  end

  dws_sync #(
    .WIDTH (1),
    .STAGES(2)
  ) u_start_sync (
    .clk(clk),
    .d  (start),
    .q  (start_sync)
  );

  assign run = start_sync & test_mode_q;

  // SEQUENCE STATE
  // Elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  state_t     state_q;
  logic [2:0] element_q;
  logic [6:0] index_q;
  logic       phase_q;    // 0 read, 1 write in a two-operation element
  logic [2:0] drain_q;
  logic       single;
  logic       last_index;
  logic       step;

  assign single = (element_q == 3'd0) | (element_q == 3'd5);
  assign last_index = index_q == 7'd127;
  assign step = single | phase_q;

  // A core reset restarts only a run that is under way. A finished run stays
  // finished until the start level or test_mode falls, so done holds.
  logic restart;

  assign restart = rst_q & (state_q != FINISHED);

  always_ff @(posedge clk) begin
    if (restart | ~run) begin
      state_q <= IDLE;
      element_q <= 3'd0;
      index_q <= 7'd0;
      phase_q <= 1'b0;
      drain_q <= 3'd0;
    end else begin
      case (state_q)
        IDLE: begin
          state_q <= RUN;
        end
        RUN: begin
          phase_q <= ~single & ~phase_q;
          if (step) begin
            index_q <= index_q + 7'd1;
            if (last_index) begin
              element_q <= element_q + 3'd1;
              if (element_q == 3'd5) begin
                state_q <= FLUSH;
              end
            end
          end
        end
        FLUSH: begin
          drain_q <= drain_q + 3'd1;
          if (drain_q == 3'(DRAIN - 1)) begin
            state_q <= FINISHED;
          end
        end
        default: begin
          state_q <= FINISHED;
        end
      endcase
    end
  end

  // OPERATION
  logic      descending;
  logic      read_value;
  dws_bist_t operation;

  assign descending = (element_q == 3'd3) | (element_q == 3'd4);
  assign read_value = (element_q == 3'd2) | (element_q == 3'd4);

  always_comb begin
    operation = '0;
    operation.active = (state_q == RUN) | (state_q == FLUSH);
    if (state_q == RUN) begin
      operation.ce = 1'b1;
      operation.addr = descending ? ~index_q : index_q;
      if (element_q == 3'd0) begin
        operation.we = 1'b1;
        operation.data = 1'b0;
      end else if (single | ~phase_q) begin
        operation.check = 1'b1;
        operation.expect_bit = read_value;
      end else begin
        operation.we = 1'b1;
        operation.data = ~read_value;
      end
    end
  end

  // BROADCAST REGISTERS
  dws_bist_t broadcast_q [2];

  always_ff @(posedge clk) begin
    broadcast_q[0] <= operation;
    broadcast_q[1] <= broadcast_q[0];
  end

  assign bist = broadcast_q[1];

  // RESULT
  logic        done_q;
  logic [23:0] fail_q;

  always_ff @(posedge clk) begin
    done_q <= state_q == FINISHED;
    fail_q <= bist_fail;
  end

  assign done = done_q;
  assign fail = fail_q;

endmodule
