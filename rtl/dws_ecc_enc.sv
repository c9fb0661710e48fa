// SEC-DED encoder for one (80,72) buffer codeword.
module dws_ecc_enc
  import dws_pkg::*;
(
  input  logic [ECC_PROTECTED_W-1:0] protected_bits,  // {mask[7:0], data[63:0]}
  output logic [ECC_CODEWORD_W-1:0]  codeword        // {check[7:0], mask[7:0], data[63:0]}
);

  logic [ECC_CHECK_W-1:0] check;

  always_comb begin
    check = '0;
    for (int j = 0; j < ECC_PROTECTED_W; j++) begin
      check = check ^ ({8{protected_bits[j]}} & ECC_COLUMN[j]);
    end
  end

  assign codeword = {check, protected_bits};

endmodule
