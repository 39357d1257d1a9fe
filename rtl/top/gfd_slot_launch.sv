module gfd_slot_launch #(
  parameter int HOP_STAGES = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        select_valid,
  input  logic [7:0]  select_source,
  input  logic [1:0]  select_kind,
  input  logic [2:0]  select_probe,
  input  logic [4:0]  port_host      [4],
  input  logic [3:0]  port_opcode    [4],
  input  logic        port_shared    [4],
  input  logic [39:0] port_dpa       [4],
  input  logic [3:0]  port_partition [4],
  input  logic [1:0]  current_host,
  input  logic [31:0] current_block,
  input  logic [3:0]  current_partition,
  input  logic [1:0]  pick_port,
  input  logic [1:0]  pick_host,
  input  logic [31:0] pick_block,
  input  logic [3:0]  pick_partition,
  input  logic        table_write,
  input  logic [7:0]  table_row,
  input  logic [1:0]  table_word,
  input  logic [31:0] table_data,
  input  logic [7:0]  init_row,
  output logic        slot_valid,
  output logic [1:0]  slot_kind,
  output logic [1:0]  slot_port,
  output logic [1:0]  slot_host,
  output logic [1:0]  slot_opcode,
  output logic        slot_shared,
  output logic [11:0] slot_region,
  output logic [31:0] slot_block,
  output logic [3:0]  slot_partition,
  output logic [2:0]  slot_probe
);

  localparam int WIDTH = 2 + 2 + 2 + 2 + 1 + 12 + 32 + 4 + 3;

  logic [1:0]       next_port;
  logic [1:0]       next_host;
  logic [1:0]       next_opcode;
  logic             next_shared;
  logic [11:0]      next_region;
  logic [31:0]      next_block;
  logic [3:0]       next_partition;
  logic             chosen_valid;
  logic [7:0]       chosen_source;
  logic [1:0]       chosen_kind;
  logic [2:0]       chosen_probe;
  logic             stage_valid [HOP_STAGES + 1];
  logic [WIDTH-1:0] stage_data  [HOP_STAGES + 1];

  // The choice is registered here, and the crossbar runs in the next cycle on the slot data that
  // the top holds from the same edge. The hop to the bank carries the crossbar, so that the
  // arbitration cycle ends at these few bits.
  gfd_enable_register #(.WIDTH(8 + 2 + 3)) u_choice (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (select_valid),
    .d       ({select_source, select_kind, select_probe}),
    .q       ({chosen_source, chosen_kind, chosen_probe})
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chosen_valid <= 1'b0;
    end else begin
      chosen_valid <= select_valid;
    end
  end

  // crossbar select, one of sources 0 to 6 at most
  always_comb begin
    next_port      = '0;
    next_host      = '0;
    next_opcode    = '0;
    next_shared    = 1'b0;
    next_region    = '0;
    next_block     = '0;
    next_partition = '0;
    for (int p = 0; p < 4; p++) begin
      if (chosen_source[p]) begin
        next_port      = next_port | ((chosen_kind == 2'd0) ? 2'(p) : 2'd0);
        next_host      = next_host | port_host[p][1:0];
        next_opcode    = next_opcode | port_opcode[p][1:0];
        next_shared    = next_shared | port_shared[p];
        next_region    = next_region | port_dpa[p][38:27];
        next_block     = next_block | port_dpa[p][39:8];
        next_partition = next_partition | port_partition[p];
      end
    end
    if (chosen_source[4]) begin
      next_host      = next_host | current_host;
      next_opcode    = next_opcode | 2'd1;
      next_shared    = 1'b1;
      next_region    = next_region | current_block[30:19];
      next_block     = next_block | current_block;
      next_partition = next_partition | current_partition;
    end
    if (chosen_source[5]) begin
      next_opcode    = next_opcode | {1'b0, table_write};
      next_region    = next_region | {table_row, 2'b00, table_word};
      next_block     = next_block | table_data;
    end
    if (chosen_source[6]) begin
      next_region    = next_region | {init_row, 4'd0};
    end

    // the picked read for ownership overrides the others, its select settles last
    if (chosen_source[7]) begin
      next_port      = (chosen_kind == 2'd0) ? pick_port : 2'd0;
      next_host      = pick_host;
      next_opcode    = 2'd1;
      next_shared    = 1'b1;
      next_region    = pick_block[30:19];
      next_block     = pick_block;
      next_partition = pick_partition;
    end
  end

  // spine stages
  assign stage_valid[0] = chosen_valid;
  assign stage_data[0]  = {chosen_kind, next_port, next_host, next_opcode, next_shared, next_region,
                           next_block, next_partition, chosen_probe};

  for (genvar s = 1; s <= HOP_STAGES; s++) begin : g_hop
    gfd_enable_register #(.WIDTH(WIDTH)) u_stage (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (stage_valid[s-1]),
      .d       (stage_data[s-1]),
      .q       (stage_data[s])
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_valid[s] <= 1'b0;
      end else begin
        stage_valid[s] <= stage_valid[s-1];
      end
    end
  end

  assign slot_valid = stage_valid[HOP_STAGES];
  assign {slot_kind, slot_port, slot_host, slot_opcode, slot_shared, slot_region,
          slot_block, slot_partition, slot_probe} = stage_data[HOP_STAGES];

endmodule
