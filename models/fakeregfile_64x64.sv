// Simulation model of the 64x64 register file macro (one read, one write port), with a stuck-at-1 fault plant and a check on reads of unwritten words.

// The testbench sets judge_reads once it knows which words were written since the
// core reset ended, and clears it while the core is held in reset. It counts epoch up
// each time judging starts.
package fakeregfile_64x64_check;
  bit          judge_reads = 0;
  int unsigned epoch = 0;
endpackage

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

  // READ CHECK
  // A read of a word not written since the core reset ended is an error. A write at
  // the edge of the read counts, because the join forwards that entry over the old
  // word. Both ports run on one clock in the join, which stops it between accesses,
  // so each word keeps the epoch of its last write.
  int unsigned written_epoch [64] = '{default: 0};

  always @(posedge wclk) begin
    if (wen_in) begin
      written_epoch[waddr_in] <= fakeregfile_64x64_check::epoch;
    end
  end

  always @(posedge rclk) begin
    if (fakeregfile_64x64_check::judge_reads && ren_in
        && written_epoch[raddr_in] != fakeregfile_64x64_check::epoch
        && !(wen_in && waddr_in == raddr_in)) begin
      $error("read of word %0d, not written since the core reset ended", raddr_in);
    end
  end

endmodule
