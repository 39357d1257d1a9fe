module gfd_probe_merge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        alloc,
  input  logic [2:0]  alloc_number,
  input  logic [31:0] alloc_block,
  input  logic [3:0]  alloc_partition,
  input  logic [15:0] alloc_tag,
  input  logic [11:0] alloc_spid,
  input  logic [4:0]  alloc_host,
  input  logic [2:0]  issue_number,
  output logic [1:0]  issue_host,
  output logic [31:0] issue_block,
  output logic [3:0]  issue_partition,
  input  logic        verdict_valid,
  input  logic [2:0]  verdict_probe,
  input  logic        verdict_grant,
  input  logic        answer_valid    [8],
  input  logic [2:0]  answer_probe    [8],
  input  logic [3:0]  answer_presence [8],
  input  logic        answer_error    [8],
  output logic        message_valid,
  output logic [31:0] message_block,
  output logic [31:0] message_mask,
  output logic [15:0] message_tag,
  output logic [11:0] message_spid,
  output logic [4:0]  message_host,
  output logic [3:0]  message_partition,
  output logic [2:0]  message_kind,
  input  logic        message_take,
  output logic        probe_dropped
);

  localparam int CONTEXT = 32 + 4 + 16 + 12 + 5;

  logic [CONTEXT-1:0] probe_context [8];
  logic [7:0]         answered      [8];
  logic [31:0]        mask          [8];
  logic [7:0]         uncorrectable;
  logic [7:0]         verdict_seen;
  logic [7:0]         verdict_granted;
  logic [2:0]         head;
  logic [3:0]         outstanding;

  logic [31:0]        head_block;
  logic [3:0]         head_partition;
  logic [15:0]        head_tag;
  logic [11:0]        head_spid;
  logic [4:0]         head_host;
  logic [7:0]         head_answered;
  logic [31:0]        head_mask;
  logic               head_error;
  logic               head_verdict;
  logic               head_grant;
  logic               head_complete;
  logic               head_free;
  logic [2:0]         head_after;
  logic [7:0]         arrived       [8];
  logic [7:0]         verdict_here;
  logic [7:0]         head_needed;
  logic               head_verdict_seen;
  logic               head_verdict_granted;

  // probe context, written when the read for ownership is granted
  for (genvar n = 0; n < 8; n++) begin : g_context
    gfd_enable_register #(.WIDTH(CONTEXT)) u_context (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (alloc && alloc_number == 3'(n)),
      .d       ({alloc_block, alloc_partition, alloc_tag, alloc_spid, alloc_host}),
      .q       (probe_context[n])
    );
  end

  assign issue_block     = probe_context[issue_number][CONTEXT-1 -: 32];
  assign issue_partition = probe_context[issue_number][CONTEXT-33 -: 4];
  assign issue_host      = probe_context[issue_number][1:0];

  // answers and verdicts
  // A probe's answers and verdict are cleared when it leaves the head, so that the head's state
  // below does not depend on a grant in the same cycle. A number is given out again only after
  // its place has been returned, a cycle or more after it left.
  always_comb begin
    for (int n = 0; n < 8; n++) begin
      for (int b = 0; b < 8; b++) begin
        arrived[n][b] = answer_valid[b] && (answer_probe[b] == 3'(n));
      end
      verdict_here[n] = verdict_valid && (verdict_probe == 3'(n));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int n = 0; n < 8; n++) begin
        answered[n] <= '0;
        mask[n]     <= '0;
      end
      uncorrectable   <= '0;
      verdict_seen    <= '0;
      verdict_granted <= '0;
    end else begin
      for (int n = 0; n < 8; n++) begin
        if (head_free && head == 3'(n)) begin
          answered[n]        <= '0;
          mask[n]            <= '0;
          uncorrectable[n]   <= 1'b0;
          verdict_seen[n]    <= 1'b0;
          verdict_granted[n] <= 1'b0;
        end else begin
          answered[n] <= answered[n] | arrived[n];
          for (int b = 0; b < 8; b++) begin
            if (arrived[n][b]) begin
              mask[n][4*b +: 4] <= mask[n][4*b +: 4] | answer_presence[b];
              if (answer_error[b]) begin
                uncorrectable[n] <= 1'b1;
              end
            end
          end
          if (verdict_here[n]) begin
            verdict_seen[n]    <= 1'b1;
            verdict_granted[n] <= verdict_grant;
          end
        end
      end
    end
  end

  // the head's missing answers and verdict, kept ready for the completion check
  assign head_after = head + 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_needed          <= 8'hff;
      head_verdict_seen    <= 1'b0;
      head_verdict_granted <= 1'b0;
    end else if (head_free) begin
      head_needed          <= ~(answered[head_after] | arrived[head_after]);
      head_verdict_seen    <= verdict_seen[head_after] || verdict_here[head_after];
      head_verdict_granted <= verdict_here[head_after] ? verdict_grant : verdict_granted[head_after];
    end else begin
      head_needed <= head_needed & ~arrived[head];
      if (verdict_here[head]) begin
        head_verdict_seen    <= 1'b1;
        head_verdict_granted <= verdict_grant;
      end
    end
  end

  // oldest probe, with the answers of this cycle folded in
  // The verdict is used only once it is registered. It reaches the top at cycle 7 of the read for
  // ownership, and the earliest answer at cycle 10, so it is always in place before the last answer.
  always_comb begin
    {head_block, head_partition, head_tag, head_spid, head_host} = probe_context[head];
    head_answered = ~head_needed;
    head_mask     = mask[head];
    head_error    = uncorrectable[head];
    for (int b = 0; b < 8; b++) begin
      if (answer_valid[b] && answer_probe[b] == head) begin
        head_answered[b] = 1'b1;
        head_mask[4*b +: 4] = head_mask[4*b +: 4] | answer_presence[b];
        head_error = head_error | answer_error[b];
      end
    end
    head_verdict = head_verdict_seen;
    head_grant   = head_verdict_granted;
    head_mask[head_host] = 1'b0;
  end

  // a head with no probe has neither answers nor a verdict
  assign head_complete = (head_answered == 8'hff) && head_verdict;

  assign message_valid     = head_complete && head_grant;
  assign message_block     = head_block;
  assign message_mask      = head_mask;
  assign message_tag       = head_tag;
  assign message_spid      = head_spid;
  assign message_host      = head_host;
  assign message_partition = head_partition;
  assign message_kind      = head_error ? 3'd5 : 3'd1;

  // a denied probe sends nothing and frees its number and place at once
  assign probe_dropped = head_complete && !head_grant;
  assign head_free     = probe_dropped || (message_valid && message_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head        <= '0;
      outstanding <= '0;
    end else begin
      if (head_free) begin
        head <= head + 3'd1;
      end
      outstanding <= outstanding + 4'(alloc) - 4'(head_free);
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
        if (answer_valid[b]) begin
          assert ({1'b0, 3'(answer_probe[b] - head)} < outstanding)
            else $error("probe answer from bank %0d for no outstanding probe", b);
          assert (!answered[answer_probe[b]][b])
            else $error("second probe answer from bank %0d", b);
          assert (verdict_seen[answer_probe[b]])
            else $error("probe answer from bank %0d ahead of its verdict", b);
        end
      end
      assert (!(alloc && outstanding == 4'd8))
        else $error("more than eight probes outstanding");
      assert (!(alloc && (answered[alloc_number] != 8'd0 || verdict_seen[alloc_number])))
        else $error("probe number given out before its state was cleared");
      assert (head_needed == ~answered[head] && head_verdict_seen == verdict_seen[head]
              && head_verdict_granted == verdict_granted[head])
        else $error("head state out of step");
    end
  end

endmodule
