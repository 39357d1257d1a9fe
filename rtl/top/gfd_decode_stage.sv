module gfd_decode_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        head_valid,
  input  logic [87:0] head_request,
  input  logic        source_hit,
  input  logic [4:0]  source_host,
  input  logic        range_hit,
  input  logic [12:0] range_offset,
  input  logic        range_in_pool,
  input  logic        range_shared,
  input  logic [3:0]  range_partition,
  input  logic        grant,
  output logic        free,
  output logic        valid,
  output logic [2:0]  code,
  output logic [4:0]  host,
  output logic        shared,
  output logic [3:0]  partition,
  output logic [39:0] dpa,
  output logic [3:0]  opcode,
  output logic        ownership,
  output logic [11:0] spid,
  output logic [15:0] tag
);

  logic [55:0] addr;
  logic [11:0] head_spid;
  logic [3:0]  head_opcode;
  logic [15:0] head_tag;
  logic        bad_opcode;
  logic        found_host;
  logic        in_pool;
  logic [4:0]  next_host;
  logic [39:0] next_address;
  logic [12:0] next_offset;
  logic [39:0] address;
  logic        matched;
  logic [12:0] offset;
  logic [3:0]  next_partition;
  logic        next_shared;
  logic        take;
  logic        empty;

  assign {addr, head_spid, head_opcode, head_tag} = head_request;

  // the upper region bits were decoded from the head register beside this stage
  logic unused_region;
  assign unused_region = ^addr[55:40];

  // status code, highest precedence first; code 0 marks a request for a bank
  // The searches' flags are registered and the code is formed from them after the register.
  always_comb begin
    if (bad_opcode) begin
      code = 3'd5;
    end else if (!found_host) begin
      code = 3'd2;
    end else if (!matched) begin
      code = 3'd3;
    end else if (!in_pool) begin
      code = 3'd4;
    end else begin
      code = 3'd0;
    end
  end

  // The tables give a zero host, offset, partition and shared bit where nothing matches. The
  // address is kept whole and cleared at the device region add, so that the range match does not
  // drive the address flops.
  assign next_host      = source_host;
  assign next_address   = addr[39:0];
  assign next_offset    = range_offset;
  assign next_partition = range_partition;
  assign next_shared    = range_shared;

  // The port stage moves its head on whenever this register is free, so free is the only part of
  // the grant that crosses the spine to it.
  assign free = empty || grant;
  assign take = head_valid && free;

  // the read-for-ownership flag is decoded ahead of the register, since the arbiter needs it early
  gfd_enable_register #(.WIDTH(3 + 5 + 1 + 4 + 1 + 40 + 13 + 4 + 1 + 12 + 16)) u_decode (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (take),
    .d       ({head_opcode[3:2] != 2'b00, source_hit, range_in_pool, next_host, next_shared, next_partition,
               range_hit, next_address, next_offset, head_opcode, head_opcode == 4'd1, head_spid, head_tag}),
    .q       ({bad_opcode, found_host, in_pool, host, shared, partition, matched, address, offset,
               opcode, ownership, spid, tag})
  );

  // the device region add is done here, beside arbitration, since only the data path uses it
  assign dpa = matched ? {address[39:27] + offset, address[26:0]} : 40'd0;

  // The valid bit is held twice. The arbiter reads its own copy, so that this register stands
  // beside the arbiter, while the copy behind free and take moves with the port stage. The second
  // copy is kept inverted, so that synthesis does not merge the two.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
      empty <= 1'b1;
    end else begin
      valid <= (head_valid && (!valid || grant)) || (valid && !grant);
      empty <= !((head_valid && (empty || grant)) || (!empty && !grant));
    end
  end

  // checks start once a reset has acted, since every register starts unknown
  // a random start can give the reset pipeline a short low pulse ahead of the
  // real reset, so the checks arm only on the fourth cycle in a row in reset
  logic [2:0] reset_cycles = 3'd0;
  logic       reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_cycles <= 3'd0;
    end else if (reset_cycles != 3'd4) begin
      reset_cycles <= reset_cycles + 3'd1;
    end
    if (!rst_n && reset_cycles == 3'd3) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (empty == !valid)
        else $error("decode valid copies out of step");
    end
  end

endmodule
