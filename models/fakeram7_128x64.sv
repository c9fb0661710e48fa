// Simulation model of the 128x64 single-port SRAM macro, with a stuck-at-1 fault plant.
module fakeram7_128x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [6:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] mem [128];

  // FAULT PLANT
  // +stuck_macro=<part of this instance path> +stuck_bit=<n> holds bit n of every
  // word of the matching instances at 1.
  logic [63:0] stuck_mask = '0;

  function automatic bit path_contains(string text, string part);
    if (part.len() == 0) begin
      return 1'b0;
    end
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    string stuck_macro;
    int stuck_bit;
    if ($value$plusargs("stuck_macro=%s", stuck_macro)) begin
      if (!$value$plusargs("stuck_bit=%d", stuck_bit)) begin
        stuck_bit = 0;
      end
      if (path_contains($sformatf("%m"), stuck_macro)) begin
        stuck_mask[stuck_bit] = 1'b1;
        $display("%m: bit %0d stuck at 1", stuck_bit);
      end
    end
  end

  // SECOND FAULT
  // +stuck_bit2=<n> holds one more bit of the same instances at 1. Two stuck bits in
  // one codeword make an uncorrectable read whenever both stored bits are 0.
  initial begin
    string stuck_macro;
    int stuck_bit2;
    if ($value$plusargs("stuck_macro=%s", stuck_macro) && $value$plusargs("stuck_bit2=%d", stuck_bit2)) begin
      if (path_contains($sformatf("%m"), stuck_macro)) begin
        stuck_mask[stuck_bit2] = 1'b1;
        $display("%m: bit %0d stuck at 1", stuck_bit2);
      end
    end
  end

  // ACCESS
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in | stuck_mask;
      end else begin
        rd_out <= mem[addr_in] | stuck_mask;
      end
    end
  end

endmodule
