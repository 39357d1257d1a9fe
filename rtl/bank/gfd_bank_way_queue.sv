module gfd_bank_way_queue
  import gfd_bank_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 push,
  input  logic [7:0]           push_set,
  input  logic [WORD_BITS-1:0] push_word,

  input  logic                 drain_allowed,
  output logic                 drain,
  output logic                 stage_load,
  output logic [7:0]           stage_set,
  output logic [WORD_BITS-1:0] stage_word,

  input  logic [7:0]           search_set,
  output logic                 search_hit,
  output logic [WORD_BITS-1:0] search_word,

  output logic [4:0]           occupancy
);

  localparam int DEPTH = 16;

  logic [DEPTH-1:0][7:0]           entry_set;
  logic [DEPTH-1:0][WORD_BITS-1:0] entry_word;
  logic [DEPTH-1:0]                forward;
  logic [DEPTH-1:0]                forward_next;
  logic [DEPTH-1:0]                search_match;
  logic [3:0]                      tail;
  logic [3:0]                      head;
  logic [3:0]                      head_plus_one;
  logic                            stage_push;
  logic [3:0]                      free_pointer;
  logic [4:0]                      pending;
  logic                            drained_1;
  logic                            drained_2;
  logic                            free;

  // entry registers, one clock gate per entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                 entry_clk;
    logic [7:0]           set;
    logic [WORD_BITS-1:0] word;

    gfd_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (tail == 4'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      set  <= push_set;
      word <= push_word;
    end

    assign entry_set[i]  = set;
    assign entry_word[i] = word;
  end

  // drain at the head when the srams have no read
  assign drain = drain_allowed && (pending != 5'd0);

  // the entry that heads the queue in the next cycle is staged ahead of its write, so the
  // sram write port sees a register; a push into an emptying queue goes there directly
  assign stage_push = push && (pending == 5'(drain));
  assign stage_load = stage_push || drain;
  assign stage_set  = stage_push ? push_set : entry_set[head_plus_one];
  assign stage_word = stage_push ? push_word : entry_word[head_plus_one];

  // a written entry is freed two cycles after its write, so every lookup that read the
  // sram before the write still finds it at its search
  assign free = drained_2;

  // only the newest entry of a set forwards
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      forward_next[i] = forward[i] && !(push && (entry_set[i] == push_set));
    end
    if (free) begin
      forward_next[free_pointer] = 1'b0;
    end
    if (push) begin
      forward_next[tail] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward       <= '0;
      tail          <= '0;
      head          <= '0;
      head_plus_one <= 4'd1;
      free_pointer  <= '0;
      pending       <= '0;
      occupancy     <= '0;
      drained_1     <= 1'b0;
      drained_2     <= 1'b0;
    end else begin
      forward       <= forward_next;
      tail          <= tail + 4'(push);
      head          <= head + 4'(drain);
      head_plus_one <= head_plus_one + 4'(drain);
      free_pointer  <= free_pointer + 4'(free);
      pending       <= pending + 5'(push) - 5'(drain);
      occupancy     <= occupancy + 5'(push) - 5'(free);
      drained_1     <= drain;
      drained_2     <= drained_1;
    end
  end

  // forwarding search
  always_comb begin
    search_word = '0;
    for (int i = 0; i < DEPTH; i++) begin
      search_match[i] = forward[i] && (entry_set[i] == search_set);
      search_word     = search_word | ({WORD_BITS{search_match[i]}} & entry_word[i]);
    end
  end

  assign search_hit = |search_match;

  // checks start once a reset has acted, since every register starts unknown
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(push && !free && (occupancy == 5'(DEPTH))));
    end
  end

endmodule
