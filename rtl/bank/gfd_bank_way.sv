module gfd_bank_way
  import gfd_bank_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 lookup_1,
  input  logic                 init_1,
  input  logic [7:0]           address_1,
  input  logic                 lookup_2,

  input  logic [7:0]           set_4,
  input  logic [23:0]          tag_4,
  input  logic                 ahead_same_set_4,

  input  logic                 push_6,
  input  logic [7:0]           set_6,
  input  logic [WORD_BITS-1:0] word_6,

  input  logic                 inject,
  input  logic [CODE_BITS-1:0] inject_mask,
  output logic                 drain,

  output logic [WORD_BITS-1:0] word_5,
  output logic                 corrected_5,
  output logic                 uncorrectable_5,
  output logic                 match_5,

  output logic [4:0]           occupancy
);

  logic                 sram_enable;
  logic                 sram_write;
  logic [7:0]           sram_address;
  logic [63:0]          sram_wdata;
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0]          sram_rdata;
  // verilator lint_on UNUSEDSIGNAL
  logic                 stage_load;
  logic [7:0]           stage_set;
  logic [WORD_BITS-1:0] stage_word;
  logic [CODE_BITS-1:0] stage_code;
  logic                 stage_clk;
  logic [7:0]           drain_set;
  logic [CODE_BITS-1:0] drain_code;
  logic                 read_clk;
  logic [CODE_BITS-1:0] read_code;
  logic [WORD_BITS-1:0] decoded_word;
  logic                 decoded_corrected;
  logic                 decoded_uncorrectable;
  logic [WORD_BITS-1:0] word_4;
  logic                 corrected_4;
  logic                 uncorrectable_4;
  logic                 queue_hit;
  logic [WORD_BITS-1:0] queue_word;
  logic                 two_ahead;
  logic                 forwarded;
  logic [WORD_BITS-1:0] forward_word;
  logic [WORD_BITS-1:0] lookup_word;

  // write queue
  gfd_bank_way_queue u_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .push          (push_6),
    .push_set      (set_6),
    .push_word     (word_6),
    .drain_allowed (!(lookup_1 || init_1)),
    .drain         (drain),
    .stage_load    (stage_load),
    .stage_set     (stage_set),
    .stage_word    (stage_word),
    .search_set    (set_4),
    .search_hit    (queue_hit),
    .search_word   (queue_word),
    .occupancy     (occupancy)
  );

  // staged head entry, encoded
  gfd_bank_ecc_encode u_encode (
    .data (stage_word),
    .code (stage_code)
  );

  gfd_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_load),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    drain_set  <= stage_set;
    drain_code <= stage_code;
  end

  // sram port: lookup read, initialization write or queue drain
  assign sram_enable  = lookup_1 || init_1 || drain;
  assign sram_write   = init_1 || drain;
  assign sram_address = (lookup_1 || init_1) ? address_1 : drain_set;
  assign sram_wdata   = {24'd0, {CODE_BITS{!init_1}} & (drain_code ^ ({CODE_BITS{inject}} & inject_mask))};

  gfd_sram_256x64 u_sram (
    .clk    (clk),
    .enable (sram_enable),
    .write  (sram_write),
    .addr   (sram_address),
    .wdata  (sram_wdata),
    .rdata  (sram_rdata)
  );

  // read register at the macro
  gfd_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (lookup_2),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_code <= sram_rdata[CODE_BITS-1:0];
  end

  // sec-ded
  gfd_bank_ecc_decode u_decode (
    .code          (read_code),
    .data          (decoded_word),
    .corrected     (decoded_corrected),
    .uncorrectable (decoded_uncorrectable)
  );

  always_ff @(posedge clk) begin
    word_4          <= decoded_word;
    corrected_4     <= decoded_corrected;
    uncorrectable_4 <= decoded_uncorrectable;
  end

  // forwarding from the queue and from the slot two ahead
  assign two_ahead    = push_6 && ahead_same_set_4;
  assign forwarded    = two_ahead || queue_hit;
  assign forward_word = two_ahead ? word_6 : queue_word;
  assign lookup_word  = forwarded ? forward_word : word_4;

  always_ff @(posedge clk) begin
    word_5          <= lookup_word;
    corrected_5     <= !forwarded && corrected_4;
    uncorrectable_5 <= !forwarded && uncorrectable_4;
    match_5         <= lookup_word[VALID_BIT] && (lookup_word[TAG_LOW +: 24] == tag_4) && !(!forwarded && uncorrectable_4);
  end

endmodule
