module gfd_config_miter #(
  parameter int PCLK_LEVEL_MIN = 2
) (
  input  logic        step,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,
  input  logic [15:0] apb_addr,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [31:0] apb_wdata,
  input  logic        traffic_idle,
  input  logic        table_rdata_valid,
  input  logic [31:0] table_rdata,
  input  logic [31:0] source_rdata,
  input  logic [31:0] range_rdata,
  input  logic [31:0] error_status,
  input  logic [31:0] error_counts,
  input  logic [31:0] inject_rdata
);

  localparam int HOP_STAGES = 0;
  localparam int DIR_WAYS   = gfd_bank_pkg::DIRECTORY_WAYS;

  // The sby script turns the registers clocked by step into registers of the solver's own step.
  // clk toggles at every step, and pclk keeps each level for at least PCLK_LEVEL_MIN steps, so a
  // pclk period spans at least PCLK_LEVEL_MIN clk periods, at any phase.
  logic       clk = 1'b0;
  logic       pclk_last = 1'b0;
  logic [3:0] pclk_held = 4'd0;
  logic       pclk_rise;

  always_ff @(posedge step) begin
    clk       <= !clk;
    pclk_last <= pclk;
    if (pclk != pclk_last) begin
      pclk_held <= 4'd1;
    end else if (pclk_held != 4'(PCLK_LEVEL_MIN)) begin
      pclk_held <= pclk_held + 4'd1;
    end
  end

  assign pclk_rise = pclk && !pclk_last;

  always_comb begin
    if (pclk != pclk_last) begin
      assume (pclk_held == 4'(PCLK_LEVEL_MIN));
    end
  end

  // resets as gfd_top makes them
  logic core_sync_n;
  logic top_rst_n;
  logic prst_n;

  gfd_reset_sync u_core_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_sync_n)
  );

  gfd_reset_sync u_apb_reset (
    .clk         (pclk),
    .async_rst_n (presetn),
    .sync_rst_n  (prst_n)
  );

  always_ff @(posedge clk) begin
    top_rst_n <= core_sync_n;
  end

  // Copy 0 has the unchanged controller and copy 1 the mutant. The sby script starts every
  // register at zero, which is the reset state of both copies and of the reset synchronizers.
  logic [31:0] apb_rdata     [2];
  logic        apb_ready     [2];
  logic        apb_slverr    [2];
  logic        request       [2];
  logic [13:0] request_addr  [2];
  logic        request_write [2];
  logic [31:0] request_wdata [2];
  logic        core_ack      [2];
  logic        core_seen     [2];
  logic        core_up       [2];
  logic [31:0] core_rdata    [2];
  logic        core_error    [2];
  logic        open          [2];
  logic        sweep         [2];
  logic [7:0]  sweep_row     [2];
  logic        table_slot    [2];
  logic [2:0]  table_bank    [2];
  logic        table_write   [2];
  logic [7:0]  table_row     [2];
  logic [1:0]  table_word    [2];
  logic [31:0] table_data    [2];
  logic        source_write  [2];
  logic [4:0]  source_index  [2];
  logic        range_write   [2];
  logic [1:0]  range_decoder [2];
  logic [1:0]  range_field   [2];
  logic        status_write  [2];
  logic        inject_write  [2];

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    gfd_apb_interface u_apb (
      .pclk          (pclk),
      .prst_n        (prst_n),
      .apb_addr      (apb_addr[15:2]),
      .apb_sel       (apb_sel),
      .apb_enable    (apb_enable),
      .apb_write     (apb_write),
      .apb_wdata     (apb_wdata),
      .apb_rdata     (apb_rdata[copy]),
      .apb_ready     (apb_ready[copy]),
      .apb_slverr    (apb_slverr[copy]),
      .request       (request[copy]),
      .request_addr  (request_addr[copy]),
      .request_write (request_write[copy]),
      .request_wdata (request_wdata[copy]),
      .core_ack      (core_ack[copy]),
      .core_seen     (core_seen[copy]),
      .core_up       (core_up[copy]),
      .core_rdata    (core_rdata[copy]),
      .core_error    (core_error[copy])
    );
  end

`define GFD_CONFIG_PORTS(copy) \
    .clk               (clk), \
    .rst_n             (top_rst_n), \
    .request           (request[copy]), \
    .request_addr      (request_addr[copy]), \
    .request_write     (request_write[copy]), \
    .request_wdata     (request_wdata[copy]), \
    .core_ack          (core_ack[copy]), \
    .core_seen         (core_seen[copy]), \
    .core_up           (core_up[copy]), \
    .core_rdata        (core_rdata[copy]), \
    .core_error        (core_error[copy]), \
    .traffic_idle      (traffic_idle), \
    .open              (open[copy]), \
    .sweep             (sweep[copy]), \
    .sweep_row         (sweep_row[copy]), \
    .table_slot        (table_slot[copy]), \
    .table_bank        (table_bank[copy]), \
    .table_write       (table_write[copy]), \
    .table_row         (table_row[copy]), \
    .table_word        (table_word[copy]), \
    .table_data        (table_data[copy]), \
    .table_rdata_valid (table_rdata_valid), \
    .table_rdata       (table_rdata), \
    .source_write      (source_write[copy]), \
    .source_index      (source_index[copy]), \
    .source_rdata      (source_rdata), \
    .range_write       (range_write[copy]), \
    .range_decoder     (range_decoder[copy]), \
    .range_field       (range_field[copy]), \
    .range_rdata       (range_rdata), \
    .status_write      (status_write[copy]), \
    .inject_write      (inject_write[copy]), \
    .error_status      (error_status), \
    .error_counts      (error_counts), \
    .inject_rdata      (inject_rdata)

  gfd_config_control #(.HOP_STAGES(HOP_STAGES), .DIR_WAYS(DIR_WAYS)) u_config_original (
    `GFD_CONFIG_PORTS(0)
  );

  gfd_config_control_mutant #(.HOP_STAGES(HOP_STAGES), .DIR_WAYS(DIR_WAYS)) u_config_mutant (
    `GFD_CONFIG_PORTS(1)
  );

  // The sby script cuts sweep_row to a free value that both copies share, and the sweep may end
  // at any clk edge once four pclk edges have passed after the core reset. The 256 cycles of the
  // real sweep span more than four pclk periods down to 16 MHz. The sweep must outlast the three
  // pclk edges in which the APB side can still see an acknowledge given before the reset.
  logic [2:0] sweep_pclk_edges = 3'd0;

  always_ff @(posedge step) begin
    if (!top_rst_n) begin
      sweep_pclk_edges <= 3'd0;
    end else if (pclk_rise && (sweep_pclk_edges != 3'd4)) begin
      sweep_pclk_edges <= sweep_pclk_edges + 3'd1;
    end
  end

  always_comb begin
    if (sweep_pclk_edges != 3'd4) begin
      assume (u_config_original.sweep_row != 8'hff);
    end
  end

  // each reset held low across at least two rising edges of its clock
  logic [1:0] core_low_edges = 2'd0;
  logic [1:0] apb_low_edges  = 2'd0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      core_low_edges <= 2'd0;
    end else if (core_low_edges != 2'd2) begin
      core_low_edges <= core_low_edges + 2'd1;
    end
  end

  always_ff @(posedge pclk) begin
    if (presetn) begin
      apb_low_edges <= 2'd0;
    end else if (apb_low_edges != 2'd2) begin
      apb_low_edges <= apb_low_edges + 2'd1;
    end
  end

  always_comb begin
    if (core_low_edges == 2'd1) begin
      assume (!rst_n);
    end
    if (apb_low_edges == 2'd1) begin
      assume (!presetn);
    end
  end

`ifndef CORE_RESETS
  // no core reset after power-up
  always_comb begin
    assume (rst_n);
  end
`endif

`ifndef APB_RESETS
  // no apb reset after power-up
  always_comb begin
    assume (presetn);
  end
`endif

  // apb master, as sampled at the last pclk edge
  logic        bus_held = 1'b0;
  logic [13:0] bus_addr;
  logic        bus_write;
  logic [31:0] bus_wdata;

  always_ff @(posedge pclk) begin
    bus_held  <= presetn && apb_sel && !(apb_enable && apb_ready[0]);
    bus_addr  <= apb_addr[15:2];
    bus_write <= apb_write;
    bus_wdata <= apb_wdata;
  end

  always_comb begin
    // idle while presetn is low
    if (!presetn) begin
      assume (!apb_sel);
    end

    // setup goes on to access, and access waits for apb_ready, with address and data kept
    if (presetn && bus_held) begin
      assume (apb_sel && apb_enable);
      assume (apb_addr[15:2] == bus_addr);
      assume (apb_write == bus_write);
      assume (apb_wdata == bus_wdata);
    end

    // every transfer starts with setup
    if (!bus_held) begin
      assume (!apb_enable);
    end
  end

  // outputs
  always_comb begin
    if (apb_sel && apb_enable && apb_ready[0] && !apb_write) begin
      assert (apb_rdata[0] == apb_rdata[1]);
    end
    assert (apb_ready[0] == apb_ready[1]);
    assert (apb_slverr[0] == apb_slverr[1]);
    assert (open[0] == open[1]);
    assert (sweep[0] == sweep[1]);
    assert (sweep_row[0] == sweep_row[1]);
    assert (table_slot[0] == table_slot[1]);
    assert (table_bank[0] == table_bank[1]);
    assert (table_write[0] == table_write[1]);
    assert (table_row[0] == table_row[1]);
    assert (table_word[0] == table_word[1]);
    assert (table_data[0] == table_data[1]);
    assert (source_write[0] == source_write[1]);
    assert (source_index[0] == source_index[1]);
    assert (range_write[0] == range_write[1]);
    assert (range_decoder[0] == range_decoder[1]);
    assert (range_field[0] == range_field[1]);
    assert (status_write[0] == status_write[1]);
    assert (inject_write[0] == inject_write[1]);
  end

endmodule
