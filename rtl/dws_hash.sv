// Home agent of a line: XOR fold of the line address down to four bits.
module dws_hash
  import dws_pkg::*;
(
  input  logic [ADDR_W-1:0] line_addr,
  output logic [HOME_W-1:0] home
);

  always_comb begin
    home = '0;
    for (int i = 0; i < ADDR_W; i++) begin
      home[i % HOME_W] = home[i % HOME_W] ^ line_addr[i];
    end
  end

endmodule
