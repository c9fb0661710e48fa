// SEC-DED check and correction for one (80,72) buffer codeword.
module dws_ecc_dec
  import dws_pkg::*;
(
  // SYNDROME
  input  logic [ECC_CODEWORD_W-1:0]  codeword,
  output logic [ECC_CHECK_W-1:0]     syndrome,

  // CORRECTION
  // Fed from the registered syndrome and protected bits of the next pipeline stage.
  // status_q is a second registered copy of the syndrome that feeds only the result
  // flags.
  input  logic [ECC_CHECK_W-1:0]     syndrome_q,
  input  logic [ECC_CHECK_W-1:0]     status_q,
  input  logic [ECC_PROTECTED_W-1:0] protected_q,
  output logic [ECC_PROTECTED_W-1:0] protected_bits,
  output logic                       corrected,
  output logic                       uncorrectable
);

  // SYNDROME
  always_comb begin
    syndrome = codeword[ECC_CODEWORD_W-1:ECC_PROTECTED_W];
    for (int j = 0; j < ECC_PROTECTED_W; j++) begin
      syndrome = syndrome ^ ({8{codeword[j]}} & ECC_COLUMN[j]);
    end
  end

  // COLUMN MATCH
  logic [ECC_PROTECTED_W-1:0] flip;

  always_comb begin
    for (int j = 0; j < ECC_PROTECTED_W; j++) begin
      flip[j] = (syndrome_q == ECC_COLUMN[j]);
    end
  end

  assign protected_bits = protected_q ^ flip;

  // UNCORRECTABLE TABLE
  // The flags come from one constant table indexed by the syndrome, not from the OR of
  // the 72 column matches, so that synthesis builds a shallow 8-input function for the
  // poison path. A syndrome is uncorrectable when it is nonzero, not a unit vector and
  // no column.
  logic [255:0] uncorrectable_table;

  always_comb begin
    for (int value = 0; value < 256; value++) begin
      uncorrectable_table[value] = (value != 0) & ((value & (value - 1)) != 0);
      for (int j = 0; j < ECC_PROTECTED_W; j++) begin
        if (ECC_COLUMN[j] == value[ECC_CHECK_W-1:0]) begin
          uncorrectable_table[value] = 1'b0;
        end
      end
    end
  end

  // RESULT
  assign uncorrectable = uncorrectable_table[status_q];
  assign corrected = (status_q != 8'd0) & !uncorrectable;

endmodule
