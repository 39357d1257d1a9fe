module gfd_bank_slot (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        slot_valid,
  input  logic [1:0]  slot_kind,
  input  logic [1:0]  slot_port,
  input  logic [1:0]  slot_host,
  input  logic [1:0]  slot_opcode,
  input  logic        slot_shared,
  input  logic [11:0] slot_region,
  input  logic [31:0] slot_block,
  input  logic [3:0]  slot_partition,
  input  logic [2:0]  slot_probe,

  output logic        grant_read_0,
  output logic        init_0,
  output logic [7:0]  row_0,

  output logic        grant_read_1,
  output logic        lookup_1,
  output logic        init_1,
  output logic [7:0]  set_1,

  output logic        lookup_2,
  output logic        request_2,
  output logic        table_2,
  output logic [1:0]  host_2,
  output logic [1:0]  opcode_2,
  output logic        shared_2,
  output logic [11:0] region_2,
  output logic [31:0] block_2,

  input  logic        grant_3,
  output logic [2:0]  probe_number_3,

  output logic [7:0]  set_4,
  output logic [23:0] tag_4,
  output logic        ahead_same_set_4,

  output logic        request_5,
  output logic        probe_5,
  output logic        lookup_5,
  output logic [1:0]  port_5,
  output logic [1:0]  host_5,
  output logic [1:0]  opcode_5,
  output logic        shared_5,
  output logic [7:0]  set_5,
  output logic [23:0] tag_5,
  output logic [3:0]  partition_5,
  output logic [2:0]  probe_number_5,
  output logic        grant_5,
  output logic        ahead_same_set_5,
  output logic        ahead_same_tag_5
);

  localparam logic [1:0] KIND_REQUEST = 2'd0;
  localparam logic [1:0] KIND_PROBE   = 2'd1;
  localparam logic [1:0] KIND_TABLE   = 2'd2;
  localparam logic [1:0] KIND_INIT    = 2'd3;

  localparam logic [1:0] OPCODE_WRITE = 2'd2;

  // b0, bank input register
  logic        valid_0;
  logic [1:0]  kind_0;
  logic [1:0]  port_0;
  logic [1:0]  host_0;
  logic [1:0]  opcode_0;
  logic        shared_0;
  logic [11:0] region_0;
  logic [31:0] block_0;
  logic [3:0]  partition_0;
  logic [2:0]  probe_number_0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_0 <= 1'b0;
    end else begin
      valid_0 <= slot_valid;
    end
  end

  always_ff @(posedge clk) begin
    kind_0         <= slot_kind;
    port_0         <= slot_port;
    host_0         <= slot_host;
    opcode_0       <= slot_opcode;
    shared_0       <= slot_shared;
    region_0       <= slot_region;
    block_0        <= slot_block;
    partition_0    <= slot_partition;
    probe_number_0 <= slot_probe;
  end

  assign grant_read_0 = valid_0 && ((kind_0 == KIND_REQUEST) || (kind_0 == KIND_TABLE));
  assign init_0       = valid_0 && (kind_0 == KIND_INIT);
  assign row_0        = region_0[11:4];

  // b1, grant sram output
  logic        request_1;
  logic        probe_1;
  logic        table_1;
  logic [1:0]  port_1;
  logic [1:0]  host_1;
  logic [1:0]  opcode_1;
  logic        shared_1;
  logic [11:0] region_1;
  logic [31:0] block_1;
  logic [3:0]  partition_1;
  logic [2:0]  probe_number_1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_1    <= 1'b0;
      probe_1      <= 1'b0;
      table_1      <= 1'b0;
      init_1       <= 1'b0;
      grant_read_1 <= 1'b0;
      lookup_1     <= 1'b0;
    end else begin
      request_1    <= valid_0 && (kind_0 == KIND_REQUEST);
      probe_1      <= valid_0 && (kind_0 == KIND_PROBE);
      table_1      <= valid_0 && (kind_0 == KIND_TABLE);
      init_1       <= init_0;
      grant_read_1 <= grant_read_0;
      lookup_1     <= valid_0 && (((kind_0 == KIND_REQUEST) && shared_0 && (opcode_0 != OPCODE_WRITE)) || (kind_0 == KIND_PROBE));
    end
  end

  // an initialization slot addresses its row in every way
  always_ff @(posedge clk) begin
    port_1         <= port_0;
    host_1         <= host_0;
    opcode_1       <= opcode_0;
    shared_1       <= shared_0;
    region_1       <= region_0;
    block_1        <= block_0;
    partition_1    <= partition_0;
    probe_number_1 <= probe_number_0;
    set_1          <= (kind_0 == KIND_INIT) ? region_0[11:4] : block_0[7:0] ^ block_0[15:8];
  end

  // b2, grant row register and directory sram output
  logic        probe_2;
  logic [1:0]  port_2;
  logic [7:0]  set_2;
  logic [3:0]  partition_2;
  logic [2:0]  probe_number_2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_2 <= 1'b0;
      probe_2   <= 1'b0;
      table_2   <= 1'b0;
      lookup_2  <= 1'b0;
    end else begin
      request_2 <= request_1;
      probe_2   <= probe_1;
      table_2   <= table_1;
      lookup_2  <= lookup_1;
    end
  end

  always_ff @(posedge clk) begin
    port_2         <= port_1;
    host_2         <= host_1;
    opcode_2       <= opcode_1;
    shared_2       <= shared_1;
    region_2       <= region_1;
    block_2        <= block_1;
    partition_2    <= partition_1;
    probe_number_2 <= probe_number_1;
    set_2          <= set_1;
  end

  // b3, directory read register and verdict
  logic        request_3;
  logic        probe_3;
  logic        lookup_3;
  logic [1:0]  port_3;
  logic [1:0]  host_3;
  logic [1:0]  opcode_3;
  logic        shared_3;
  logic [7:0]  set_3;
  logic [23:0] tag_3;
  logic [3:0]  partition_3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_3 <= 1'b0;
      probe_3   <= 1'b0;
      lookup_3  <= 1'b0;
    end else begin
      request_3 <= request_2;
      probe_3   <= probe_2;
      lookup_3  <= lookup_2;
    end
  end

  always_ff @(posedge clk) begin
    port_3         <= port_2;
    host_3         <= host_2;
    opcode_3       <= opcode_2;
    shared_3       <= shared_2;
    set_3          <= set_2;
    tag_3          <= block_2[31:8];
    partition_3    <= partition_2;
    probe_number_3 <= probe_number_2;
  end

  // b4, sec-ded output
  logic        request_4;
  logic        probe_4;
  logic        lookup_4;
  logic [1:0]  port_4;
  logic [1:0]  host_4;
  logic [1:0]  opcode_4;
  logic        shared_4;
  logic [3:0]  partition_4;
  logic [2:0]  probe_number_4;
  logic        grant_4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_4 <= 1'b0;
      probe_4   <= 1'b0;
      lookup_4  <= 1'b0;
    end else begin
      request_4 <= request_3;
      probe_4   <= probe_3;
      lookup_4  <= lookup_3;
    end
  end

  // the slot two ahead of b4 is at b5 now
  always_ff @(posedge clk) begin
    port_4           <= port_3;
    host_4           <= host_3;
    opcode_4         <= opcode_3;
    shared_4         <= shared_3;
    set_4            <= set_3;
    tag_4            <= tag_3;
    partition_4      <= partition_3;
    probe_number_4   <= probe_number_3;
    grant_4          <= grant_3;
    ahead_same_set_4 <= set_3 == set_5;
  end

  // b5, decision
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_5 <= 1'b0;
      probe_5   <= 1'b0;
      lookup_5  <= 1'b0;
    end else begin
      request_5 <= request_4;
      probe_5   <= probe_4;
      lookup_5  <= lookup_4;
    end
  end

  always_ff @(posedge clk) begin
    port_5           <= port_4;
    host_5           <= host_4;
    opcode_5         <= opcode_4;
    shared_5         <= shared_4;
    set_5            <= set_4;
    tag_5            <= tag_4;
    partition_5      <= partition_4;
    probe_number_5   <= probe_number_4;
    grant_5          <= grant_4;
    ahead_same_set_5 <= set_4 == set_5;
    ahead_same_tag_5 <= tag_4 == tag_5;
  end

endmodule
