module gfd_port_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        open,
  input  logic        fab_valid,
  output logic        fab_ready,
  input  logic [87:0] fab_request,
  input  logic        free,
  output logic        head_valid,
  output logic [87:0] head_request,
  output logic        busy
);

  logic        skid_valid;
  logic [87:0] skid_request;
  logic        accept;
  logic        head_load;
  logic        skid_load;
  logic        head_next;
  logic        skid_next;
  logic        head_fill;
  logic [87:0] head_input;

  assign accept = fab_valid && fab_ready;

  // two places, head first
  // A valid head moves on at the edge where the decode register is free. Free comes from the
  // arbiter across the spine, so it only selects between terms that are ready before it. Ready is
  // high only with the skid empty, so an accept never meets a full skid.
  assign head_fill = skid_valid || accept;
  assign head_next = free ? head_fill : (head_valid || accept);
  assign skid_next = !free && head_valid && head_fill;
  assign head_load = free ? head_fill : (!head_valid && accept);

  // The skid loads on every accept behind a valid head, moved on or not, which keeps its clock
  // gate out of the grant's cone. The copy is not used when the head moves on in the same cycle.
  assign skid_load = head_valid && accept;

  assign head_input = skid_valid ? skid_request : fab_request;

  gfd_enable_register #(.WIDTH(88)) u_head (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (head_load),
    .d       (head_input),
    .q       (head_request)
  );

  gfd_enable_register #(.WIDTH(88)) u_skid (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (skid_load),
    .d       (fab_request),
    .q       (skid_request)
  );

  // ready is registered, so it stays high only while a place is left for the next edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      fab_ready  <= 1'b0;
    end else begin
      head_valid <= head_next;
      skid_valid <= skid_next;
      fab_ready  <= open && !skid_next;
    end
  end

  assign busy = head_valid || skid_valid;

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
      assert (!(accept && skid_valid && !(free || !head_valid)))
        else $error("port stage accepted with both places full");
    end
  end

endmodule
