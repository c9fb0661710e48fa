module dws_tap_host (
  input  logic tck,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  import dws_bench_pkg::*;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;

  initial begin
    tms = 1;
    tdi = 0;
  end

  // one tck with TMS set on the falling edge before it
  task automatic step(input bit tms_value, input bit tdi_value = 0);
    @(negedge tck);
    tms <= tms_value;
    tdi <= tdi_value;
    @(posedge tck);
  endtask

  task automatic reset_by_tms();
    repeat (5) step(1);
    step(0);
  endtask

  // n bits, LSB first, from Shift-xR; leaves the state in Exit1-xR
  task automatic shift(input int bits, input logic [63:0] data_in, output logic [63:0] data_out);
    data_out = '0;
    for (int i = 0; i < bits; i++) begin
      @(negedge tck);
      tdi <= data_in[i];
      tms <= (i == bits - 1);
      @(posedge tck);
      data_out[i] = tdo;
    end
  endtask

  // from Run-Test/Idle back to Run-Test/Idle
  task automatic scan_ir(input logic [3:0] instruction, output logic [3:0] captured);
    logic [63:0] out;
    step(1);
    step(1);
    step(0);
    step(0);
    shift(4, 64'(instruction), out);
    captured = out[3:0];
    step(1);
    step(0);
  endtask

  task automatic scan_dr(input int bits, input logic [63:0] data_in, output logic [63:0] data_out);
    step(1);
    step(0);
    step(0);
    shift(bits, data_in, data_out);
    step(1);
    step(0);
  endtask

  // DR scan that pauses after the given bit and resumes through Exit2-DR
  task automatic scan_dr_paused(input int bits, input int pause_after, input logic [63:0] data_in,
                                output logic [63:0] data_out);
    data_out = '0;
    step(1);
    step(0);
    step(0);
    for (int i = 0; i < bits; i++) begin
      @(negedge tck);
      tdi <= data_in[i];
      tms <= (i == bits - 1) || (i == pause_after);
      @(posedge tck);
      data_out[i] = tdo;
      if (i == pause_after && i != bits - 1) begin
        step(0);
        step(0);
        step(1);
        step(0);
      end
    end
    step(1);
    step(0);
  endtask

  // IR scan that pauses after two bits
  task automatic scan_ir_paused(input logic [3:0] instruction, output logic [3:0] captured);
    logic [63:0] out;
    step(1);
    step(1);
    step(0);
    step(0);
    for (int i = 0; i < 4; i++) begin
      @(negedge tck);
      tdi <= instruction[i];
      tms <= (i == 1) || (i == 3);
      @(posedge tck);
      out[i] = tdo;
      if (i == 1) begin
        step(0);
        step(0);
        step(1);
        step(0);
      end
    end
    captured = out[3:0];
    step(1);
    step(0);
  endtask

  // Capture then straight to Exit1 and Update, no shift
  task automatic empty_scans();
    step(1);
    step(0);
    step(1);
    step(1);
    step(0);
    step(1);
    step(1);
    step(0);
    step(1);
    step(1);
    step(0);
  endtask

  task automatic load_ir(input logic [3:0] instruction);
    logic [3:0] captured;
    scan_ir(instruction, captured);
    if (captured !== IR_CAPTURE) begin
      fail($sformatf("TAP: IR capture %b, expected %b", captured, IR_CAPTURE));
    end
  endtask

endmodule
