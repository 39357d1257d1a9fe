package gfd_bank_pkg;

  // way count nearest the planned 22,000 cells a bank at the first synthesis
  localparam int DIRECTORY_WAYS = 5;

  // directory data word, bits 32:0 of the stored word
  localparam int WORD_BITS      = 33;
  localparam int CODE_BITS      = 40;
  localparam int CHECK_BITS     = 7;
  localparam int VALID_BIT      = 0;
  localparam int TAG_LOW        = 1;
  localparam int PRESENCE_LOW   = 25;
  localparam int PARTITION_LOW  = 29;

  // hsiao columns of data bits 32 down to 0, all of weight three; 7'h07 and 7'h38 are left
  // out to balance the check trees at 14 or 15 inputs
  localparam logic [WORD_BITS*CHECK_BITS-1:0] CHECK_COLUMNS = {
    7'h70, 7'h68, 7'h64, 7'h62, 7'h61, 7'h58, 7'h54, 7'h52, 7'h51, 7'h4c, 7'h4a,
    7'h49, 7'h46, 7'h45, 7'h43, 7'h34, 7'h32, 7'h31, 7'h2c, 7'h2a, 7'h29, 7'h26,
    7'h25, 7'h23, 7'h1c, 7'h1a, 7'h19, 7'h16, 7'h15, 7'h13, 7'h0e, 7'h0d, 7'h0b
  };

  function automatic logic [CHECK_BITS-1:0] check_column(input int i);
    return CHECK_COLUMNS[CHECK_BITS*i +: CHECK_BITS];
  endfunction

  function automatic logic [CHECK_BITS-1:0] check_bits(input logic [WORD_BITS-1:0] data);
    logic [CHECK_BITS-1:0] check;
    check = '0;
    for (int i = 0; i < WORD_BITS; i++) begin
      check = check ^ ({CHECK_BITS{data[i]}} & check_column(i));
    end
    return check;
  endfunction

endpackage
