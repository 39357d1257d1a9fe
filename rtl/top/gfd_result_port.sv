module gfd_result_port #(
  parameter int PORT = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        context_valid,
  input  logic [86:0] context_data,
  input  logic        bank_valid [8],
  input  logic [1:0]  bank_port  [8],
  input  logic        bank_grant [8],
  input  logic [7:0]  bank_flags [8],
  input  logic        res_ready,
  output logic        res_valid,
  output logic [39:0] res_dpa,
  output logic [3:0]  res_partition,
  output logic [15:0] res_tag,
  output logic [35:0] res_status,
  output logic        credit_return
);

  localparam int DEPTH = 12;

  logic [2:0]  code;
  logic [4:0]  host;
  logic [11:0] spid;
  logic [3:0]  opcode;
  logic [2:0]  probe;
  logic [39:0] dpa;
  logic [3:0]  partition;
  logic [15:0] tag;
  logic        granted;
  logic [7:0]  flags;
  logic [3:0]  status_code;
  logic [95:0] result;
  logic        pop;
  logic [$clog2(DEPTH+1)-1:0] count;

  assign {code, host, spid, opcode, probe, dpa, partition, tag} = context_data;

  // result crossbar, the context names the bank
  always_comb begin
    granted = 1'b0;
    flags   = '0;
    for (int b = 0; b < 8; b++) begin
      if (host[4:2] == 3'(b)) begin
        granted = bank_grant[b];
        flags   = bank_flags[b];
      end
    end
  end

  assign status_code = (code == 3'd0) ? (granted ? 4'd0 : 4'd1) : {1'b0, code};
  assign result = {dpa, partition, tag, probe, opcode, spid, host,
                   (code == 3'd0) ? flags : 8'd0, status_code};

  // result queue at the east edge
  assign pop = res_valid && res_ready;

  // the status code resets to zero, so that it is known while res_valid is low
  gfd_queue #(.WIDTH(96), .DEPTH(DEPTH), .RESET_BITS(4)) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (context_valid),
    .push_data  (result),
    .pop        (pop),
    .head_valid (res_valid),
    .head_data  ({res_dpa, res_partition, res_tag, res_status}),
    .count      (count)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= pop;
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
        if (context_valid && code == 3'd0 && host[4:2] == 3'(b)) begin
          assert (bank_valid[b] && bank_port[b] == 2'(PORT))
            else $error("bank result missing for port %0d", PORT);
        end
      end
      assert (!(context_valid && count == ($clog2(DEPTH+1))'(DEPTH) && !pop))
        else $error("result queue overflow on port %0d", PORT);
    end
  end

endmodule
