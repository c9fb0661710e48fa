// Simulation model of the 64x64 register file macro (one read, one write port), with a stuck-at-1 fault plant.
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [64];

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

  // WRITE PORT
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in) | stuck_mask;
    end
  end

  // READ PORT
  // A read of the word written at the same edge returns the old word.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in] | stuck_mask;
    end
  end

endmodule
