module dws_macro_enable_probe (
  input logic enable
);

  // Sampled on the core clock, not the macro's own, so that an enable held under a stopped
  // clock still counts.
  longint checked = 0;
  longint asserted = 0;
  time    first = 0;

  always @(posedge dws_gate_bench.bench.clk_core) begin
    if (dws_gate_bench.bench.rst_core_n === 1'b1) begin
      checked++;
      if (enable !== 1'b0) begin
        if (asserted == 0) first = $time;
        asserted++;
      end
    end
  end

  final begin
    $display("ENABLE %m checked %0d asserted %0d first %0t", checked, asserted, first);
  end

endmodule

bind fakeram7_128x64 dws_macro_enable_probe probe_ce (.enable(ce_in));
bind fakeregfile_64x64 dws_macro_enable_probe probe_ren (.enable(ren_in));
bind fakeregfile_64x64 dws_macro_enable_probe probe_wen (.enable(wen_in));
