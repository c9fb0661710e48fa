// Core reset sequencing: quiesce the ports, drain accepted pulls, reset, then quarantine.
module dws_reset_ctrl
  import dws_pkg::*;
(
  input  logic clk,
  input  logic core_reset_request,
  output logic quiesce,
  output logic core_rst,
  output logic quarantine,       // for the port ready registers
  output logic port_quarantine   // for messages in the port registers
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
  logic rst_q;

  always_ff @(posedge clk) begin
    core_rst_q <= delay_q[DRAIN_CYCLES-2] | (core_rst_q & pending);
    rst_q <= core_rst_q;
  end

  assign core_rst = core_rst_q;

  // QUARANTINE
  // The count starts as rst_q falls, in the cycle in which the fab_pull_ready and
  // fab_rsp_ready registers first load a 1. quarantine_q therefore covers their first
  // 1,024 cycles high one cycle ahead, as the registered in_ready needs. A message
  // taken at the pins is judged a cycle later in its port register, so
  // port_quarantine runs two cycles behind quarantine_q.
  logic       quarantine_q;
  logic [9:0] quarantine_count_q;
  logic [1:0] port_quarantine_q;

  always_ff @(posedge clk) begin
    if (core_rst_q | rst_q) begin
      quarantine_q <= 1'b1;
      quarantine_count_q <= '0;
    end else if (quarantine_q) begin
      quarantine_count_q <= quarantine_count_q + 10'd1;
      if (quarantine_count_q == 10'(QUARANTINE_CYCLES - 1)) begin
        quarantine_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    port_quarantine_q <= {port_quarantine_q[0], quarantine_q};
  end

  assign quarantine = quarantine_q;
  assign port_quarantine = port_quarantine_q[1];

endmodule
