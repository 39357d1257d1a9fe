module gfd_arbiter #(
  parameter int HOP_STAGES = 0
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       req_valid   [4],
  input  logic [2:0] req_code    [4],
  input  logic [2:0] req_bank    [4],
  input  logic       req_shared  [4],
  input  logic       req_ownership [4],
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
  output logic [7:0] slot_source [8],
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
  // the top registers the report once, so the report of cycle c-1 counts the slots decided in
  // cycle c-12-HOP_STAGES or earlier. The headroom for a decision in cycle c is worked out in
  // cycle c-1 from that report and the window of the HOLD_WINDOW cycles c-11-HOP_STAGES to c-2,
  // and the decision itself adds the newest slot, of cycle c-1. The older report is safe because
  // a report grows by at most one entry over the one before. A new directory slot needs a free
  // entry beyond all of these.
  localparam int HOLD_WINDOW = 10 + HOP_STAGES;
  localparam int HW = $clog2(HOLD_WINDOW + 2);

  // a probe part that has waited this many cycles takes its slot ahead of requests
  localparam int PART_PATIENCE = 4;

  logic [3:0]             credit      [4];
  logic                   credit_ok   [4];
  logic [3:0]             credit_base [4];
  logic [HOLD_WINDOW-1:0] window      [8];
  logic [7:0]             room_one;
  logic [7:0]             room_two;
  logic [7:0]             room_one_q;
  logic [7:0]             room_two_q;
  logic [7:0]             newest_clear;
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
  logic [7:0]             older_pending;

  logic [3:0]             to_bank;
  logic [3:0]             probe_request;
  logic [7:0]             bank_hot    [4];
  logic [1:0]             port_round  [4];
  logic [3:0]             ahead       [4];
  logic [3:0]             probe_ahead [4];
  logic [3:0]             probe_candidate;
  logic [3:0]             probe_pick;
  logic [3:0]             plain_ready;
  logic [3:0]             plain;
  logic [7:0]             plain_private;
  logic [7:0]             plain_shared;
  logic [3:0]             plain_first;
  logic [7:0]             table_hot;
  logic [7:0]             table_here;
  logic [7:0]             free_bank;
  logic [7:0]             probe_open;
  logic [7:0]             blocked;
  logic [3:0]             win         [8];
  logic [7:0]             wanted;
  logic [7:0]             picked_here;
  logic [7:0]             taken;
  logic [7:0]             idle_bank;
  logic [3:0]             port_source [8];
  logic [7:0]             current_source;
  logic [7:0]             pick_source;
  logic [7:0]             probe_won;
  logic [3:0]             bank_grant;
  logic                   probe_granted;
  logic [1:0]             granted_port;
  logic [2:0]             granted_bank;
  logic [7:0]             granted_hot;
  logic                   current_active;
  logic                   bypass;
  logic [7:0]             new_parts;
  logic [7:0]             current_part;
  logic [7:0]             bypass_part;
  logic [7:0]             part_stuck;
  logic                   finish;
  logic [3:0]             left_behind;
  logic                   parts_left;
  logic [7:0]             directory_slot;
  logic                   aged;
  logic [7:0]             queued;
  logic [2:0]             next_queued;
  logic [7:0]             others;
  logic [7:0]             pending_next;
  logic [7:0]             unissued_next;
  logic [2:0]             issue_next;
  logic [2:0]             age_next;

  // request classes
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      to_bank[p]       = req_valid[p] && (req_code[p] == 3'd0);
      probe_request[p] = to_bank[p] && req_shared[p] && req_ownership[p];
      credit_ok[p]     = (credit[p] != 4'd0) || credit_return[p];
      credit_base[p]   = credit[p] + 4'(credit_return[p]);
      bank_hot[p]      = 8'd1 << req_bank[p];
      port_round[p]    = round[req_bank[p]];
    end
  end

  // holds
  // The window's count is kept a cycle ahead without its newest slot, which only picks between
  // the comparisons below, and the decision of this cycle settles the hold of the next.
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

  for (genvar b = 0; b < 8; b++) begin : g_hold
    logic [HW-1:0] older;
    logic [HW-1:0] older_count;
    logic [HW+1:0] free_way;
    logic [HW+1:0] free_evict;
    logic [2:0]    room;

    always_comb begin
      older = '0;
      for (int i = 0; i < HOLD_WINDOW - 1; i++) begin
        older = older + HW'(window[b][i]);
      end
    end

    assign free_way   = (HW+2)'(5'd16 - fill_way[b]);
    assign free_evict = (HW+2)'(4'd12 - fill_evict[b]);

    always_comb begin
      for (int k = 0; k < 3; k++) begin
        room[k] = (free_way > (HW+2)'(older_count) + (HW+2)'(k))
                  && (free_evict > (HW+2)'(older_count) + (HW+2)'(k));
      end
    end

    // the room for the next cycle, then that cycle's decision folded in as its newest slot
    assign room_one[b] = window[b][0] ? room[1] : room[0];
    assign room_two[b] = window[b][0] ? room[2] : room[1];

    // The room is registered, and this cycle's slot is read back from a copy of the window's
    // newest bit that drives only the gate below, so the arbitration starts at these registers.
    // The window's own bit also feeds the count and the room selects, whose loads would slow that
    // start. The copy is kept inverted, so that synthesis does not merge the two.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        older_count     <= '0;
        room_one_q[b]   <= 1'b0;
        room_two_q[b]   <= 1'b0;
        newest_clear[b] <= 1'b1;
      end else begin
        older_count     <= older;
        room_one_q[b]   <= room_one[b];
        room_two_q[b]   <= room_two[b];
        newest_clear[b] <= !directory_slot[b];
      end
    end

    assign directory_ok[b] = room_two_q[b] || (room_one_q[b] && newest_clear[b]);

    always_ff @(posedge clk) begin
      if (rst_n && reset_seen) begin
        assert (older_count == HW'($countones(window[b][HOLD_WINDOW-1:1])))
          else $error("hold window count out of step in bank %0d", b);
        assert (newest_clear[b] == !window[b][0])
          else $error("newest slot copy out of step in bank %0d", b);
      end
    end
  end

  // bank conditions, all from registers
  // The table bank is copied a cycle late, since it is held from before the drain until the
  // table slot.
  always_ff @(posedge clk) begin
    table_hot <= 8'd1 << table_bank;
  end

  assign current_active = |pending;
  assign aged = (age >= 3'(PART_PATIENCE));

  // No request waits while the sweep runs or a table slot is due: the ports stay closed through
  // the sweep, and the table slot comes only once every port stage and decode register is empty.
  // Only the probe parts and the slot outputs therefore look at them, which keeps sweep and
  // table_slot out of the grant's cone.
  always_comb begin
    for (int r = 0; r < 8; r++) begin
      table_here[r] = table_slot && table_hot[r];
      free_bank[r]  = directory_ok[r] && !sweep && !table_here[r];
      blocked[r]    = pending[r] && aged && directory_ok[r];
      probe_open[r] = directory_ok[r] && !older_pending[r];
    end
  end

  // one read for ownership a cycle, rotating among the ports
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      probe_candidate[p] = probe_request[p] && credit_ok[p] && (places != 4'd8)
                           && ((bank_hot[p] & probe_open) != 8'd0);
    end
    for (int p = 0; p < 4; p++) begin
      for (int q = 0; q < 4; q++) begin
        probe_ahead[p][q] = (q != p) && (2'(2'(q) - probe_round) < 2'(2'(p) - probe_round));
      end
      probe_pick[p] = probe_candidate[p] && ((probe_ahead[p] & probe_candidate) == 4'd0);
    end
  end

  // the other requests do not wait for the probe pick
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      plain_ready[p] = to_bank[p] && !probe_request[p] && credit_ok[p];
      plain[p]       = plain_ready[p] && ((bank_hot[p] & ~blocked & (req_shared[p] ? directory_ok : 8'hff)) != 8'd0);
    end
    for (int b = 0; b < 8; b++) begin
      plain_private[b] = 1'b0;
      plain_shared[b]  = 1'b0;
      for (int p = 0; p < 4; p++) begin
        if (plain_ready[p] && bank_hot[p][b]) begin
          if (req_shared[p]) begin
            plain_shared[b] = 1'b1;
          end else begin
            plain_private[b] = 1'b1;
          end
        end
      end
      wanted[b] = !blocked[b] && (plain_private[b] || (plain_shared[b] && directory_ok[b]));
    end
  end

  // round robin in each bank
  // A request wins its bank when no request of the same bank that comes before it in the bank's
  // rotation is in the running. The picked read for ownership joins the running late.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int q = 0; q < 4; q++) begin
        ahead[p][q] = (q != p) && (req_bank[q] == req_bank[p])
                      && (2'(2'(q) - port_round[p]) < 2'(2'(p) - port_round[p]));
      end
      plain_first[p] = (ahead[p] & plain) == 4'd0;
      bank_grant[p]  = plain_first[p] && (probe_pick[p] || (plain[p] && ((ahead[p] & probe_pick) == 4'd0)));
    end
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      picked_here[b] = 1'b0;
      for (int p = 0; p < 4; p++) begin
        win[b][p] = bank_grant[p] && bank_hot[p][b];
        if (probe_pick[p] && bank_hot[p][b]) begin
          picked_here[b] = 1'b1;
        end
      end
      taken[b] = wanted[b] || picked_here[b];
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      grant[p] = bank_grant[p] || (req_valid[p] && (req_code[p] != 3'd0) && credit_ok[p]);
    end
  end

  // the granted read for ownership is the picked one, if no plain request is ahead of it
  always_comb begin
    probe_granted = (probe_pick & plain_first) != 4'd0;
    granted_port  = '0;
    granted_hot   = '0;
    for (int p = 0; p < 4; p++) begin
      if (probe_pick[p]) begin
        granted_port = 2'(p);
        granted_hot  = bank_hot[p];
      end
    end
    granted_bank = req_bank[granted_port];
  end

  // probe parts go to slots that no request took
  assign bypass    = probe_granted && !current_active;
  assign new_parts = ~granted_hot;

  // A read for ownership is picked only where no older part is pending, so a bank with a pending
  // part or a new part is taken only by the other requests.
  assign part_stuck   = ~free_bank | wanted;
  assign current_part = pending & ~part_stuck;
  assign bypass_part  = bypass ? (new_parts & ~part_stuck) : 8'd0;
  assign finish       = (pending & part_stuck) == 8'd0;

  // whether a read for ownership from each port would leave parts behind, ready before the pick
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      left_behind[p] = (~bank_hot[p] & part_stuck) != 8'd0;
    end
  end

  assign parts_left = (probe_pick & left_behind) != 4'd0;

  // slots
  // The sources are chosen ahead of the slot's valid bit. A bank that no request takes is given
  // the current probe's part, or with no probe in issue the picked read for ownership's, and the
  // valid bit alone says whether the part goes. The picked read for ownership has a source of
  // its own (bit 7), which overrides the others because its select settles last.
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      idle_bank[b] = !sweep && !table_here[b] && !wanted[b];
      for (int p = 0; p < 4; p++) begin
        port_source[b][p] = plain[p] && plain_first[p] && bank_hot[p][b];
      end
      probe_won[b]      = (win[b] & probe_pick) != 4'd0;
      current_source[b] = idle_bank[b] && current_active;
      pick_source[b]    = probe_won[b] || (idle_bank[b] && !current_active);

      // The part terms leave out what the terms before them already cover, so that probe_granted
      // enters last.
      slot_valid[b]  = sweep || table_here[b] || taken[b]
                       || (directory_ok[b] && (pending[b] || (probe_granted && !current_active)));
      slot_source[b] = {pick_source[b], sweep, !sweep && table_here[b], current_source[b], port_source[b]};
      slot_kind[b]   = sweep ? 2'd3 : table_here[b] ? 2'd2 : taken[b] ? 2'd0 : 2'd1;
      slot_probe[b]  = taken[b] ? (probe_won[b] ? alloc_ptr : 3'd0) : (current_active ? issue_ptr : alloc_ptr);

      directory_slot[b] = current_part[b] || bypass_part[b];
      for (int p = 0; p < 4; p++) begin
        if (win[b][p] && req_shared[p]) begin
          directory_slot[b] = 1'b1;
        end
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
        credit[p] <= grant[p] ? credit_base[p] - 4'd1 : credit_base[p];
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
  // A probe is queued while an older one issues. older_pending marks the banks where the current
  // probe or a queued one still has a part to issue. It is registered from the parts left after
  // this cycle: the queued probes' parts, the current probe's parts that found no slot, and the
  // parts of a probe granted now that did not go at once. When the current probe finishes, the
  // next one's parts were already among the queued ones.
  assign next_queued = issue_ptr + 3'd1;

  always_comb begin
    others       = '0;
    for (int n = 0; n < 8; n++) begin
      queued[n] = unissued[n] && (3'(n) != issue_ptr);
      if (queued[n]) begin
        others = others | ~(8'd1 << requester_bank[n]);
      end
    end
  end

  always_comb begin
    pending_next  = pending;
    unissued_next = unissued;
    issue_next    = issue_ptr;
    age_next      = age;
    if (current_active) begin
      if (!finish) begin
        pending_next = pending & part_stuck;
        if (!aged) begin
          age_next = age + 3'd1;
        end
      end else begin
        issue_next = next_queued;
        unissued_next[issue_ptr] = 1'b0;
        age_next = '0;
        if (unissued[next_queued]) begin
          pending_next = ~(8'd1 << requester_bank[next_queued]);
        end else if (probe_granted) begin
          pending_next = new_parts;
        end else begin
          pending_next = '0;
        end
      end
      if (probe_granted) begin
        unissued_next[alloc_ptr] = 1'b1;
      end
    end else if (probe_granted) begin
      if (parts_left) begin
        pending_next = new_parts & part_stuck;
        unissued_next[alloc_ptr] = 1'b1;
        age_next = 3'd1;
      end else begin
        issue_next = next_queued;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_ptr     <= '0;
      issue_ptr     <= '0;
      places        <= '0;
      pending       <= '0;
      unissued      <= '0;
      age           <= '0;
      older_pending <= '0;
      for (int n = 0; n < 8; n++) begin
        requester_bank[n] <= '0;
      end
    end else begin
      places <= places + 4'(probe_granted) - 4'(message_left) - 4'(probe_dropped);
      if (probe_granted) begin
        alloc_ptr <= alloc_ptr + 3'd1;
        requester_bank[alloc_ptr] <= granted_bank;
      end
      pending       <= pending_next;
      unissued      <= unissued_next;
      issue_ptr     <= issue_next;
      age           <= age_next;
      older_pending <= others | (pending & part_stuck)
                       | (probe_granted ? (new_parts & (current_active ? 8'hff : part_stuck)) : 8'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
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
      assert (older_pending == (pending | others))
        else $error("older_pending out of step");
      assert ((picked_here & older_pending) == 8'd0)
        else $error("read for ownership picked in a bank with an older part");
      assert (!table_slot || table_hot == (8'd1 << table_bank))
        else $error("table bank copy out of step");
      assert (!((sweep || table_slot) && !ports_idle))
        else $error("request waiting during the sweep or a table slot");
    end
  end

endmodule
