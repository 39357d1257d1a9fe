module gfd_bank_return (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        answer_6,
  input  logic [2:0]  answer_probe_6,
  input  logic [3:0]  answer_presence_6,
  input  logic        answer_error_6,

  input  logic        evict_6,
  input  logic [31:0] evict_block_6,
  input  logic [3:0]  evict_partition_6,
  input  logic [3:0]  evict_presence_6,

  input  logic        evict_credit,

  output logic        ret_valid,
  output logic        ret_eviction,
  output logic [2:0]  ret_probe,
  output logic [3:0]  ret_presence,
  output logic        ret_error,
  output logic [31:0] ret_block,
  output logic [3:0]  ret_partition,

  output logic [3:0]  evict_occupancy
);

  localparam int EVICT_DEPTH  = 12;
  localparam int ANSWER_DEPTH = 8;

  logic [EVICT_DEPTH-1:0][31:0]  evict_block;
  logic [EVICT_DEPTH-1:0][3:0]   evict_partition;
  logic [EVICT_DEPTH-1:0][3:0]   evict_presence;
  logic [3:0]                    evict_tail;
  logic [3:0]                    evict_head;
  logic [3:0]                    evict_made;
  logic [3:0]                    evict_sent;
  logic                          credit;

  logic [ANSWER_DEPTH-1:0][2:0]  answer_probe;
  logic [ANSWER_DEPTH-1:0][3:0]  answer_presence;
  logic [ANSWER_DEPTH-1:0]       answer_error;
  logic [ANSWER_DEPTH-1:0][3:0]  answer_barrier;
  logic [2:0]                    answer_tail;
  logic [2:0]                    answer_head;
  logic [3:0]                    answer_count;

  logic                          answer_waiting;
  logic                          answer_ready;
  logic                          bypass;
  logic                          answer_push;
  logic                          send_answer;
  logic                          send_eviction;

  // eviction entries
  for (genvar i = 0; i < EVICT_DEPTH; i++) begin : g_evict
    logic        entry_clk;
    logic [31:0] block;
    logic [3:0]  partition;
    logic [3:0]  presence;

    gfd_clock_gate u_gate (
      .clk         (clk),
      .enable      (evict_6 && (evict_tail == 4'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      block     <= evict_block_6;
      partition <= evict_partition_6;
      presence  <= evict_presence_6;
    end

    assign evict_block[i]     = block;
    assign evict_partition[i] = partition;
    assign evict_presence[i]  = presence;
  end

  // answer entries; the barrier is the count of evictions made before the answer
  for (genvar i = 0; i < ANSWER_DEPTH; i++) begin : g_answer
    logic       entry_clk;
    logic [2:0] probe;
    logic [3:0] presence;
    logic       error;
    logic [3:0] barrier;

    gfd_clock_gate u_gate (
      .clk         (clk),
      .enable      (answer_push && (answer_tail == 3'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      probe    <= answer_probe_6;
      presence <= answer_presence_6;
      error    <= answer_error_6;
      barrier  <= evict_made;
    end

    assign answer_probe[i]    = probe;
    assign answer_presence[i] = presence;
    assign answer_error[i]    = error;
    assign answer_barrier[i]  = barrier;
  end

  // an answer leaves once every earlier eviction has left; it bypasses the queue when
  // nothing waits
  assign evict_occupancy = evict_made - evict_sent;
  assign answer_waiting  = answer_count != 4'd0;
  assign answer_ready    = answer_waiting && (answer_barrier[answer_head] == evict_sent);
  assign bypass          = answer_6 && !answer_waiting && (evict_made == evict_sent);
  assign answer_push     = answer_6 && !bypass;
  assign send_answer     = answer_ready || bypass;
  assign send_eviction   = !send_answer && credit && (evict_made != evict_sent);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evict_tail   <= '0;
      evict_head   <= '0;
      evict_made   <= '0;
      evict_sent   <= '0;
      credit       <= 1'b1;
      answer_tail  <= '0;
      answer_head  <= '0;
      answer_count <= '0;
      ret_valid    <= 1'b0;
      ret_eviction <= 1'b0;
      ret_error    <= 1'b0;
    end else begin
      if (evict_6) begin
        evict_tail <= (evict_tail == 4'(EVICT_DEPTH - 1)) ? '0 : evict_tail + 1'b1;
      end
      if (send_eviction) begin
        evict_head <= (evict_head == 4'(EVICT_DEPTH - 1)) ? '0 : evict_head + 1'b1;
      end
      evict_made   <= evict_made + 4'(evict_6);
      evict_sent   <= evict_sent + 4'(send_eviction);
      credit       <= (credit && !send_eviction) || evict_credit;
      answer_tail  <= answer_tail + 3'(answer_push);
      answer_head  <= answer_head + 3'(answer_ready);
      answer_count <= answer_count + 4'(answer_push) - 4'(answer_ready);
      ret_valid    <= send_answer || send_eviction;
      ret_eviction <= send_eviction;
      ret_error    <= bypass ? answer_error_6 : (answer_ready && answer_error[answer_head]);
    end
  end

  always_ff @(posedge clk) begin
    ret_probe     <= bypass ? answer_probe_6 : answer_probe[answer_head];
    ret_presence  <= send_eviction ? evict_presence[evict_head] : (bypass ? answer_presence_6 : answer_presence[answer_head]);
    ret_block     <= evict_block[evict_head];
    ret_partition <= evict_partition[evict_head];
  end

  // checks start once a reset has acted, since every register starts unknown
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(evict_6 && (evict_occupancy == 4'(EVICT_DEPTH))));
      assert (!(answer_push && (answer_count == 4'(ANSWER_DEPTH))));
    end
  end

endmodule
