module gfd_arbiter #(
  parameter int HOP_STAGES = 0
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       req_valid   [4],
  input  logic [2:0] req_code    [4],
  input  logic [2:0] req_bank    [4],
  input  logic       req_shared  [4],
  input  logic [3:0] req_opcode  [4],
  input  logic       credit_return [4],
  input  logic [4:0] fill_way    [8],
  input  logic [3:0] fill_evict  [8],
  input  logic       sweep,
  input  logic       table_slot,
  input  logic [2:0] table_bank,
  input  logic       message_left,
  input  logic       probe_dropped,
  output logic       grant       [4],
  output logic [2:0] grant_probe [4],
  output logic       slot_valid  [8],
  output logic [6:0] slot_source [8],
  output logic [1:0] slot_kind   [8],
  output logic [2:0] slot_probe  [8],
  output logic       probe_alloc,
  output logic [1:0] probe_port,
  output logic [2:0] probe_number,
  output logic [2:0] issue_number,
  output logic       ports_idle
);

  localparam int RESULT_CREDITS = 12;

  // A slot decided in cycle c' is on the bank's slot inputs in cycle c'+1+HOP_STAGES. The bank's
  // fill report in cycle v counts every slot that was on its inputs in cycle v-9 or earlier, and
  // the top registers the report once, so a decision in cycle c sees the slots decided in cycle
  // c-11-HOP_STAGES or earlier. The window records the directory slots of the ten cycles
  // between, and a new one needs a free entry beyond them.
  localparam int HOLD_WINDOW = 10 + HOP_STAGES;
  localparam int HW = $clog2(HOLD_WINDOW + 1);

  // a probe part that has waited this many cycles takes its slot ahead of requests
  localparam int PART_PATIENCE = 4;

  localparam logic [6:0] SOURCE_INIT    = 7'b1000000;
  localparam logic [6:0] SOURCE_TABLE   = 7'b0100000;
  localparam logic [6:0] SOURCE_CURRENT = 7'b0010000;

  logic [3:0]             credit      [4];
  logic                   credit_ok   [4];
  logic [HOLD_WINDOW-1:0] window      [8];
  logic [7:0]             directory_ok;
  logic [1:0]             round       [8];
  logic [1:0]             probe_round;
  logic [2:0]             alloc_ptr;
  logic [2:0]             issue_ptr;
  logic [3:0]             places;
  logic [7:0]             pending;
  logic [7:0]             unissued;
  logic [2:0]             requester_bank [8];
  logic [2:0]             age;

  logic [3:0]             to_bank;
  logic [3:0]             probe_request;
  logic [3:0]             probe_candidate;
  logic [3:0]             probe_pick;
  logic [3:0]             eligible;
  logic [7:0]             older_pending;
  logic [7:0]             table_here;
  logic [7:0]             aged_part;
  logic [7:0]             blocked;
  logic [3:0]             want        [8];
  logic [3:0]             win         [8];
  logic [7:0]             taken;
  logic [3:0]             bank_grant;
  logic                   probe_granted;
  logic [1:0]             granted_port;
  logic [2:0]             granted_bank;
  logic                   current_active;
  logic                   bypass;
  logic [7:0]             new_parts;
  logic [7:0]             current_part;
  logic [7:0]             bypass_part;
  logic [7:0]             directory_slot;
  logic                   aged;

  // request classes
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      to_bank[p]       = req_valid[p] && (req_code[p] == 3'd0);
      probe_request[p] = to_bank[p] && req_shared[p] && (req_opcode[p] == 4'd1);
      credit_ok[p]     = (credit[p] != 4'd0) || credit_return[p];
    end
  end

  // holds
  for (genvar b = 0; b < 8; b++) begin : g_hold
    logic [HW-1:0] in_flight;
    logic [4:0]    free_way;
    logic [3:0]    free_evict;

    always_comb begin
      in_flight = '0;
      for (int i = 0; i < HOLD_WINDOW; i++) begin
        in_flight = in_flight + HW'(window[b][i]);
      end
    end

    assign free_way   = 5'd16 - fill_way[b];
    assign free_evict = 4'd12 - fill_evict[b];
    assign directory_ok[b] = (free_way > 5'(in_flight)) && (5'(free_evict) > 5'(in_flight));
  end

  // probe order
  assign current_active = |pending;
  assign aged = (age >= 3'(PART_PATIENCE));

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      older_pending[r] = pending[r];
      for (int n = 0; n < 8; n++) begin
        if (unissued[n] && (3'(n) != issue_ptr) && (requester_bank[n] != 3'(r))) begin
          older_pending[r] = 1'b1;
        end
      end
      table_here[r] = table_slot && (table_bank == 3'(r));
      aged_part[r]  = pending[r] && aged && directory_ok[r] && !sweep && !table_here[r];
      blocked[r]    = sweep || table_here[r] || aged_part[r];
    end
  end

  // one read for ownership a cycle, rotating among the ports
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      probe_candidate[p] = probe_request[p] && credit_ok[p] && (places != 4'd8)
                           && !older_pending[req_bank[p]] && directory_ok[req_bank[p]]
                           && !blocked[req_bank[p]];
    end
    probe_pick = '0;
    for (int i = 3; i >= 0; i--) begin
      if (probe_candidate[2'(probe_round + 2'(i))]) begin
        probe_pick = '0;
        probe_pick[2'(probe_round + 2'(i))] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      eligible[p] = to_bank[p] && credit_ok[p] && (!req_shared[p] || directory_ok[req_bank[p]])
                    && (!probe_request[p] || probe_pick[p]);
    end
  end

  // round robin in each bank
  for (genvar b = 0; b < 8; b++) begin : g_bank
    always_comb begin
      for (int p = 0; p < 4; p++) begin
        want[b][p] = eligible[p] && (req_bank[p] == 3'(b)) && !blocked[b];
      end
      win[b] = '0;
      for (int i = 3; i >= 0; i--) begin
        if (want[b][2'(round[b] + 2'(i))]) begin
          win[b] = '0;
          win[b][2'(round[b] + 2'(i))] = 1'b1;
        end
      end
    end
    assign taken[b] = |win[b];
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      bank_grant[p] = 1'b0;
      for (int b = 0; b < 8; b++) begin
        bank_grant[p] = bank_grant[p] | win[b][p];
      end
      grant[p] = bank_grant[p] || (req_valid[p] && (req_code[p] != 3'd0) && credit_ok[p]);
    end
  end

  always_comb begin
    probe_granted = 1'b0;
    granted_port  = '0;
    for (int p = 0; p < 4; p++) begin
      if (bank_grant[p] && probe_request[p]) begin
        probe_granted = 1'b1;
        granted_port  = 2'(p);
      end
    end
    granted_bank = req_bank[granted_port];
  end

  // probe parts go to slots that no request took
  assign bypass = probe_granted && !current_active;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      new_parts[b]    = (granted_bank != 3'(b));
      current_part[b] = pending[b] && directory_ok[b] && !sweep && !table_here[b] && !taken[b];
      bypass_part[b]  = bypass && new_parts[b] && directory_ok[b] && !sweep && !table_here[b] && !taken[b];
    end
  end

  // slots
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      slot_valid[b]  = sweep || table_here[b] || taken[b] || current_part[b] || bypass_part[b];
      slot_source[b] = '0;
      slot_kind[b]   = 2'd0;
      slot_probe[b]  = 3'd0;
      directory_slot[b] = 1'b0;
      if (sweep) begin
        slot_source[b] = SOURCE_INIT;
        slot_kind[b]   = 2'd3;
      end else if (table_here[b]) begin
        slot_source[b] = SOURCE_TABLE;
        slot_kind[b]   = 2'd2;
      end else if (taken[b]) begin
        slot_source[b] = {3'b000, win[b]};
        for (int p = 0; p < 4; p++) begin
          if (win[b][p] && req_shared[p]) begin
            directory_slot[b] = 1'b1;
          end
          if (win[b][p] && probe_request[p]) begin
            slot_probe[b] = alloc_ptr;
          end
        end
      end else if (current_part[b]) begin
        slot_source[b] = SOURCE_CURRENT;
        slot_kind[b]   = 2'd1;
        slot_probe[b]  = issue_ptr;
        directory_slot[b] = 1'b1;
      end else if (bypass_part[b]) begin
        slot_source[b] = '0;
        slot_source[b][3'(granted_port)] = 1'b1;
        slot_kind[b]   = 2'd1;
        slot_probe[b]  = alloc_ptr;
        directory_slot[b] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      grant_probe[p] = (bank_grant[p] && probe_request[p]) ? alloc_ptr : 3'd0;
    end
  end

  assign probe_alloc  = probe_granted;
  assign probe_port   = granted_port;
  assign probe_number = alloc_ptr;
  assign issue_number = issue_ptr;
  assign ports_idle   = !(req_valid[0] || req_valid[1] || req_valid[2] || req_valid[3]);

  // credits, windows and pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) begin
        credit[p] <= 4'(RESULT_CREDITS);
      end
      for (int b = 0; b < 8; b++) begin
        window[b] <= '0;
        round[b]  <= '0;
      end
      probe_round <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        credit[p] <= credit[p] + 4'(credit_return[p]) - 4'(grant[p]);
      end
      for (int b = 0; b < 8; b++) begin
        window[b] <= {window[b][HOLD_WINDOW-2:0], directory_slot[b]};
        for (int p = 0; p < 4; p++) begin
          if (win[b][p]) begin
            round[b] <= 2'(p + 1);
          end
        end
      end
      if (probe_granted) begin
        probe_round <= granted_port + 2'd1;
      end
    end
  end

  // probe issue, one probe at a time in grant order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_ptr <= '0;
      issue_ptr <= '0;
      places    <= '0;
      pending   <= '0;
      unissued  <= '0;
      age       <= '0;
      for (int n = 0; n < 8; n++) begin
        requester_bank[n] <= '0;
      end
    end else begin
      places <= places + 4'(probe_granted) - 4'(message_left) - 4'(probe_dropped);
      if (probe_granted) begin
        alloc_ptr <= alloc_ptr + 3'd1;
        requester_bank[alloc_ptr] <= granted_bank;
      end
      if (current_active) begin
        if ((pending & ~current_part) != 8'd0) begin
          pending <= pending & ~current_part;
          if (!aged) begin
            age <= age + 3'd1;
          end
          if (probe_granted) begin
            unissued[alloc_ptr] <= 1'b1;
          end
        end else begin
          issue_ptr <= issue_ptr + 3'd1;
          unissued[issue_ptr] <= 1'b0;
          age <= '0;
          if (unissued[3'(issue_ptr + 3'd1)]) begin
            pending <= ~(8'd1 << requester_bank[3'(issue_ptr + 3'd1)]);
          end else if (probe_granted) begin
            pending <= ~(8'd1 << granted_bank);
          end else begin
            pending <= '0;
          end
          if (probe_granted) begin
            unissued[alloc_ptr] <= 1'b1;
          end
        end
      end else if (probe_granted) begin
        if ((new_parts & ~bypass_part) != 8'd0) begin
          pending <= new_parts & ~bypass_part;
          unissued[alloc_ptr] <= 1'b1;
          age <= 3'd1;
        end else begin
          issue_ptr <= issue_ptr + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int p = 0; p < 4; p++) begin
        assert (!(grant[p] && credit[p] == 4'd0 && !credit_return[p]))
          else $error("result credit below zero");
        assert (credit[p] <= 4'(RESULT_CREDITS))
          else $error("result credits above their number");
      end
      assert (places <= 4'd8)
        else $error("more than eight probe places");
      assert (!(probe_granted && places == 4'd8))
        else $error("probe granted without a place");
      assert (current_active || (unissued == 8'd0 && issue_ptr == alloc_ptr))
        else $error("probe issue pointers out of step");
    end
  end

endmodule
