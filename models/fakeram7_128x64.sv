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
  // +stuck_macro=<fault>,<fault>,... with a fault written as <part of the instance
  // path>:<bit>:<bit>... holds those bits of every word of the matching instances
  // at 1. A fault without bits holds bit 0.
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
    string       faults;
    string       field;
    string       pattern;
    logic [63:0] bits;
    int          first;
    int          field_index;
    if ($value$plusargs("stuck_macro=%s", faults)) begin
      bits = '0;
      first = 0;
      field_index = 0;
      for (int i = 0; i <= faults.len(); i++) begin
        if (i == faults.len() || faults.substr(i, i) == "," || faults.substr(i, i) == ":") begin
          field = faults.substr(first, i - 1);
          if (field_index == 0) begin
            pattern = field;
          end else begin
            bits[field.atoi()] = 1'b1;
          end
          field_index++;
          first = i + 1;
          if (i == faults.len() || faults.substr(i, i) == ",") begin
            if (bits == '0) begin
              bits[0] = 1'b1;
            end
            if (path_contains($sformatf("%m"), pattern)) begin
              stuck_mask |= bits;
            end
            bits = '0;
            field_index = 0;
          end
        end
      end
      if (stuck_mask != '0) begin
        $display("%m: bits 0x%016h stuck at 1", stuck_mask);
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
