module dws_gate_cascade_probe (
  input logic clk,
  input logic en,
  input logic test_en
);

  // A clock gate latches its enable while clk_core is low, so an enable that is high at an edge
  // of clk_core must find that edge at the gate's clock input. A gate behind another gate misses
  // it when the enable ahead does not cover its own. An input that rises while clk_core is low
  // belongs to another clock, and that gate's figures are left out.
  longint checked = 0;
  longint missed = 0;
  longint foreign = 0;
  time    first_miss = 0;
  bit     latched = 0;
  bit     rose = 0;

  always @(posedge clk) begin
    if (dws_tb.clk_core === 1'b1) rose = 1;
    else foreign++;
  end

  always @(posedge dws_tb.clk_core) begin
    latched = (en === 1'b1) && (test_en === 1'b0);
  end

  always @(negedge dws_tb.clk_core) begin
    if (latched) begin
      checked++;
      if (!rose) begin
        if (missed == 0) first_miss = $time;
        missed++;
      end
    end
    rose = 0;
  end

  final begin
    $display("CASCADE %m checked %0d missed %0d foreign %0d first %0t", checked, missed, foreign, first_miss);
  end

endmodule

bind dws_clock_gate dws_gate_cascade_probe probe_cascade (.clk(clk), .en(en), .test_en(test_en));
