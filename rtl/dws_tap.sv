// IEEE 1149.1 test access port with identification and memory BIST instructions.
module dws_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        mbist_start,  // level to clk_core
  input  logic        mbist_done,   // clk_core
  input  logic [23:0] mbist_fail    // clk_core, static once done
);

  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] MBIST_CTRL = 4'b1000;
  localparam logic [3:0] MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;
  localparam logic [31:0] IDCODE_VALUE = 32'h1D55_0001;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } state_t;

  // STATE MACHINE
  state_t state_q;
  state_t state_next;

  always_comb begin
    case (state_q)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (~trst_n) begin
      state_q <= TEST_LOGIC_RESET;
    end else begin
      state_q <= state_next;
    end
  end

  // INSTRUCTION REGISTER
  logic [3:0] ir_shift_q;
  logic [3:0] ir_q;

  always_ff @(posedge tck) begin
    if (state_q == CAPTURE_IR) begin
      ir_shift_q <= IR_CAPTURE;
    end else if (state_q == SHIFT_IR) begin
      ir_shift_q <= {tdi, ir_shift_q[3:1]};
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (~trst_n) begin
      ir_q <= IDCODE;
    end else if (state_q == TEST_LOGIC_RESET) begin
      ir_q <= IDCODE;
    end else if (state_q == UPDATE_IR) begin
      ir_q <= ir_shift_q;
    end
  end

  // BYPASS (1111) and every unused code select the bypass register.
  logic select_idcode;
  logic select_ctrl;
  logic select_status;
  logic select_bypass;

  assign select_idcode = ir_q == IDCODE;
  assign select_ctrl = ir_q == MBIST_CTRL;
  assign select_status = ir_q == MBIST_STATUS;
  assign select_bypass = ~select_idcode & ~select_ctrl & ~select_status;

  // BIST DONE CROSSING
  // The fail bits are static once done is set, so they are sampled only with it.
  logic done_sync;

  dws_sync #(
    .WIDTH (1),
    .STAGES(2)
  ) u_done_sync (
    .clk(tck),
    .d  (mbist_done),
    .q  (done_sync)
  );

  // DATA REGISTERS
  logic        bypass_q;
  logic [31:0] idcode_q;
  logic        ctrl_q;
  logic [24:0] status_q;
  logic        run_q;

  always_ff @(posedge tck) begin
    if (state_q == CAPTURE_DR) begin
      bypass_q <= 1'b0;
      idcode_q <= IDCODE_VALUE;
      ctrl_q <= run_q;
      status_q <= {mbist_fail & {24{done_sync}}, done_sync};
    end else if (state_q == SHIFT_DR) begin
      bypass_q <= tdi;
      if (select_idcode) begin
        idcode_q <= {tdi, idcode_q[31:1]};
      end
      if (select_ctrl) begin
        ctrl_q <= tdi;
      end
      if (select_status) begin
        status_q <= {tdi, status_q[24:1]};
      end
    end
  end

  // BIST RUN LEVEL
  always_ff @(posedge tck or negedge trst_n) begin
    if (~trst_n) begin
      run_q <= 1'b0;
    end else if (state_q == TEST_LOGIC_RESET) begin
      run_q <= 1'b0;
    end else if (state_q == UPDATE_DR && select_ctrl) begin
      run_q <= ctrl_q;
    end
  end

  assign mbist_start = run_q;

  // TEST DATA OUT
  logic dr_out;
  logic tdo_q;

  always_comb begin
    dr_out = 1'b0;
    if (select_bypass) begin
      dr_out = bypass_q;
    end
    if (select_idcode) begin
      dr_out = idcode_q[0];
    end
    if (select_ctrl) begin
      dr_out = ctrl_q;
    end
    if (select_status) begin
      dr_out = status_q[0];
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (~trst_n) begin
      tdo_q <= 1'b0;
    end else if (state_q == SHIFT_IR) begin
      tdo_q <= ir_shift_q[0];
    end else if (state_q == SHIFT_DR) begin
      tdo_q <= dr_out;
    end else begin
      tdo_q <= 1'b0;
    end
  end

  assign tdo = tdo_q;

endmodule
