module gfd_port_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        open,
  input  logic        fab_valid,
  output logic        fab_ready,
  input  logic [87:0] fab_request,
  input  logic        take,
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
  logic [87:0] head_input;

  assign accept = fab_valid && fab_ready;

  // two places, head first
  always_comb begin
    head_next = head_valid;
    skid_next = skid_valid;
    head_load = 1'b0;
    skid_load = 1'b0;
    if (take || !head_valid) begin
      if (skid_valid) begin
        head_next = 1'b1;
        head_load = 1'b1;
        skid_next = accept;
        skid_load = accept;
      end else begin
        head_next = accept;
        head_load = accept;
      end
    end else if (accept) begin
      skid_next = 1'b1;
      skid_load = 1'b1;
    end
  end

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
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(accept && skid_valid && !(take || !head_valid)))
        else $error("port stage accepted with both places full");
    end
  end

endmodule
