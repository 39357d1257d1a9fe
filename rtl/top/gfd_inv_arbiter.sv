module gfd_inv_arbiter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        evict_valid     [8],
  input  logic [31:0] evict_block     [8],
  input  logic [3:0]  evict_presence  [8],
  input  logic [3:0]  evict_partition [8],
  input  logic        message_valid,
  input  logic [31:0] message_block,
  input  logic [31:0] message_mask,
  input  logic [15:0] message_tag,
  input  logic [11:0] message_spid,
  input  logic [4:0]  message_host,
  input  logic [3:0]  message_partition,
  input  logic [2:0]  message_kind,
  output logic        message_take,
  output logic        message_left,
  output logic        evict_credit    [8],
  input  logic        inv_ready,
  output logic        inv_valid,
  output logic [31:0] inv_block,
  output logic [31:0] inv_mask,
  output logic [15:0] inv_tag,
  output logic [11:0] inv_spid,
  output logic [4:0]  inv_host,
  output logic [3:0]  inv_partition,
  output logic [2:0]  inv_kind
);

  localparam int DEPTH = 16;
  localparam int WIDTH = 104 + 3;

  logic [7:0]       staged;
  logic [39:0]      staged_data [8];
  logic [7:0]       order_mask;
  logic             order_active;
  logic [7:0]       blocking;
  logic [7:0]       candidates;
  logic [7:0]       evict_go;
  logic             evict_any;
  logic [2:0]       evict_bank;
  logic [WIDTH-1:0] push_data;
  logic [WIDTH-1:0] head_data;
  logic [2:0]       head_origin;
  logic             pop;
  logic [$clog2(DEPTH+1)-1:0] count;

  // eviction staging, one place for each bank
  for (genvar b = 0; b < 8; b++) begin : g_stage
    gfd_enable_register #(.WIDTH(40)) u_staged (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (evict_valid[b]),
      .d       ({evict_block[b], evict_presence[b], evict_partition[b]}),
      .q       (staged_data[b])
    );
  end

  // Evictions staged when the oldest probe's message became ready leave ahead of it, and later
  // ones wait behind it, so an eviction made before a bank's probe answer is never overtaken.
  assign blocking     = !message_valid ? 8'd0 : (order_active ? (order_mask & staged) : staged);
  assign message_take = message_valid && (blocking == 8'd0);
  assign candidates   = message_valid ? blocking : staged;

  always_comb begin
    evict_go   = '0;
    evict_bank = '0;
    for (int b = 7; b >= 0; b--) begin
      if (candidates[b]) begin
        evict_go   = '0;
        evict_go[b] = 1'b1;
        evict_bank = 3'(b);
      end
    end
    if (message_take) begin
      evict_go = '0;
    end
  end

  assign evict_any = |evict_go;

  always_comb begin
    if (message_take) begin
      push_data = {message_block, message_mask, message_tag, message_spid, message_host,
                   message_partition, message_kind, 3'd0};
    end else begin
      push_data = {staged_data[evict_bank][39:8], 32'(staged_data[evict_bank][7:4]) << (4 * evict_bank),
                   16'd0, 12'd0, 5'd0, staged_data[evict_bank][3:0], 3'd2, evict_bank};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged       <= '0;
      order_mask   <= '0;
      order_active <= 1'b0;
    end else begin
      for (int b = 0; b < 8; b++) begin
        if (evict_valid[b]) begin
          staged[b] <= 1'b1;
        end else if (evict_go[b]) begin
          staged[b] <= 1'b0;
        end
      end
      order_active <= message_valid && !message_take;
      order_mask   <= blocking & ~evict_go;
    end
  end

  // output queue: eight places for probe messages and one for each bank's eviction
  assign pop = inv_valid && inv_ready;

  gfd_queue #(.WIDTH(WIDTH), .DEPTH(DEPTH)) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (message_take || evict_any),
    .push_data  (push_data),
    .pop        (pop),
    .head_valid (inv_valid),
    .head_data  (head_data),
    .count      (count)
  );

  assign {inv_block, inv_mask, inv_tag, inv_spid, inv_host, inv_partition, inv_kind, head_origin} = head_data;

  // credits go back when the message leaves the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < 8; b++) begin
        evict_credit[b] <= 1'b0;
      end
      message_left <= 1'b0;
    end else begin
      for (int b = 0; b < 8; b++) begin
        evict_credit[b] <= pop && (inv_kind == 3'd2) && (head_origin == 3'(b));
      end
      message_left <= pop && (inv_kind != 3'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int b = 0; b < 8; b++) begin
        assert (!(evict_valid[b] && staged[b]))
          else $error("eviction from bank %0d without a free staging place", b);
      end
      assert (!((message_take || evict_any) && count == 5'(DEPTH) && !pop))
        else $error("invalidation output queue overflow");
    end
  end

endmodule
