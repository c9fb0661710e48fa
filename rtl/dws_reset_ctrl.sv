// Core reset sequencing: quiesce the ports, drain accepted pulls, reset, then quarantine.
module dws_reset_ctrl
  import dws_pkg::*;
(
  input  logic clk,
  input  logic core_reset_request,
  output logic quiesce,
  output logic core_rst,
  output logic quarantine
);

  // DRAIN DELAY
  // The delay line has no reset, so it fills from the request within DRAIN_CYCLES
  // cycles of power-up while the reset pin is held.
  logic [DRAIN_CYCLES-2:0] delay_q;
  logic                    pending;

  always_ff @(posedge clk) begin
    delay_q <= {delay_q[DRAIN_CYCLES-3:0], core_reset_request};
  end

  assign pending = core_reset_request | (|delay_q);

  // QUIESCE
  // Held while any stage holds the request, so a short request leaves no gap.
  logic quiesce_q;

  always_ff @(posedge clk) begin
    quiesce_q <= pending;
  end

  assign quiesce = quiesce_q;

  // CORE RESET
  // Held while a request is still in the delay line, so that a request in the drain
  // or the reset phase extends one reset instead of starting a second one.
  logic core_rst_q;

  always_ff @(posedge clk) begin
    core_rst_q <= delay_q[DRAIN_CYCLES-2] | (core_rst_q & pending);
  end

  assign core_rst = core_rst_q;

  // QUARANTINE
  logic       quarantine_q;
  logic [9:0] quarantine_count_q;

  always_ff @(posedge clk) begin
    if (delay_q[DRAIN_CYCLES-2]) begin
      quarantine_q <= 1'b0;
      quarantine_count_q <= '0;
    end else if (core_rst) begin
      quarantine_q <= 1'b1;
      quarantine_count_q <= '0;
    end else if (quarantine_q) begin
      quarantine_count_q <= quarantine_count_q + 10'd1;
      if (quarantine_count_q == 10'(QUARANTINE_CYCLES - 1)) begin
        quarantine_q <= 1'b0;
      end
    end
  end

  assign quarantine = quarantine_q;

endmodule
