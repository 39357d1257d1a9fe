module gfd_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 12,
  // low bits of the head register that reset to zero, for fields that must be known while
  // head_valid is low
  parameter int RESET_BITS = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  // the head register counts as one of the DEPTH places
  localparam int STORE = DEPTH - 1;
  localparam int PW = $clog2(STORE);
  localparam int CW = $clog2(DEPTH + 1);

  logic [WIDTH-1:0] entry [STORE];
  logic [PW-1:0]    write_ptr;
  logic [PW-1:0]    read_ptr;
  logic [CW-1:0]    stored;
  logic             head_free;
  logic             to_head;
  logic             to_store;
  logic             from_store;
  logic             head_load;
  logic [WIDTH-1:0] head_next;
  logic [WIDTH-1:0] store_out;
  logic [WIDTH-RESET_BITS-1:0] head_high;

  assign head_free  = !head_valid || pop;
  assign from_store = head_free && (stored != 0);
  assign to_head    = push && head_free && (stored == 0);
  assign to_store   = push && !to_head;
  assign head_load  = from_store || to_head;

  // storage entries
  // A push is written at the write pointer even when it goes straight to the head, where the
  // pointer then stays, so the enables do not wait for pop.
  for (genvar i = 0; i < STORE; i++) begin : g_entry
    gfd_enable_register #(.WIDTH(WIDTH)) u_entry (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (push && (write_ptr == PW'(i))),
      .d       (push_data),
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

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      stored    <= '0;
    end else begin
      if (to_store) begin
        write_ptr <= (write_ptr == PW'(STORE - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (from_store) begin
        read_ptr <= (read_ptr == PW'(STORE - 1)) ? '0 : read_ptr + 1'b1;
      end
      stored <= stored + CW'(to_store) - CW'(from_store);
    end
  end

  // head register, loaded from the storage whenever anything is stored
  assign head_next = (stored != 0) ? store_out : push_data;

  gfd_enable_register #(.WIDTH(WIDTH - RESET_BITS)) u_head (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (head_load),
    .d       (head_next[WIDTH-1:RESET_BITS]),
    .q       (head_high)
  );

  if (RESET_BITS > 0) begin : g_head_reset
    logic [RESET_BITS-1:0] head_low;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_low <= '0;
      end else if (head_load) begin
        head_low <= head_next[RESET_BITS-1:0];
      end
    end

    assign head_data = {head_high, head_low};
  end else begin : g_head_plain
    assign head_data = head_high;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= head_load;
    end
  end

  assign count = stored + CW'(head_valid);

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
      assert (!(to_store && stored == CW'(STORE)))
        else $error("gfd_queue overflow");
    end
  end

endmodule
