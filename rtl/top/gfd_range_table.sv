module gfd_range_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write,
  input  logic [1:0]  write_decoder,
  input  logic [1:0]  write_field,
  input  logic [28:0] write_data,
  input  logic [1:0]  read_decoder,
  input  logic [1:0]  read_field,
  output logic [31:0] read_data,
  input  logic [28:0] search_region    [4],
  output logic        search_hit       [4],
  output logic [12:0] search_offset    [4],
  output logic        search_in_pool   [4],
  output logic        search_shared    [4],
  output logic [3:0]  search_partition [4]
);

  logic [28:0] base      [4];
  logic [28:0] limit     [4];
  logic [28:0] offset    [4];
  logic        enable    [4];
  logic        shared    [4];
  logic [3:0]  partition [4];
  logic [16:0] pool_high [4];
  logic [16:0] pool_carry_high [4];
  logic [12:0] carry_from [4];
  logic [16:0] write_pool_high;

  // The device region is in the pool when region + OFFSET has bits 28:12 clear. These are kept
  // beside OFFSET as the region bits 28:12 that give zero without and with a carry out of bit 11,
  // and the lowest region bits 11:0 that carry, so the search needs no 29-bit add.
  assign write_pool_high = 17'd0 - write_data[28:12];

  // decoder registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int d = 0; d < 4; d++) begin
        base[d]      <= '0;
        limit[d]     <= '0;
        offset[d]    <= '0;
        enable[d]    <= 1'b0;
        shared[d]    <= 1'b0;
        partition[d] <= '0;
        pool_high[d] <= '0;
        pool_carry_high[d] <= 17'h1ffff;
        carry_from[d] <= 13'h1000;
      end
    end else if (write) begin
      case (write_field)
        2'd0: base[write_decoder] <= write_data[28:0];
        2'd1: limit[write_decoder] <= write_data[28:0];
        2'd2: begin
          offset[write_decoder]          <= write_data[28:0];
          pool_high[write_decoder]       <= write_pool_high;
          pool_carry_high[write_decoder] <= write_pool_high - 17'd1;
          carry_from[write_decoder]      <= 13'h1000 - {1'b0, write_data[11:0]};
        end
        default: begin
          enable[write_decoder]    <= write_data[0];
          shared[write_decoder]    <= write_data[1];
          partition[write_decoder] <= write_data[7:4];
        end
      endcase
    end
  end

  always_comb begin
    case (read_field)
      2'd0: read_data = {3'b0, base[read_decoder]};
      2'd1: read_data = {3'b0, limit[read_decoder]};
      2'd2: read_data = {3'b0, offset[read_decoder]};
      default: read_data = {24'b0, partition[read_decoder], 2'b0, shared[read_decoder], enable[read_decoder]};
    endcase
  end

  // four searches
  for (genvar p = 0; p < 4; p++) begin : g_search
    logic [3:0] match;
    logic [3:0] carry;
    logic [3:0] in_pool;

    always_comb begin
      for (int d = 0; d < 4; d++) begin
        match[d]   = enable[d] && (search_region[p] >= base[d]) && (search_region[p] <= limit[d]);
        carry[d]   = ({1'b0, search_region[p][11:0]} >= carry_from[d]);
        in_pool[d] = carry[d] ? (search_region[p][28:12] == pool_carry_high[d])
                              : (search_region[p][28:12] == pool_high[d]);
      end
    end

    always_comb begin
      search_offset[p]    = '0;
      search_in_pool[p]   = 1'b0;
      search_shared[p]    = 1'b0;
      search_partition[p] = '0;
      for (int d = 3; d >= 0; d--) begin
        if (match[d]) begin
          search_offset[p]    = offset[d][12:0];
          search_in_pool[p]   = in_pool[d];
          search_shared[p]    = shared[d];
          search_partition[p] = partition[d];
        end
      end
    end

    assign search_hit[p] = |match;
  end

endmodule
