// Hsiao (72,64) encoder

module gmf_ecc_encode
  import gmf_pkg::*;
(
  input  logic [63:0]           data,
  output logic [CHECK_BITS-1:0] check
);

  always_comb begin
    for (int check_index = 0; check_index < CHECK_BITS; check_index++) begin
      check[check_index] = ^(data & ECC_ROW[check_index]);
    end
  end

endmodule
