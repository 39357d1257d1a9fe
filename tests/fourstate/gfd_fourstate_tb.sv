`timescale 1ns/1ps

module gfd_fourstate_tb;

  localparam int CORE_RESET_CYCLES = 200;
  localparam int CORE_CHECK_FROM   = 16;
  localparam int APB_RESET_CYCLES  = 8;
  localparam int APB_CHECK_FROM    = 4;
  localparam int SWEEP_CYCLES      = 256;
  localparam int QUEUE_DEPTH       = 64;
  localparam int ERROR_LIMIT       = 20000;
  localparam real WATCHDOG_NS      = 20000.0;

  localparam logic [3:0] OK          = 4'd0;
  localparam logic [3:0] DENIED      = 4'd1;
  localparam logic [3:0] NO_HOST     = 4'd2;
  localparam logic [3:0] NO_RANGE    = 4'd3;
  localparam logic [3:0] OUT_OF_POOL = 4'd4;
  localparam logic [3:0] BAD_OPCODE  = 4'd5;

  localparam logic [2:0] PROBE = 3'd1;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  logic [3:0]  fab_valid = '0;
  logic [55:0] fab_addr   [4];
  logic [11:0] fab_spid   [4];
  logic [3:0]  fab_opcode [4];
  logic [15:0] fab_tag    [4];
  logic [3:0]  res_ready = 4'hf;
  logic        inv_ready = 1'b1;

  logic [15:0] apb_addr = 'x;
  logic        apb_sel = 1'b0;
  logic        apb_enable = 1'b0;
  logic        apb_write = 'x;
  logic [31:0] apb_wdata = 'x;

  wire [3:0]   fab_ready;
  wire [3:0]   res_valid;
  wire [159:0] res_dpa;
  wire [15:0]  res_partition;
  wire [63:0]  res_tag;
  wire [143:0] res_status;
  wire         inv_valid;
  wire [31:0]  inv_block;
  wire [31:0]  inv_mask;
  wire [15:0]  inv_tag;
  wire [11:0]  inv_spid;
  wire [4:0]   inv_host;
  wire [3:0]   inv_partition;
  wire [2:0]   inv_kind;
  wire [31:0]  apb_rdata;
  wire         apb_ready;
  wire         apb_slverr;
  wire [19:0]  scan_out;

  gfd_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .fab0_valid     (fab_valid[0]),
    .fab0_ready     (fab_ready[0]),
    .fab0_addr      (fab_addr[0]),
    .fab0_spid      (fab_spid[0]),
    .fab0_opcode    (fab_opcode[0]),
    .fab0_tag       (fab_tag[0]),
    .fab1_valid     (fab_valid[1]),
    .fab1_ready     (fab_ready[1]),
    .fab1_addr      (fab_addr[1]),
    .fab1_spid      (fab_spid[1]),
    .fab1_opcode    (fab_opcode[1]),
    .fab1_tag       (fab_tag[1]),
    .fab2_valid     (fab_valid[2]),
    .fab2_ready     (fab_ready[2]),
    .fab2_addr      (fab_addr[2]),
    .fab2_spid      (fab_spid[2]),
    .fab2_opcode    (fab_opcode[2]),
    .fab2_tag       (fab_tag[2]),
    .fab3_valid     (fab_valid[3]),
    .fab3_ready     (fab_ready[3]),
    .fab3_addr      (fab_addr[3]),
    .fab3_spid      (fab_spid[3]),
    .fab3_opcode    (fab_opcode[3]),
    .fab3_tag       (fab_tag[3]),
    .res0_valid     (res_valid[0]),
    .res0_ready     (res_ready[0]),
    .res0_dpa       (res_dpa[39:0]),
    .res0_partition (res_partition[3:0]),
    .res0_tag       (res_tag[15:0]),
    .res0_status    (res_status[35:0]),
    .res1_valid     (res_valid[1]),
    .res1_ready     (res_ready[1]),
    .res1_dpa       (res_dpa[79:40]),
    .res1_partition (res_partition[7:4]),
    .res1_tag       (res_tag[31:16]),
    .res1_status    (res_status[71:36]),
    .res2_valid     (res_valid[2]),
    .res2_ready     (res_ready[2]),
    .res2_dpa       (res_dpa[119:80]),
    .res2_partition (res_partition[11:8]),
    .res2_tag       (res_tag[47:32]),
    .res2_status    (res_status[107:72]),
    .res3_valid     (res_valid[3]),
    .res3_ready     (res_ready[3]),
    .res3_dpa       (res_dpa[159:120]),
    .res3_partition (res_partition[15:12]),
    .res3_tag       (res_tag[63:48]),
    .res3_status    (res_status[143:108]),
    .inv_valid      (inv_valid),
    .inv_ready      (inv_ready),
    .inv_block      (inv_block),
    .inv_mask       (inv_mask),
    .inv_tag        (inv_tag),
    .inv_spid       (inv_spid),
    .inv_host       (inv_host),
    .inv_partition  (inv_partition),
    .inv_kind       (inv_kind),
    .apb_addr       (apb_addr),
    .apb_sel        (apb_sel),
    .apb_enable     (apb_enable),
    .apb_write      (apb_write),
    .apb_wdata      (apb_wdata),
    .apb_rdata      (apb_rdata),
    .apb_ready      (apb_ready),
    .apb_slverr     (apb_slverr),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (20'd0),
    .scan_out       (scan_out)
  );

  // clocks, pclk out of phase with clk
  always #0.5 clk = ~clk;

  initial begin
    #1.3;
    forever #5 pclk = ~pclk;
  end

  // cycle counts and check windows
  int core_cycle = 0;
  int apb_cycle = 0;
  int core_release_cycle = -1;
  bit core_checking = 1'b0;
  bit apb_checking = 1'b0;
  int errors = 0;
  int checked_cycles = 0;

  always @(posedge clk) begin
    core_cycle <= core_cycle + 1;
    if (core_cycle == CORE_CHECK_FROM) begin
      core_checking <= 1'b1;
    end
  end

  always @(posedge pclk) begin
    apb_cycle <= apb_cycle + 1;
    if (apb_cycle == APB_CHECK_FROM) begin
      apb_checking <= 1'b1;
    end
  end

  task automatic report(input string what);
    errors++;
    $display("FOURSTATE ERROR at clk cycle %0d (%.1f ns): %s", core_cycle, $realtime, what);
    if (errors == ERROR_LIMIT) begin
      $display("FOURSTATE FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endtask

  // port is -1 for a signal of no port
  task automatic known(input string name, input int port, input logic [39:0] value, input int width);
    for (int i = 0; i < width; i++) begin
      if (value[i] !== 1'b0 && value[i] !== 1'b1) begin
        if (port >= 0) begin
          report($sformatf("res%0d_%s bit %0d is %b", port, name, i, value[i]));
        end else begin
          report($sformatf("%s bit %0d is %b", name, i, value[i]));
        end
        return;
      end
    end
  endtask

  // outputs of the clk domain, sampled in the middle of the cycle
  always @(negedge clk) begin
    if (core_checking) begin
      checked_cycles++;
      known("fab_ready", -1, fab_ready, 4);
      known("res_valid", -1, res_valid, 4);
      known("inv_valid", -1, inv_valid, 1);
      known("inv_kind", -1, inv_kind, 3);
      known("scan_out", -1, scan_out, 20);
      for (int p = 0; p < 4; p++) begin
        known("status code", p, res_status[36*p +: 4], 4);
        if (res_valid[p] === 1'b1) begin
          known("dpa", p, res_dpa[40*p +: 40], 40);
          known("partition", p, res_partition[4*p +: 4], 4);
          known("tag", p, res_tag[16*p +: 16], 16);
          known("status", p, res_status[36*p +: 36], 36);
        end
      end
      if (inv_valid === 1'b1) begin
        known("inv_block", -1, inv_block, 32);
        known("inv_mask", -1, inv_mask, 32);
        known("inv_tag", -1, inv_tag, 16);
        known("inv_spid", -1, inv_spid, 12);
        known("inv_host", -1, inv_host, 5);
        known("inv_partition", -1, inv_partition, 4);
      end
    end
  end

  // outputs of the pclk domain
  always @(negedge pclk) begin
    if (apb_checking) begin
      known("apb_ready", -1, apb_ready, 1);
      known("apb_slverr", -1, apb_slverr, 1);
      if (apb_ready === 1'b1 && apb_write === 1'b0) begin
        known("apb_rdata", -1, apb_rdata, 32);
      end
    end
  end

  // the core reset and then the sweep keep the ports closed and the outputs idle
  always @(posedge clk) begin
    if (core_checking && core_release_cycle < 0 && {fab_ready, res_valid, inv_valid} !== 9'h0) begin
      report($sformatf("fab_ready %b, res_valid %b, inv_valid %b in core reset", fab_ready, res_valid, inv_valid));
    end
    if (core_release_cycle >= 0 && core_cycle < core_release_cycle + SWEEP_CYCLES && fab_ready !== 4'h0) begin
      report($sformatf("fab_ready is %b during the sweep", fab_ready));
    end
  end

  // expected results, in order for each port
  logic [3:0]  expect_code [4*QUEUE_DEPTH];
  logic [15:0] expect_tag  [4*QUEUE_DEPTH];
  int accepted [4] = '{0, 0, 0, 0};
  int finished [4] = '{0, 0, 0, 0};
  int probes_expected = 0;
  int probes_seen = 0;
  int messages_seen = 0;

  always @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (res_valid[p] === 1'b1 && res_ready[p] === 1'b1) begin
        if (finished[p] >= accepted[p]) begin
          report($sformatf("port %0d gives a result with no request", p));
        end else begin
          if (res_status[36*p +: 4] !== expect_code[p*QUEUE_DEPTH + finished[p]]) begin
            report($sformatf("port %0d result %0d has code %0d, expected %0d", p, finished[p],
                             res_status[36*p +: 4], expect_code[p*QUEUE_DEPTH + finished[p]]));
          end
          if (res_tag[16*p +: 16] !== expect_tag[p*QUEUE_DEPTH + finished[p]]) begin
            report($sformatf("port %0d result %0d has tag %h, expected %h", p, finished[p],
                             res_tag[16*p +: 16], expect_tag[p*QUEUE_DEPTH + finished[p]]));
          end
        end
        finished[p]++;
      end
    end
    if (inv_valid === 1'b1 && inv_ready === 1'b1) begin
      messages_seen++;
      if (inv_kind === PROBE) begin
        probes_seen++;
      end
    end
  end

  // fabric requests; fields are unknown while valid is low
  initial begin
    for (int p = 0; p < 4; p++) begin
      fab_addr[p] = 'x;
      fab_spid[p] = 'x;
      fab_opcode[p] = 'x;
      fab_tag[p] = 'x;
    end
  end

  task automatic request(input int port, input logic [11:0] spid, input logic [28:0] region, input logic [26:0] offset,
                         input logic [3:0] opcode, input logic [3:0] code);
    logic [15:0] tag;
    tag = {port[3:0], 4'h0, 8'(accepted[port])};
    @(negedge clk);
    fab_valid[port] = 1'b1;
    fab_addr[port] = {region, offset};
    fab_spid[port] = spid;
    fab_opcode[port] = opcode;
    fab_tag[port] = tag;
    do begin
      @(posedge clk);
    end while (fab_ready[port] !== 1'b1);
    expect_code[port*QUEUE_DEPTH + accepted[port]] = code;
    expect_tag[port*QUEUE_DEPTH + accepted[port]] = tag;
    accepted[port]++;
    if (opcode == 4'd1 && code == OK && region >= 29'h10 && region <= 29'h1f) begin
      probes_expected++;
    end
    @(negedge clk);
    fab_valid[port] = 1'b0;
    fab_addr[port] = 'x;
    fab_spid[port] = 'x;
    fab_opcode[port] = 'x;
    fab_tag[port] = 'x;
  endtask

  // APB transfers
  int apb_transfers = 0;

  task automatic apb(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                     output logic [31:0] rdata, output logic slverr);
    int wait_cycles;
    @(posedge pclk);
    #1;
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = addr;
    apb_wdata = write ? wdata : 'x;
    @(posedge pclk);
    #1;
    apb_enable = 1'b1;
    wait_cycles = 0;
    do begin
      @(posedge pclk);
      wait_cycles++;
    end while (apb_ready !== 1'b1 && wait_cycles < 1000);
    if (apb_ready !== 1'b1) begin
      report($sformatf("APB transfer to %h did not complete", addr));
    end
    rdata = apb_rdata;
    slverr = apb_slverr;
    apb_transfers++;
    #1;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 'x;
    apb_addr = 'x;
    apb_wdata = 'x;
  endtask

  task automatic apb_write_word(input logic [15:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic slverr;
    apb(1'b1, addr, wdata, rdata, slverr);
    if (slverr !== 1'b0) begin
      report($sformatf("APB write to %h completed with slverr %b", addr, slverr));
    end
  endtask

  task automatic apb_read_word(input logic [15:0] addr, input logic [31:0] mask, input logic [31:0] expected,
                               input logic error);
    logic [31:0] rdata;
    logic slverr;
    apb(1'b0, addr, 'x, rdata, slverr);
    if (slverr !== error) begin
      report($sformatf("APB read of %h completed with slverr %b, expected %b", addr, slverr, error));
    end
    if ((rdata & mask) !== (expected & mask)) begin
      report($sformatf("APB read of %h returned %h, expected %h under mask %h", addr, rdata, expected, mask));
    end
  endtask

  function automatic logic [15:0] grant_address(input int bank, input int row, input int word);
    return 16'h8000 | 16'(bank << 12) | 16'(row << 4) | 16'(word << 2);
  endfunction

  // hosts 1, 6, 13 and 30; decoder 0 is shared (host regions 10-1f to device
  // regions 0-f), decoder 1 is private (20-2f), decoder 2 lies out of the pool
  localparam logic [11:0] SPID_1  = 12'h101;
  localparam logic [11:0] SPID_6  = 12'h106;
  localparam logic [11:0] SPID_13 = 12'h10d;
  localparam logic [11:0] SPID_30 = 12'h11e;

  task automatic configure;
    apb_write_word(16'h0104, 32'h8000_0000 | SPID_1);
    apb_write_word(16'h0118, 32'h8000_0000 | SPID_6);
    apb_write_word(16'h0134, 32'h8000_0000 | SPID_13);
    apb_write_word(16'h0178, 32'h8000_0000 | SPID_30);
    apb_write_word(16'h0200, 32'h10);
    apb_write_word(16'h0204, 32'h1f);
    apb_write_word(16'h0208, 32'h1fff_fff0);
    apb_write_word(16'h020c, 32'h23);
    apb_write_word(16'h0210, 32'h20);
    apb_write_word(16'h0214, 32'h2f);
    apb_write_word(16'h0218, 32'h0);
    apb_write_word(16'h021c, 32'h51);
    apb_write_word(16'h0220, 32'h40);
    apb_write_word(16'h0224, 32'h40);
    apb_write_word(16'h0228, 32'h1000);
    apb_write_word(16'h022c, 32'h01);
    apb_write_word(grant_address(0, 0, 0), 32'h0c0c_0c0c);
    apb_write_word(grant_address(1, 0, 0), 32'h3030_3030);
    apb_write_word(grant_address(3, 0, 0), 32'h0000_0c04);
    apb_write_word(grant_address(7, 0, 0), 32'h0000_0030);
    apb_read_word(16'h0000, 32'h0000_fff0, 32'h0000_2080, 1'b0);
    apb_read_word(16'h0104, 32'hffff_ffff, 32'h8000_0000 | SPID_1, 1'b0);
    apb_read_word(16'h020c, 32'hffff_ffff, 32'h23, 1'b0);
    apb_read_word(grant_address(3, 0, 0), 32'hffff_ffff, 32'h0000_0c04, 1'b0);
    apb_read_word(16'h0040, 32'hffff_ffff, 32'h0, 1'b1);
  endtask

  task automatic port0;
    request(0, SPID_1, 29'h10, 27'h100, 4'd0, OK);
    request(0, SPID_1, 29'h10, 27'h100, 4'd1, OK);
    request(0, SPID_1, 29'h11, 27'h2200, 4'd2, OK);
    request(0, SPID_1, 29'h10, 27'h100, 4'd3, OK);
    request(0, SPID_1, 29'h10, 27'h100, 4'd7, BAD_OPCODE);
    request(0, SPID_1, 29'h20, 27'h300, 4'd0, DENIED);
  endtask

  task automatic port1;
    request(1, SPID_6, 29'h10, 27'h100, 4'd0, OK);
    request(1, SPID_6, 29'h12, 27'h4400, 4'd1, OK);
    request(1, SPID_6, 29'h20, 27'h500, 4'd2, DENIED);
    request(1, SPID_6, 29'h13, 27'h600, 4'd3, OK);
    request(1, SPID_6, 29'h13, 27'h600, 4'd15, BAD_OPCODE);
  endtask

  task automatic port2;
    request(2, SPID_13, 29'h10, 27'h100, 4'd0, OK);
    request(2, SPID_13, 29'h10, 27'h100, 4'd2, DENIED);
    request(2, SPID_13, 29'h11, 27'h7700, 4'd1, OK);
    request(2, SPID_13, 29'h10, 27'h100, 4'd3, OK);
    request(2, 12'h777, 29'h10, 27'h100, 4'd0, NO_HOST);
    request(2, SPID_13, 29'h10, 27'h100, 4'd1, DENIED);
  endtask

  task automatic port3;
    request(3, SPID_30, 29'h10, 27'h800, 4'd0, OK);
    request(3, SPID_30, 29'h10, 27'h800, 4'd1, OK);
    request(3, SPID_30, 29'h30, 27'h900, 4'd2, NO_RANGE);
    request(3, SPID_30, 29'h40, 27'ha00, 4'd0, OUT_OF_POOL);
    request(3, SPID_30, 29'h10, 27'h800, 4'd3, OK);
    request(3, SPID_30, 29'h21, 27'hb00, 4'd0, DENIED);
  endtask

  task automatic drain(input int limit);
    int cycles;
    cycles = 0;
    while (cycles < limit && !(finished[0] == accepted[0] && finished[1] == accepted[1] &&
                               finished[2] == accepted[2] && finished[3] == accepted[3] &&
                               probes_seen == probes_expected)) begin
      @(posedge clk);
      cycles++;
    end
  endtask

  // result ports stall one cycle in seven
  always @(negedge clk) begin
    for (int p = 0; p < 4; p++) begin
      res_ready[p] <= ((core_cycle + p) % 7) != 0;
    end
  end

  initial begin
    logic [31:0] rdata;
    logic slverr;

    // both resets from the start, APB first out
    repeat (APB_RESET_CYCLES) @(posedge pclk);
    #2.1 presetn = 1'b1;

    // during the core reset a transfer ends in an error
    apb(1'b0, 16'h0000, 'x, rdata, slverr);
    if (slverr !== 1'b1 || rdata !== 32'h0) begin
      report($sformatf("APB read in core reset gave slverr %b data %h", slverr, rdata));
    end

    wait (core_cycle >= CORE_RESET_CYCLES);
    #0.3 rst_n = 1'b1;
    @(posedge clk);
    core_release_cycle = core_cycle;

    // the sweep, then the ports open
    wait (core_cycle >= core_release_cycle + SWEEP_CYCLES + 40 || fab_ready === 4'hf);
    if (fab_ready !== 4'hf) begin
      report($sformatf("the ports are not ready 40 cycles after the sweep (fab_ready %b)", fab_ready));
    end

    configure();

    // requests of every opcode on all four ports; the invalidation port
    // stalls for a while in the middle
    fork
      port0();
      port1();
      port2();
      port3();
      begin
        repeat (12) @(negedge clk);
        inv_ready = 1'b0;
        repeat (40) @(negedge clk);
        inv_ready = 1'b1;
      end
    join
    drain(2000);

    for (int p = 0; p < 4; p++) begin
      if (finished[p] != accepted[p]) begin
        report($sformatf("port %0d: %0d results for %0d requests", p, finished[p], accepted[p]));
      end
    end
    if (probes_seen != probes_expected) begin
      report($sformatf("%0d probe messages for %0d granted reads for ownership", probes_seen, probes_expected));
    end
    if (messages_seen != probes_seen) begin
      report($sformatf("%0d invalidation messages besides the probes", messages_seen - probes_seen));
    end
    repeat (50) @(posedge clk);

    if (errors == 0) begin
      $display("FOURSTATE PASS: %0d clk cycles checked, %0d requests, %0d probe messages, %0d APB transfers",
               checked_cycles, accepted[0] + accepted[1] + accepted[2] + accepted[3], probes_seen, apb_transfers);
    end else begin
      $display("FOURSTATE FAIL: %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #WATCHDOG_NS;
    $display("FOURSTATE FAIL: watchdog at clk cycle %0d", core_cycle);
    $finish;
  end

endmodule
