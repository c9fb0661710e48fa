// SEC-DED check and correction for one (80,72) buffer codeword.
module dws_ecc_dec
  import dws_pkg::*;
(
  // SYNDROME
  input  logic [ECC_CODEWORD_W-1:0]  codeword,
  output logic [ECC_CHECK_W-1:0]     syndrome,

  // CORRECTION
  // Fed from the registered syndrome and protected bits of the next pipeline stage.
  input  logic [ECC_CHECK_W-1:0]     syndrome_q,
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
  logic                       check_bit_error;

  always_comb begin
    for (int j = 0; j < ECC_PROTECTED_W; j++) begin
      flip[j] = (syndrome_q == ECC_COLUMN[j]);
    end
  end

  assign check_bit_error = (syndrome_q != 8'd0) & ((syndrome_q & (syndrome_q - 8'd1)) == 8'd0);

  // RESULT
  assign protected_bits = protected_q ^ flip;
  assign corrected = (|flip) | check_bit_error;
  assign uncorrectable = (syndrome_q != 8'd0) & !corrected;

endmodule
