// Reset synchroniser: an active-low reset pin to an active-high reset in one clock domain.
module dws_reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  // Both edges are synchronised, so the domain needs its clock running to enter reset.
  dws_sync #(
    .WIDTH (1),
    .STAGES(STAGES)
  ) u_sync (
    .clk(clk),
    .d  (~rst_n),
    .q  (rst)
  );

endmodule
