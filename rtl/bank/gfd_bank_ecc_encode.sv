module gfd_bank_ecc_encode
  import gfd_bank_pkg::*;
(
  input  logic [WORD_BITS-1:0] data,
  output logic [CODE_BITS-1:0] code
);

  assign code = {check_bits(data), data};

endmodule
