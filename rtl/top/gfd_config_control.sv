module gfd_config_control #(
  parameter int HOP_STAGES = 0,
  parameter int DIR_WAYS   = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request,
  input  logic [13:0] request_addr,
  input  logic        request_write,
  input  logic [31:0] request_wdata,
  output logic        core_ack,
  output logic        core_seen,
  output logic        core_up,
  output logic [31:0] core_rdata,
  output logic        core_error,
  input  logic        traffic_idle,
  output logic        open,
  output logic        sweep,
  output logic [7:0]  sweep_row,
  output logic        table_slot,
  output logic [2:0]  table_bank,
  output logic        table_write,
  output logic [7:0]  table_row,
  output logic [1:0]  table_word,
  output logic [31:0] table_data,
  input  logic        table_rdata_valid,
  input  logic [31:0] table_rdata,
  output logic        source_write,
  output logic [4:0]  source_index,
  input  logic [31:0] source_rdata,
  output logic        range_write,
  output logic [1:0]  range_decoder,
  output logic [1:0]  range_field,
  input  logic [31:0] range_rdata,
  output logic        status_write,
  output logic        inject_write,
  input  logic [31:0] error_status,
  input  logic [31:0] error_counts,
  input  logic [31:0] inject_rdata
);

  // The last request granted before the ports fell idle reads its grant row at B1, two cycles
  // after its launch register and the spine stages; the register write waits for that.
  localparam int DRAIN_CYCLES = 2 + HOP_STAGES;

  typedef enum logic [2:0] {
    SWEEP,
    IDLE,
    DRAIN,
    APPLY,
    READ,
    DISCARD,
    ACK
  } state_t;

  state_t     state;
  logic       request_sync;
  logic       apply_grant;
  logic [2:0] drain_count;
  logic       is_info;
  logic       is_status;
  logic       is_counts;
  logic       is_inject;
  logic       is_source;
  logic       is_range;
  logic       is_grant;
  logic       mapped;
  logic [13:0] held_addr;
  logic        held_write;
  logic [31:0] held_wdata;

  gfd_sync #(.WIDTH(1)) u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (request),
    .sync_out (request_sync)
  );

  // The APB side's words are copied once, behind the synchronized request, so that only these
  // registers sit on the bounded pclk to clk paths and the decode below is timed in clk alone.
  always_ff @(posedge clk) begin
    if ((state == IDLE) && request_sync) begin
      held_addr  <= request_addr;
      held_write <= request_write;
      held_wdata <= request_wdata;
    end
  end

  // register map on the word address
  assign is_info   = (held_addr == 14'h0000);
  assign is_status = (held_addr == 14'h0004);
  assign is_counts = (held_addr == 14'h0005);
  assign is_inject = (held_addr == 14'h0008);
  assign is_source = (held_addr[13:5] == 9'h002);
  assign is_range  = (held_addr[13:4] == 10'h008);
  assign is_grant  = held_addr[13];
  assign mapped    = is_info || is_status || is_counts || is_inject || is_source || is_range || is_grant;

  assign source_index  = held_addr[4:0];
  assign range_decoder = held_addr[3:2];
  assign range_field   = held_addr[1:0];
  assign table_bank    = held_addr[12:10];
  assign table_row     = held_addr[9:2];
  assign table_word    = held_addr[1:0];
  assign table_write   = held_write;
  assign table_data    = held_wdata;

  // writes are applied in the one APPLY cycle, so a dropped transfer changes nothing or all
  assign source_write = (state == APPLY) && request_sync && held_write && is_source;
  assign range_write  = (state == APPLY) && request_sync && held_write && is_range;
  assign status_write = (state == APPLY) && request_sync && held_write && is_status;
  assign inject_write = (state == APPLY) && request_sync && held_write && is_inject;
  // The grant-table slot feeds every bank's arbitration, so its state decode is registered on the
  // way into APPLY, and only the synchronized request is left in front of the arbiter.
  assign table_slot   = apply_grant && request_sync;

  assign sweep = (state == SWEEP);
  assign open  = ((state == IDLE) && !request_sync) || ((state == SWEEP) && (sweep_row == 8'hff));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply_grant <= 1'b0;
    end else begin
      apply_grant <= (state == DRAIN) && request_sync && traffic_idle && (drain_count == 3'(DRAIN_CYCLES))
                     && is_grant;
    end
  end

  // The APB side reads this copy of the synchronized request to tell that a request it raised, or
  // withdrew, has reached the core. core_ack never rises in a cycle that sees the request low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_seen <= 1'b0;
    end else begin
      core_seen <= request_sync;
    end
  end

  // The answer (core_rdata, core_error) has no reset. The APB side samples it while its
  // synchronized copy of core_ack is high, and that copy stays high for up to two pclk edges after
  // a core reset clears core_ack: a reset that cleared the answer as well would let such a
  // transfer complete with read data zero and no apb_slverr. Kept, the answer is the one that the
  // core gave before the reset. It is written in APPLY and READ, before core_ack rises.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= SWEEP;
      sweep_row   <= '0;
      drain_count <= '0;
      core_ack    <= 1'b0;
      core_up     <= 1'b0;
    end else begin
      core_up <= 1'b1;
      case (state)
        SWEEP: begin
          sweep_row <= sweep_row + 8'd1;
          if (sweep_row == 8'hff) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          drain_count <= '0;
          if (request_sync) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (!request_sync) begin
            state <= IDLE;
          end else if (!traffic_idle) begin
            drain_count <= '0;
          end else if (drain_count == 3'(DRAIN_CYCLES)) begin
            state <= APPLY;
          end else begin
            drain_count <= drain_count + 3'd1;
          end
        end
        APPLY: begin
          core_error <= !mapped;
          core_rdata <= '0;
          if (!request_sync) begin
            state <= IDLE;
          end else if (is_grant) begin
            if (held_write) begin
              state <= ACK;
            end else begin
              state <= READ;
            end
            core_ack <= held_write;
          end else begin
            state    <= ACK;
            core_ack <= 1'b1;
            if (!held_write) begin
              core_rdata <= is_info   ? {16'd0, 8'd32, 4'd8, 4'(DIR_WAYS)} :
                            is_status ? error_status :
                            is_counts ? error_counts :
                            is_inject ? inject_rdata :
                            is_source ? source_rdata :
                            is_range  ? range_rdata : 32'd0;
            end
          end
        end
        // A read whose request falls is not answered, and its word is waited out in DISCARD, so
        // that it cannot answer a later read.
        READ: begin
          if (table_rdata_valid) begin
            if (request_sync) begin
              core_rdata <= table_rdata;
              core_ack   <= 1'b1;
              state      <= ACK;
            end else begin
              state <= IDLE;
            end
          end else if (!request_sync) begin
            state <= DISCARD;
          end
        end
        DISCARD: begin
          if (table_rdata_valid) begin
            state <= IDLE;
          end
        end
        default: begin
          if (!request_sync) begin
            core_ack <= 1'b0;
            state    <= IDLE;
          end
        end
      endcase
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
      assert (apply_grant == ((state == APPLY) && is_grant))
        else $error("grant-table slot register out of step with APPLY");
    end
  end

endmodule
