module gfd_apb_interface (
  input  logic        pclk,
  input  logic        prst_n,
  input  logic [15:2] apb_addr,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,
  output logic        request,
  output logic [13:0] request_addr,
  output logic        request_write,
  output logic [31:0] request_wdata,
  input  logic        core_ack,
  input  logic        core_seen,
  input  logic        core_up,
  input  logic [31:0] core_rdata,
  input  logic        core_error
);

  logic ack_sync;
  logic seen_sync;
  logic up_sync;
  logic owned;
  logic access;
  logic done;

  // These run without reset, so that after an APB reset the true state of the core side is
  // seen at once and no new request starts under a stale acknowledge.
  gfd_sync #(.WIDTH(3)) u_sync (
    .clk      (pclk),
    .rst_n    (1'b1),
    .async_in ({core_ack, core_seen, core_up}),
    .sync_out ({ack_sync, seen_sync, up_sync})
  );

  // transfer held for the core; no reset, loaded only while the core sees no request
  always_ff @(posedge pclk) begin
    if (!request && !seen_sync && !ack_sync) begin
      request_addr  <= apb_addr;
      request_write <= apb_write;
      request_wdata <= apb_wdata;
    end
  end

  assign access = apb_sel && apb_enable && !apb_ready;
  assign done   = apb_sel && apb_enable && apb_ready;

  // A reset leaves a raised request up until the core has seen it, and the next one waits until
  // the core has seen that one fall. A request withdrawn earlier can reach the core late, or not
  // at all, and its answer could then complete the next transfer. A request that the core has
  // seen falls at once, so that a core held in its drain lets it go and reopens the ports.
  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      apb_ready  <= 1'b0;
      apb_slverr <= 1'b0;
      apb_rdata  <= '0;
      owned      <= 1'b0;
      if (seen_sync || !up_sync) begin
        request <= 1'b0;
      end
    end else begin
      apb_ready <= 1'b0;
      if (request && !owned) begin
        // dropped by a reset
        if (seen_sync || !up_sync) begin
          request <= 1'b0;
        end
      end else if (done) begin
        request <= 1'b0;
        owned   <= 1'b0;
      end else if (access && !up_sync) begin
        // core in reset
        apb_ready  <= 1'b1;
        apb_slverr <= 1'b1;
        apb_rdata  <= '0;
        request    <= 1'b0;
        owned      <= 1'b0;
      end else if (access && request && ack_sync) begin
        apb_ready  <= 1'b1;
        apb_slverr <= core_error;
        apb_rdata  <= core_rdata;
      end else if (apb_sel && !request && !seen_sync && !ack_sync && up_sync && !apb_ready) begin
        request <= 1'b1;
        owned   <= 1'b1;
      end
    end
  end

endmodule
