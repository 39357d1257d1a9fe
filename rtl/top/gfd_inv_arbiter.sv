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

  // the head register counts as one of the DEPTH places
  localparam int STORE = DEPTH - 1;
  localparam int PW = $clog2(STORE);
  localparam int CW = $clog2(DEPTH + 1);

  logic [7:0]       staged;
  logic [39:0]      staged_data [8];
  logic [7:0]       order_mask;
  logic             order_active;
  logic [7:0]       candidates;
  logic [7:0]       evict_go;
  logic             evict_any;
  logic [2:0]       evict_bank;
  logic [WIDTH-1:0] evict_data;
  logic             held_valid;
  logic [WIDTH-1:0] held_data;
  logic [WIDTH-1:0] probe_data;
  logic [WIDTH-1:0] first_data;
  logic [WIDTH-1:0] entry [STORE];
  logic [WIDTH-1:0] store_out;
  logic [WIDTH-1:0] head_next;
  logic [WIDTH-1:0] head_data;
  logic [WIDTH-7:0] head_high;
  logic [5:0]       head_low;
  logic [2:0]       head_origin;
  logic [PW-1:0]    write_ptr;
  logic [PW-1:0]    write_after;
  logic [PW-1:0]    read_ptr;
  logic [CW-1:0]    stored;
  logic [CW-1:0]    stored_base;
  logic [1:0]       pushes;
  logic             head_free;
  logic             head_load;
  logic             pop;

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
  // ones wait behind it, so an eviction made before a bank's probe answer is never overtaken. The
  // staging places sit along the spine, so the chosen eviction is held for a cycle at the queue
  // before it is pushed, and the message waits until no eviction ahead of it is left in staging.
  assign candidates = order_active ? (order_mask & staged) : staged;

  always_comb begin
    evict_go   = '0;
    evict_bank = '0;
    for (int b = 7; b >= 0; b--) begin
      if (candidates[b]) begin
        evict_go    = '0;
        evict_go[b] = 1'b1;
        evict_bank  = 3'(b);
      end
    end
  end

  assign evict_any    = |candidates;
  assign message_take = message_valid && !evict_any;

  assign evict_data = {staged_data[evict_bank][39:8], 32'(staged_data[evict_bank][7:4]) << (4 * evict_bank),
                       16'd0, 12'd0, 5'd0, staged_data[evict_bank][3:0], 3'd2, evict_bank};

  gfd_enable_register #(.WIDTH(WIDTH)) u_held (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (evict_any),
    .d       (evict_data),
    .q       (held_data)
  );

  assign probe_data = {message_block, message_mask, message_tag, message_spid, message_host,
                       message_partition, message_kind, 3'd0};
  assign first_data = held_valid ? held_data : probe_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged       <= '0;
      order_mask   <= '0;
      order_active <= 1'b0;
      held_valid   <= 1'b0;
    end else begin
      held_valid <= evict_any;
      for (int b = 0; b < 8; b++) begin
        if (evict_valid[b]) begin
          staged[b] <= 1'b1;
        end else if (evict_go[b]) begin
          staged[b] <= 1'b0;
        end
      end
      order_active <= message_valid && !message_take;
      order_mask   <= candidates & ~evict_go;
    end
  end

  // output queue: eight places for probe messages and one for each bank's eviction
  // The held eviction is written at the write pointer and a message behind it, so the data of
  // every place is chosen from registers and only the write enables wait for the message. When
  // the storage is empty the head loads the first of them in the same cycle.
  assign pop       = inv_valid && inv_ready;
  assign head_free = !inv_valid || pop;
  assign pushes    = 2'(held_valid) + 2'(message_take);

  // the count is moved by the eviction first, since the message and the pop come late
  assign stored_base = stored + CW'(held_valid);
  assign head_load = head_free && ((stored != '0) || held_valid || message_take);

  for (genvar i = 0; i < STORE; i++) begin : g_entry
    logic write_here;

    assign write_here = ((write_ptr == PW'(i)) && (held_valid || message_take))
                        || ((write_after == PW'(i)) && held_valid && message_take);

    gfd_enable_register #(.WIDTH(WIDTH)) u_entry (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (write_here),
      .d       ((held_valid && (write_ptr == PW'(i))) ? held_data : probe_data),
      .q       (entry[i])
    );
  end

  always_comb begin
    store_out = '0;
    for (int i = 0; i < STORE; i++) begin
      if (read_ptr == PW'(i)) begin
        store_out = entry[i];
      end
    end
  end

  // the head takes the oldest stored place, or the first push when nothing is stored
  assign head_next = (stored != '0) ? store_out : first_data;

  // the kind and origin fields reset to zero, so that inv_kind is known from reset on
  gfd_enable_register #(.WIDTH(WIDTH - 6)) u_head (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (head_load),
    .d       (head_next[WIDTH-1:6]),
    .q       (head_high)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_low <= '0;
    end else if (head_load) begin
      head_low <= head_next[5:0];
    end
  end

  assign head_data = {head_high, head_low};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr   <= '0;
      write_after <= PW'(1);
      read_ptr    <= '0;
      stored      <= '0;
      inv_valid   <= 1'b0;
    end else begin
      if (pushes == 2'd1) begin
        write_ptr   <= write_after;
        write_after <= (write_after == PW'(STORE - 1)) ? '0 : write_after + 1'b1;
      end else if (pushes == 2'd2) begin
        write_ptr   <= (write_after == PW'(STORE - 1)) ? '0 : write_after + 1'b1;
        write_after <= (write_after == PW'(STORE - 1)) ? PW'(1)
                     : (write_after == PW'(STORE - 2)) ? '0 : write_after + PW'(2);
      end
      if (head_load) begin
        read_ptr <= (read_ptr == PW'(STORE - 1)) ? '0 : read_ptr + 1'b1;
      end
      case ({message_take, head_load})
        2'b10:   stored <= stored_base + 1'b1;
        2'b01:   stored <= stored_base - 1'b1;
        default: stored <= stored_base;
      endcase
      if (head_free) begin
        inv_valid <= head_load;
      end
    end
  end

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
      for (int b = 0; b < 8; b++) begin
        assert (!(evict_valid[b] && staged[b]))
          else $error("eviction from bank %0d without a free staging place", b);
      end
      assert ({1'b0, stored} + (CW+1)'(pushes) - (CW+1)'(head_load) <= (CW+1)'(STORE))
        else $error("invalidation output queue overflow");
    end
  end

endmodule
