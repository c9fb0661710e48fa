// Integrated clock gate for a group of registers that share a load enable.
module dws_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  // ICGx4 in LVT keeps the gate within its 50 ps share of the insertion budget at
  // about 20 fF of load, where x2 takes 75 ps. SLVT would gain under 10 ps for
  // several times the leakage and would count against the SLVT cell limit.
  ICGx4_ASAP7_75t_L u_icg (
    .CLK (clk),
    .ENA (en),
    .SE  (test_en),
    .GCLK(gclk)
  );

endmodule
