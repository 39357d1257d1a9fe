module gfd_bank_decision
  import gfd_bank_pkg::*;
#(
  parameter int DIR_WAYS = 4
) (
  input  logic                                clk,
  input  logic                                rst_n,

  input  logic                                request_5,
  input  logic                                probe_5,
  input  logic                                lookup_5,
  input  logic [1:0]                          port_5,
  input  logic [1:0]                          host_5,
  input  logic [1:0]                          opcode_5,
  input  logic                                shared_5,
  input  logic [7:0]                          set_5,
  input  logic [23:0]                         tag_5,
  input  logic [3:0]                          partition_5,
  input  logic [2:0]                          probe_number_5,
  input  logic                                grant_5,
  input  logic                                ahead_same_set_5,
  input  logic                                ahead_same_tag_5,
  input  logic                                probe_grant_5,

  input  logic [DIR_WAYS-1:0][WORD_BITS-1:0]  word_5,
  input  logic [DIR_WAYS-1:0]                 corrected_5,
  input  logic [DIR_WAYS-1:0]                 uncorrectable_5,
  input  logic [DIR_WAYS-1:0]                 match_5,

  output logic [DIR_WAYS-1:0]                 push_6,
  output logic [DIR_WAYS-1:0][WORD_BITS-1:0]  word_6,
  output logic [7:0]                          set_6,

  output logic                                result_valid,
  output logic [1:0]                          result_port,
  output logic                                result_grant,
  output logic [7:0]                          result_flags,

  output logic                                error_valid,
  output logic [2:0]                          error_way,
  output logic                                corrected_valid,

  output logic                                answer_6,
  output logic [2:0]                          answer_probe_6,
  output logic [3:0]                          answer_presence_6,
  output logic                                answer_error_6,

  output logic                                evict_6,
  output logic [31:0]                         evict_block_6,
  output logic [3:0]                          evict_partition_6,
  output logic [3:0]                          evict_presence_6
);

  localparam int WAY_BITS = (DIR_WAYS > 4) ? 3 : 2;

  localparam int FLAG_SHR = 0;
  localparam int FLAG_HIT = 1;
  localparam int FLAG_ALC = 2;
  localparam int FLAG_EVC = 3;
  localparam int FLAG_COR = 4;
  localparam int FLAG_UNC = 5;
  localparam int FLAG_INV = 6;
  localparam int FLAG_FUL = 7;

  logic [DIR_WAYS-1:0]                one_ahead;
  logic [DIR_WAYS-1:0]                one_ahead_written;
  logic [DIR_WAYS-1:0]                modified_6;
  logic [DIR_WAYS-1:0][WORD_BITS-1:0] word;
  logic [DIR_WAYS-1:0]                uncorrectable;
  logic [DIR_WAYS-1:0]                corrected;
  logic [DIR_WAYS-1:0]                match;
  logic [DIR_WAYS-1:0][3:0]           presence;
  logic [DIR_WAYS-1:0][3:0]           partition;
  logic [DIR_WAYS-1:0]                empty;
  logic [DIR_WAYS-1:0]                usable;
  logic [DIR_WAYS-1:0]                first_empty;
  logic [DIR_WAYS-1:0]                usable_from_pointer;
  logic [DIR_WAYS-1:0]                victim_from_pointer;
  logic [DIR_WAYS-1:0]                victim_from_zero;
  logic [DIR_WAYS-1:0]                victim;
  logic [DIR_WAYS-1:0]                target;
  logic [WAY_BITS-1:0]                pointer;
  logic [2:0]                         first_uncorrectable;
  logic                               grant;
  logic                               active;
  logic                               opcode_read;
  logic                               opcode_own;
  logic                               opcode_release;
  logic                               uses_directory;
  logic                               hit;
  logic [3:0]                         hit_presence;
  logic [3:0]                         hit_partition;
  logic [WORD_BITS-1:0]               victim_word;
  logic                               allocate_needed;
  logic                               allocate;
  logic                               full;
  logic                               evict;
  logic [3:0]                         host_bit;
  logic [3:0]                         new_presence;
  logic [WORD_BITS-1:0]               new_word;
  logic                               modify;
  logic                               any_uncorrectable;
  logic [3:0]                         answer_mask;
  logic [7:0]                         flags;

  // forwarding from the slot one ahead; a way it only corrected holds the word this slot
  // already has, so only its written way replaces the word and the match
  always_comb begin : forward_one_ahead
    logic [WORD_BITS-1:0] ahead_word;
    logic [WORD_BITS-1:0] current;
    for (int w = 0; w < DIR_WAYS; w++) begin
      ahead_word           = word_6[w];
      one_ahead[w]         = ahead_same_set_5 && push_6[w];
      one_ahead_written[w] = ahead_same_set_5 && modified_6[w];
      current              = one_ahead_written[w] ? ahead_word : word_5[w];
      word[w]              = current;
      presence[w]          = current[PRESENCE_LOW +: 4];
      partition[w]         = current[PARTITION_LOW +: 4];
      uncorrectable[w]     = !one_ahead[w] && uncorrectable_5[w];
      corrected[w]         = !one_ahead[w] && corrected_5[w];
      match[w]             = one_ahead_written[w] ? (ahead_word[VALID_BIT] && ahead_same_tag_5) : match_5[w];
      empty[w]             = !uncorrectable[w] && !current[VALID_BIT];
      usable[w]            = !uncorrectable[w];
    end
  end

  // opcode and grant
  assign grant          = request_5 ? grant_5 : probe_grant_5;
  assign active         = lookup_5 && grant;
  assign opcode_read    = request_5 && (opcode_5 == 2'd0);
  assign opcode_own     = request_5 && (opcode_5 == 2'd1);
  assign opcode_release = request_5 && (opcode_5 == 2'd3);
  assign uses_directory = opcode_read || opcode_own || opcode_release || probe_5;
  assign host_bit       = 4'b0001 << host_5;

  // hit
  always_comb begin
    hit_presence  = '0;
    hit_partition = '0;
    for (int w = 0; w < DIR_WAYS; w++) begin
      hit_presence  = hit_presence | ({4{match[w]}} & presence[w]);
      hit_partition = hit_partition | ({4{match[w]}} & partition[w]);
    end
  end

  assign hit = |match;

  // lowest empty way
  always_comb begin
    for (int w = 0; w < DIR_WAYS; w++) begin
      first_empty[w] = empty[w];
      for (int v = 0; v < DIR_WAYS; v++) begin
        first_empty[w] = first_empty[w] && !((v < w) && empty[v]);
      end
    end
  end

  // victim: first usable way at or after the pointer, else the first usable way
  always_comb begin
    for (int w = 0; w < DIR_WAYS; w++) begin
      usable_from_pointer[w] = usable[w] && (WAY_BITS'(w) >= pointer);
    end
    for (int w = 0; w < DIR_WAYS; w++) begin
      victim_from_pointer[w] = usable_from_pointer[w];
      victim_from_zero[w]    = usable[w];
      for (int v = 0; v < DIR_WAYS; v++) begin
        victim_from_pointer[w] = victim_from_pointer[w] && !((v < w) && usable_from_pointer[v]);
        victim_from_zero[w]    = victim_from_zero[w] && !((v < w) && usable[v]);
      end
    end
  end

  assign victim = (|usable_from_pointer) ? victim_from_pointer : victim_from_zero;

  always_comb begin
    victim_word = '0;
    for (int w = 0; w < DIR_WAYS; w++) begin
      victim_word = victim_word | ({WORD_BITS{victim[w]}} & word[w]);
    end
  end

  // allocation
  assign allocate_needed = active && (opcode_read || opcode_own) && !hit;
  assign allocate        = allocate_needed && (|usable);
  assign full            = allocate_needed && !(|usable);
  assign evict           = allocate && !(|empty);

  always_comb begin
    if (hit) begin
      target = match;
    end else if (|empty) begin
      target = first_empty;
    end else begin
      target = victim;
    end
  end

  // new word of the target way; an entry without presence is written as the empty word
  always_comb begin
    if (opcode_read) begin
      new_presence = hit_presence | host_bit;
    end else if (opcode_own) begin
      new_presence = host_bit;
    end else if (opcode_release) begin
      new_presence = hit_presence & ~host_bit;
    end else begin
      new_presence = '0;
    end
  end

  assign new_word = (new_presence != '0) ? {(hit ? hit_partition : partition_5), new_presence, tag_5, 1'b1} : '0;
  assign modify   = active && uses_directory && (hit ? (new_presence != hit_presence) : allocate);

  // error reports
  assign any_uncorrectable = |uncorrectable;

  always_comb begin
    first_uncorrectable = '0;
    for (int w = DIR_WAYS - 1; w >= 0; w--) begin
      if (uncorrectable[w]) begin
        first_uncorrectable = 3'(w);
      end
    end
  end

  // result flags
  always_comb begin
    flags           = '0;
    flags[FLAG_SHR] = request_5 && lookup_5;
    flags[FLAG_HIT] = active && (opcode_read || opcode_own || opcode_release) && hit;
    flags[FLAG_ALC] = allocate;
    flags[FLAG_EVC] = evict;
    flags[FLAG_COR] = request_5 && lookup_5 && (|corrected);
    flags[FLAG_UNC] = request_5 && lookup_5 && any_uncorrectable;
    flags[FLAG_INV] = opcode_own && shared_5 && grant_5;
    flags[FLAG_FUL] = full;
  end

  // probe answer: the requester's own bank leaves out the requester
  assign answer_mask = probe_5 ? 4'b1111 : ~host_bit;

  // b6 registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_6          <= '0;
      modified_6      <= '0;
      result_valid    <= 1'b0;
      result_flags    <= '0;
      error_valid     <= 1'b0;
      corrected_valid <= 1'b0;
      answer_6        <= 1'b0;
      answer_error_6  <= 1'b0;
      evict_6         <= 1'b0;
      pointer         <= '0;
    end else begin
      for (int w = 0; w < DIR_WAYS; w++) begin
        push_6[w]     <= lookup_5 && ((target[w] && modify) || corrected[w]);
        modified_6[w] <= lookup_5 && target[w] && modify;
      end
      result_valid    <= request_5;
      result_flags    <= flags;
      error_valid     <= lookup_5 && any_uncorrectable;
      corrected_valid <= lookup_5 && (|corrected);
      answer_6        <= probe_5 || (opcode_own && shared_5);
      answer_error_6  <= grant && any_uncorrectable;
      evict_6         <= evict;
      if (evict) begin
        pointer <= (pointer == WAY_BITS'(DIR_WAYS - 1)) ? '0 : pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < DIR_WAYS; w++) begin
      word_6[w] <= (target[w] && modify) ? new_word : word[w];
    end
    set_6             <= set_5;
    result_port       <= port_5;
    result_grant      <= grant_5;
    error_way         <= first_uncorrectable;
    answer_probe_6    <= probe_number_5;
    answer_presence_6 <= {4{grant}} & (any_uncorrectable ? answer_mask : (hit_presence & answer_mask));
    evict_block_6     <= {victim_word[TAG_LOW +: 24], set_5 ^ victim_word[TAG_LOW +: 8]};
    evict_partition_6 <= victim_word[PARTITION_LOW +: 4];
    evict_presence_6  <= victim_word[PRESENCE_LOW +: 4];
  end

endmodule
