module gfd_bank_ecc_decode
  import gfd_bank_pkg::*;
(
  input  logic [CODE_BITS-1:0] code,
  output logic [WORD_BITS-1:0] data,
  output logic                 corrected,
  output logic                 uncorrectable
);

  logic [CHECK_BITS-1:0] syndrome;
  logic [WORD_BITS-1:0]  flip;
  logic [CHECK_BITS-1:0] check_flip;
  logic                  known;

  assign syndrome = check_bits(code[WORD_BITS-1:0]) ^ code[CODE_BITS-1:WORD_BITS];

  // single data error
  always_comb begin
    for (int i = 0; i < WORD_BITS; i++) begin
      flip[i] = syndrome == check_column(i);
    end
  end

  // single check-bit error
  always_comb begin
    for (int i = 0; i < CHECK_BITS; i++) begin
      check_flip[i] = syndrome == CHECK_BITS'(1 << i);
    end
  end

  assign known         = (|flip) || (|check_flip);
  assign data          = code[WORD_BITS-1:0] ^ flip;
  assign corrected     = known;
  assign uncorrectable = (syndrome != '0) && !known;

endmodule
