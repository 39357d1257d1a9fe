module gfd_tb;

  import gfd_tb_pkg::*;
  import gfd_model_pkg::*;
  import gfd_scoreboard_pkg::*;

  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 0;
  logic presetn = 0;

  logic fab0_valid, fab0_ready, fab1_valid, fab1_ready, fab2_valid, fab2_ready, fab3_valid, fab3_ready;
  logic [55:0] fab0_addr, fab1_addr, fab2_addr, fab3_addr;
  logic [11:0] fab0_spid, fab1_spid, fab2_spid, fab3_spid;
  logic [3:0] fab0_opcode, fab1_opcode, fab2_opcode, fab3_opcode;
  logic [15:0] fab0_tag, fab1_tag, fab2_tag, fab3_tag;

  logic res0_valid, res0_ready, res1_valid, res1_ready, res2_valid, res2_ready, res3_valid, res3_ready;
  logic [39:0] res0_dpa, res1_dpa, res2_dpa, res3_dpa;
  logic [3:0] res0_partition, res1_partition, res2_partition, res3_partition;
  logic [15:0] res0_tag, res1_tag, res2_tag, res3_tag;
  logic [35:0] res0_status, res1_status, res2_status, res3_status;

  logic inv_valid, inv_ready;
  logic [31:0] inv_block, inv_mask;
  logic [15:0] inv_tag;
  logic [11:0] inv_spid;
  logic [4:0] inv_host;
  logic [3:0] inv_partition;
  logic [2:0] inv_kind;

  logic [15:0] apb_addr;
  logic apb_sel, apb_enable, apb_write, apb_ready, apb_slverr;
  logic [31:0] apb_wdata, apb_rdata;

  logic scan_en = 0;
  logic scan_mode = 0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  gfd_top dut (.*);

  gfd_fabric_driver #(.PORT(0)) u_fab0 (.clk, .valid(fab0_valid), .ready(fab0_ready), .addr(fab0_addr), .spid(fab0_spid), .opcode(fab0_opcode), .tag(fab0_tag));
  gfd_fabric_driver #(.PORT(1)) u_fab1 (.clk, .valid(fab1_valid), .ready(fab1_ready), .addr(fab1_addr), .spid(fab1_spid), .opcode(fab1_opcode), .tag(fab1_tag));
  gfd_fabric_driver #(.PORT(2)) u_fab2 (.clk, .valid(fab2_valid), .ready(fab2_ready), .addr(fab2_addr), .spid(fab2_spid), .opcode(fab2_opcode), .tag(fab2_tag));
  gfd_fabric_driver #(.PORT(3)) u_fab3 (.clk, .valid(fab3_valid), .ready(fab3_ready), .addr(fab3_addr), .spid(fab3_spid), .opcode(fab3_opcode), .tag(fab3_tag));

  gfd_result_monitor #(.PORT(0)) u_res0 (.clk, .valid(res0_valid), .ready(res0_ready), .dpa(res0_dpa), .partition(res0_partition), .tag(res0_tag), .status(res0_status));
  gfd_result_monitor #(.PORT(1)) u_res1 (.clk, .valid(res1_valid), .ready(res1_ready), .dpa(res1_dpa), .partition(res1_partition), .tag(res1_tag), .status(res1_status));
  gfd_result_monitor #(.PORT(2)) u_res2 (.clk, .valid(res2_valid), .ready(res2_ready), .dpa(res2_dpa), .partition(res2_partition), .tag(res2_tag), .status(res2_status));
  gfd_result_monitor #(.PORT(3)) u_res3 (.clk, .valid(res3_valid), .ready(res3_ready), .dpa(res3_dpa), .partition(res3_partition), .tag(res3_tag), .status(res3_status));

  gfd_inv_monitor u_inv (.clk, .valid(inv_valid), .ready(inv_ready), .block(inv_block), .mask(inv_mask), .tag(inv_tag),
                         .spid(inv_spid), .host(inv_host), .partition(inv_partition), .kind(inv_kind));

  gfd_apb_driver u_apb (.pclk, .presetn, .apb_addr, .apb_sel, .apb_enable, .apb_write, .apb_wdata, .apb_rdata, .apb_ready, .apb_slverr);

  // plusargs and clocks
  real period_ns = 1.0;
  realtime period;
  string test_name = "";
  longint watchdog_cycles = 80000;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    void'($value$plusargs("test=%s", test_name));
    trace = $test$plusargs("trace");
    period = period_ns * 1ns;
    sb = new(period);
  end

  initial begin
    #(period_ns * 1ns / 2);
    forever begin
      cycle++;
      clk = 1;
      #(period / 2);
      clk = 0;
      #(period / 2);
    end
  end

  // pclk is offset so that its edges fall between clk edges at the usual periods
  localparam realtime PCLK_PERIOD = 10ns;

  initial begin
    #3.3ns;
    forever begin
      pclk = 1;
      #(PCLK_PERIOD / 2);
      pclk = 0;
      #(PCLK_PERIOD / 2);
    end
  end

  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      $display("BENCH FAIL: watchdog after %0d cycles in test %s", cycle, test_name);
      $finish;
    end
    sb.tick();
  end

  // reset states and the checks that hold in them
  int grace = 0;
  longint release_cycle = 0;
  longint sweep_end_cycle = 0;
  realtime sweep_end_time = 0;
  bit reset_seen = 0;
  int apb_reset_edges = 0;

  always @(negedge clk) begin
    if (!rst_n) begin
      if (sb.core_state == 0 || sb.core_state == 3) begin
        sb.core_state = 1;
        grace = 0;
      end
      if (sb.core_state == 1) begin
        grace++;
        if (grace >= 8) begin
          sb.core_reset_acted();
          reset_seen = 1;
        end
      end
    end else if (sb.core_state == 2 || (sb.core_state == 1 && reset_seen)) begin
      sb.core_state = 3;
      release_cycle = cycle;
      sb.release_time = $realtime;
    end else if (sb.core_state == 3 && (fab0_ready || fab1_ready || fab2_ready || fab3_ready)) begin
      if (cycle - release_cycle < 256)
        fail($sformatf("fabric ready rose %0d cycles after core reset, accepted_before the 256-cycle sweep could end", cycle - release_cycle));
      if (cycle - release_cycle > 256 + 24)
        fail($sformatf("fabric ready rose only %0d cycles after core reset", cycle - release_cycle));
      sb.core_state = 0;
      sweep_end_cycle = cycle;
      sweep_end_time = $realtime;
    end

    if (sb.core_state == 2 || sb.core_state == 3) begin
      if (fab0_ready || fab1_ready || fab2_ready || fab3_ready)
        fail("a fabric port is ready during core reset or the sweep");
      if (res0_valid || res1_valid || res2_valid || res3_valid || inv_valid)
        fail("a result or invalidation is valid during core reset or the sweep");
    end

    if (reset_seen && sb.core_state != 1) begin
      if ($isunknown({fab0_ready, fab1_ready, fab2_ready, fab3_ready, res0_valid, res1_valid, res2_valid, res3_valid, inv_valid}))
        fail("a fabric ready, result valid or invalidation valid is unknown");
      if (res0_valid && $isunknown({res0_dpa, res0_partition, res0_tag, res0_status}) ||
          res1_valid && $isunknown({res1_dpa, res1_partition, res1_tag, res1_status}) ||
          res2_valid && $isunknown({res2_dpa, res2_partition, res2_tag, res2_status}) ||
          res3_valid && $isunknown({res3_dpa, res3_partition, res3_tag, res3_status}))
        fail("a valid result has unknown bits");
      if (inv_valid && $isunknown({inv_block, inv_mask, inv_tag, inv_spid, inv_host, inv_partition, inv_kind}))
        fail("a valid invalidation message has unknown bits");
      if (scan_out !== '0)
        fail("scan outputs are not low in functional mode");
    end
  end

  always @(posedge pclk) begin
    apb_reset_edges = presetn ? 0 : apb_reset_edges + 1;
    if (reset_seen && apb_reset_edges == 0 && $isunknown({apb_ready, apb_slverr}))
      fail("apb_ready or apb_slverr is unknown");
    if (apb_reset_edges > 3 && (apb_ready || apb_slverr))
      fail("apb_ready or apb_slverr is high during APB reset");
    if (apb_ready && apb_sel && apb_enable && !apb_write && $isunknown(apb_rdata))
      fail("apb_rdata is unknown in a read");
  end

  // resets
  task automatic core_reset_assert();
    #(period * 0.37);
    rst_n = 0;
    if (trace)
      $display("TRACE RST %0d core assert", cycle);
  endtask

  task automatic core_reset_release();
    #(period * 0.41);
    rst_n = 1;
    if (trace)
      $display("TRACE RST %0d core release", cycle);
  endtask

  task automatic apb_reset_assert();
    presetn = 0;
    if (trace)
      $display("TRACE RST %0d apb assert", cycle);
  endtask

  task automatic apb_reset_release();
    presetn = 1;
    if (trace)
      $display("TRACE RST %0d apb release", cycle);
  endtask

  task automatic cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_sweep();
    int waited = 0;
    while (sb.core_state != 0 && waited < 600) begin
      @(posedge clk);
      waited++;
    end
    if (sb.core_state != 0)
      fail("fabric ports never became ready after core reset");
  endtask

  // APB
  function automatic gfd_apb_op apb_post(bit write, bit [15:0] address, bit [31:0] data = 0, bit check = 1);
    gfd_apb_op op = new();
    op.write = write;
    op.address = address;
    op.wdata = data;
    op.check = check;
    sb.apb_queue.push_back(op);
    return op;
  endfunction

  task automatic apb_wait(gfd_apb_op op);
    int waited = 0;
    while (!op.done && waited < 1000) begin
      @(posedge pclk);
      waited++;
    end
    if (!op.done)
      fail($sformatf("APB transfer to %04h never completed", op.address));
  endtask

  task automatic register_write(bit [15:0] address, bit [31:0] data);
    gfd_apb_op op = apb_post(1, address, data);
    apb_wait(op);
  endtask

  task automatic register_read(bit [15:0] address, output bit [31:0] data, input bit check = 1);
    gfd_apb_op op = apb_post(0, address, 0, check);
    apb_wait(op);
    data = op.rdata;
  endtask

  task automatic register_check(bit [15:0] address);
    bit [31:0] data;
    register_read(address, data);
  endtask

  // traffic
  task automatic drain(int limit = 4000, int settle = 12);
    int waited = 0;
    while (!sb.idle() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    // what is stuck stays stuck, so the run ends here
    if (!sb.idle()) begin
      fail($sformatf("traffic did not drain within %0d cycles", limit));
      sb.report_leftovers();
      verdict();
    end
    cycles(settle);
  endtask

  task automatic verdict();
    error_summary();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  endtask

  task automatic finish_run();
    drain();
    cycles(30);
    sb.report_leftovers();
    verdict();
  endtask

  // table layout shared by the runs
  localparam bit [28:0] D0_REGION = 29'h0000010;
  localparam bit [28:0] D1_REGION = 29'h1abcde0;
  localparam bit [28:0] D2_REGION = 29'h0000200;
  localparam bit [28:0] D3_REGION = 29'h0000300;
  localparam bit [28:0] UNMAPPED_REGION = 29'h0000020;
  localparam bit [3:0] D0_PARTITION = 4'h5;
  localparam bit [3:0] D1_PARTITION = 4'ha;
  localparam bit [3:0] D2_PARTITION = 4'h3;
  localparam int UNKNOWN_HOST = 40;

  function automatic bit [11:0] spid_of(int host);
    return 12'(host * 12'h9d3 + 12'h5a1);
  endfunction

  // region 2 gives each bank's hosts a different mix of grants, region 3 none
  function automatic bit [7:0] region2_grants(int bank);
    int shift = 2 * (bank % 4);
    return 8'((16'h2727 << shift) >> 8);
  endfunction

  // hosts of a bank in region 2: the first with the read grant, the first without the write grant, the first with both
  function automatic int region2_reader(int bank);
    bit [7:0] g = region2_grants(bank);
    for (int h = 0; h < 4; h++)
      if (g[2 * h])
        return h;
    return 0;
  endfunction

  function automatic int region2_denied(int bank);
    bit [7:0] g = region2_grants(bank);
    for (int h = 0; h < 4; h++)
      if (!g[2 * h + 1])
        return h;
    return 0;
  endfunction

  function automatic int region2_owner(int bank);
    bit [7:0] g = region2_grants(bank);
    for (int h = 0; h < 4; h++)
      if (g[2 * h] && g[2 * h + 1])
        return h;
    return 0;
  endfunction

  function automatic bit [31:0] grant_word(int bank);
    return {8'h00, region2_grants(bank), 8'hff, 8'hff};
  endfunction

  function automatic bit [55:0] d0(int region, int low_tag, int set);
    return block_address(D0_REGION + 29'(region), 11'(low_tag), 8'(set), 8'($urandom));
  endfunction

  function automatic bit [55:0] d1(int region, int low_tag, int set);
    return block_address(D1_REGION + 29'(region), 11'(low_tag), 8'(set), 8'($urandom));
  endfunction

  task automatic setup_tables(int hosts = HOSTS);
    gfd_apb_op op;
    for (int h = 0; h < hosts; h++)
      op = apb_post(1, reg_source_id(h), {1'b1, 19'd0, spid_of(h)});
    op = apb_post(1, reg_decoder(0, DEC_BASE), 32'(D0_REGION));
    op = apb_post(1, reg_decoder(0, DEC_LIMIT), 32'(D0_REGION + 3));
    op = apb_post(1, reg_decoder(0, DEC_OFFSET), 32'(29'h100 - D0_REGION));
    op = apb_post(1, reg_decoder(0, DEC_CONTROL), {24'd0, D0_PARTITION, 4'b0011});
    op = apb_post(1, reg_decoder(1, DEC_BASE), 32'(D1_REGION));
    op = apb_post(1, reg_decoder(1, DEC_LIMIT), 32'(D1_REGION + 3));
    op = apb_post(1, reg_decoder(1, DEC_OFFSET), 32'(29'h104 - D1_REGION));
    op = apb_post(1, reg_decoder(1, DEC_CONTROL), {24'd0, D1_PARTITION, 4'b0001});
    op = apb_post(1, reg_decoder(2, DEC_BASE), 32'(D2_REGION));
    op = apb_post(1, reg_decoder(2, DEC_LIMIT), 32'(D2_REGION + 15));
    op = apb_post(1, reg_decoder(2, DEC_OFFSET), 32'h0000f00);
    op = apb_post(1, reg_decoder(2, DEC_CONTROL), {24'd0, D2_PARTITION, 4'b0011});
    op = apb_post(1, reg_decoder(3, DEC_BASE), 32'(D3_REGION));
    op = apb_post(1, reg_decoder(3, DEC_LIMIT), 32'(D3_REGION + 3));
    for (int b = 0; b < BANKS; b++) begin
      op = apb_post(1, reg_grant(b, 16, 0), grant_word(b));
      op = apb_post(1, reg_grant(b, 16, 1), grant_word(b));
    end
    op = apb_post(0, reg_decoder(1, DEC_OFFSET));
    op = apb_post(0, reg_grant(3, 16, 0));
    apb_wait(op);
  endtask

  // both resets from time zero, transfers during core reset, one transfer held by the sweep
  task automatic bring_up(int hosts = HOSTS);
    gfd_apb_op op;
    rst_n = 0;
    presetn = 0;
    if (trace) begin
      $display("TRACE RST %0d core assert", cycle);
      $display("TRACE RST %0d apb assert", cycle);
    end
    repeat (4) @(posedge pclk);
    #1ns;
    apb_reset_release();
    cycles(40);
    register_write(reg_source_id(0), 32'h8000_0abc);
    register_check(reg_source_id(0));
    op = apb_post(1, 16'h0004, 32'h1);
    apb_wait(op);
    cycles(10);
    core_reset_release();
    #40ns;
    op = apb_post(0, REG_INFO);
    apb_wait(op);
    register_check(reg_source_id(0));
    register_check(REG_ERR_STATUS);
    wait_sweep();
    setup_tables(hosts);
  endtask

  // random traffic
  typedef struct {
    int host_low;
    int host_high;
    int read;
    int own;
    int write;
    int release_;
    int bad;
    int shared;
    int private_;
    int unmapped;
    int out_of_pool;
    int disabled;
    int unknown_host;
    int sets;
    int set_base;
    int set_step;
    int tags;
    int idle_percent;
    bit bank_per_port;
    bit port_sets;
  } mix_t;

  function automatic mix_t default_mix();
    mix_t m;
    m.host_low = 0;
    m.host_high = 31;
    m.read = 45;
    m.own = 5;
    m.write = 20;
    m.release_ = 25;
    m.bad = 5;
    m.shared = 70;
    m.private_ = 20;
    m.unmapped = 3;
    m.out_of_pool = 3;
    m.disabled = 2;
    m.unknown_host = 2;
    m.sets = 64;
    m.set_base = 0;
    m.set_step = 4;
    m.tags = 12;
    m.idle_percent = 0;
    m.bank_per_port = 0;
    m.port_sets = 0;
    return m;
  endfunction

  function automatic int pick(int w0, int w1, int w2, int w3, int w4 = 0);
    int weights[5] = '{w0, w1, w2, w3, w4};
    int draw = $urandom_range(w0 + w1 + w2 + w3 + w4 - 1, 0);
    for (int i = 0; i < 5; i++) begin
      if (draw < weights[i])
        return i;
      draw -= weights[i];
    end
    return 0;
  endfunction

  function automatic gfd_request random_request(int port, mix_t m);
    int host = $urandom_range(m.host_high, m.host_low);
    int kind = pick(m.shared, m.private_, m.unmapped, m.out_of_pool, m.disabled);
    int operation = pick(m.read, m.own, m.write, m.release_, m.bad);
    int region = pick(40, 40, 12, 8);
    int set = m.set_base + (m.port_sets ? port : 0) + m.set_step * $urandom_range(m.sets - 1, 0);
    int low_tag = $urandom_range(m.tags - 1, 0);
    bit [3:0] opcode;
    bit [55:0] address;
    bit [11:0] spid;
    int idle = ($urandom_range(99, 0) < m.idle_percent) ? $urandom_range(3, 1) : 0;
    if (m.bank_per_port && kind == 0)
      host = 4 * (port + 4 * $urandom_range(1, 0)) + $urandom_range(3, 0);
    spid = ($urandom_range(99, 0) < m.unknown_host) ? spid_of(UNKNOWN_HOST) : spid_of(host);
    opcode = (operation == 4) ? 4'($urandom_range(15, 4)) : 4'(operation);
    case (kind)
      0: address = d0(region, low_tag, set);
      1: address = d1(region, low_tag, set);
      2: address = block_address(UNMAPPED_REGION, 11'(low_tag), 8'(set));
      3: address = block_address(D2_REGION + 29'($urandom_range(15, 0)), 11'(low_tag), 8'(set));
      default: address = block_address(D3_REGION, 11'(low_tag), 8'(set));
    endcase
    return sb.send(port, address, spid, opcode, idle);
  endfunction

  task automatic random_traffic(int per_port, mix_t m);
    gfd_request r;
    for (int n = 0; n < per_port; n++)
      for (int p = 0; p < PORTS; p++)
        r = random_request(p, m);
  endtask

  function automatic longint total_accepted();
    return sb.accepted[0] + sb.accepted[1] + sb.accepted[2] + sb.accepted[3];
  endfunction

  function automatic longint total_offered();
    return sb.offered[0] + sb.offered[1] + sb.offered[2] + sb.offered[3];
  endfunction

  // one request at a time, waiting for its result and message
  task automatic one(int port, int host, bit [3:0] opcode, bit [55:0] address);
    gfd_request r = sb.send(port, address, spid_of(host), opcode);
    drain();
  endtask

  function automatic bit fab_valid_of(int port);
    case (port)
      0: return fab0_valid;
      1: return fab1_valid;
      2: return fab2_valid;
      default: return fab3_valid;
    endcase
  endfunction

  function automatic bit fab_ready_of(int port);
    case (port)
      0: return fab0_ready;
      1: return fab1_ready;
      2: return fab2_ready;
      default: return fab3_ready;
    endcase
  endfunction

  // random order of the eight banks
  function automatic void shuffle_banks(ref int order[BANKS]);
    for (int b = 0; b < BANKS; b++)
      order[b] = b;
    for (int b = BANKS - 1; b > 0; b--) begin
      int other = $urandom_range(b, 0);
      int held = order[b];
      order[b] = order[other];
      order[other] = held;
    end
  endfunction

  // The sustained workload of the plan. In every step the four ports go to four different banks,
  // drawn afresh, and every fifth step one port, in turn, sends a read for ownership of a block
  // that its requester holds alone. Other arrangements:
  //   +banks=rotating                      banks 0 to 3 in even steps, 4 to 7 in odd ones
  //   +banks=random                        each port draws its bank, so two ports can meet on one bank
  //   +ownership=independent or spaced     each pair of steps visits every bank once, in random order,
  //                                        and reads for ownership are drawn with probability 1/20 for
  //                                        every request, or one in twenty and at least two steps apart
  task automatic test_workload();
    gfd_request r;
    string ownership = "fifth";
    string banks;
    string figure;
    int warm = 20;
    int steps = 2200;
    int read_next[HOSTS];
    int own_next[HOSTS];
    int order[BANKS];
    int last_own = -2;
    int owns = 0;
    int sent = 0;
    longint offered;
    bit owed[PORTS];
    int port_bank[PORTS];
    longint start_count;
    longint start_offered;
    longint start_cycle;
    int window = 2000;
    int rate;

    void'($value$plusargs("ownership=%s", ownership));
    banks = (ownership == "fifth") ? "distinct" : "paired";
    void'($value$plusargs("banks=%s", banks));
    case ({banks, "/", ownership})
      "distinct/fifth": figure = "requests_per_kcycle";
      "rotating/fifth": figure = "rotation_requests_per_kcycle";
      "random/fifth": figure = "random_bank_requests_per_kcycle";
      "paired/independent": figure = "independent_ownership_requests_per_kcycle";
      "paired/spaced": figure = "spaced_ownership_requests_per_kcycle";
      default: begin
        $display("BENCH FAIL: unknown workload arrangement +banks=%s +ownership=%s", banks, ownership);
        $finish;
      end
    endcase
    bring_up();

    // each port serves local host p of every bank, and visits the banks so that the four ports differ every cycle
    for (int k = 0; k < 8 * warm; k++)
      for (int p = 0; p < PORTS; p++) begin
        int bank = 4 * (k % 2) + ((p + k / 2) % 4);
        int host = 4 * bank + p;
        int j = k / 8;
        if (j < 16)
          r = sb.send(p, d0(0, {host[4:0], 2'd0, j[3:0]}, 32 * p + j), spid_of(host), OP_READ);
        else
          r = sb.send(p, d0(1, {host[4:0], 2'd1, 4'(j - 16)}, 128 + 4 * host + (j - 16)), spid_of(host), OP_READ);
      end
    drain();
    cycles(40);

    // reads of held blocks, and reads for ownership of blocks held alone
    // Requests are drawn cycle by cycle, at the falling edge, for the ports whose request is taken
    // at the next edge. A port that keeps its request keeps its bank, and the fresh ones avoid it,
    // so no two ports meet on a bank except with +banks=random.
    foreach (read_next[h]) begin
      read_next[h] = 0;
      own_next[h] = 0;
    end
    foreach (owed[p]) begin
      owed[p] = 0;
      port_bank[p] = -1;
    end
    fork
      for (int c = 0; c < steps; c++) begin
        bit fresh[PORTS];
        bit used[BANKS];
        int free_order[BANKS];
        int pick;
        @(negedge clk);
        foreach (used[b])
          used[b] = 0;
        for (int p = 0; p < PORTS; p++) begin
          fresh[p] = sb.send_queue[p].size() == 0 && (sb.presented[p] == null || (fab_valid_of(p) && fab_ready_of(p)));
          if (!fresh[p] && port_bank[p] >= 0)
            used[port_bank[p]] = 1;
        end
        if (banks == "distinct" || (banks == "paired" && c % 2 == 0))
          shuffle_banks(order);
        shuffle_banks(free_order);
        if (ownership == "fifth" && c % 5 == 0)
          owed[(c / 5) % 4] = 1;
        if (ownership == "spaced" && c - last_own >= 2 && $urandom_range(3, 0) == 0) begin
          owed[$urandom_range(PORTS - 1, 0)] = 1;
          last_own = c;
        end
        pick = 0;
        for (int p = 0; p < PORTS; p++) begin
          int bank;
          int host;
          bit own;
          if (!fresh[p])
            continue;
          case (banks)
            "rotating": bank = 4 * (c % 2) + ((p + c / 2) % 4);
            "random": bank = $urandom_range(BANKS - 1, 0);
            "paired": bank = order[4 * (c % 2) + p];
            default: begin
              while (used[order[pick]])
                pick++;
              bank = order[pick];
            end
          endcase
          if (banks != "random" && used[bank]) begin
            int k = 0;
            while (used[free_order[k]])
              k++;
            bank = free_order[k];
          end
          used[bank] = 1;
          port_bank[p] = bank;
          own = (ownership == "independent") ? $urandom_range(19, 0) == 0 : owed[p];
          owed[p] = 0;
          host = 4 * bank + p;
          if (own) begin
            int i = own_next[host]++ % 4;
            r = sb.send(p, d0(1, {host[4:0], 2'd1, 4'(i)}, 128 + 4 * host + i), spid_of(host), OP_OWN);
            owns++;
          end else begin
            int j = read_next[host]++ % 16;
            r = sb.send(p, d0(0, {host[4:0], 2'd0, 4'(j)}, 32 * p + j), spid_of(host), OP_READ);
          end
          sent++;
        end
      end

      // 100 cycles of warm-up, then the window
      begin
        cycles(100);
        start_count = total_accepted();
        start_offered = total_offered();
        start_cycle = cycle;
        cycles(window);
        rate = int'((total_accepted() - start_count) * 1000 / (cycle - start_cycle));
        offered = total_offered() - start_offered;
      end
    join
    note($sformatf("+banks=%s +ownership=%s: %0d reads for ownership in %0d requests", banks, ownership, owns, sent));
    note($sformatf("a request was offered in %0d of %0d port cycles of the window", offered, PORTS * window));
    $display("FIGURE %s %0d", figure, rate);
    if ((banks == "distinct" || banks == "rotating") && rate < 4000)
      note($sformatf("the workload reached %0d requests per 1000 cycles, short of 4000", rate));
    finish_run();
  endtask

  // uncontended requests to every bank and every code, each bank from every port
  task automatic test_latency();
    int worst = -1;
    int set = 0;
    int rounds = 4;
    bring_up();
    sb.latency_exact = 1;
    for (int round = 0; round < rounds; round++)
      for (int b = 0; b < BANKS; b++)
        for (int c = 0; c < 12; c++) begin
          int port = (b + c + round) % PORTS;
          int host = 4 * b + (c + round) % 4;
          int tag = 16 * round;
          set = (set + 7) % SETS;
          case (c)
            0: one(port, host, OP_READ, d0(0, tag + 1, set));
            1: one(port, host, OP_OWN, d0(0, tag + 1, set));
            2: one(port, host, OP_WRITE, d0(1, tag + 2, set));
            3: one(port, host, OP_RELEASE, d0(0, tag + 1, set));
            4: one(port, host, OP_READ, d1(0, tag + 3, set));
            5: one(port, host, OP_OWN, d1(1, tag + 3, set));
            6: one(port, host, OP_READ, d0(3, tag + 4, set));
            7: one(port, host, 4'd7, d0(0, tag + 5, set));
            8: one(port, host, OP_READ, block_address(UNMAPPED_REGION, 11'(tag + 6), 8'(set)));
            9: one(port, host, OP_WRITE, block_address(D2_REGION, 11'(tag + 6), 8'(set)));
            10: one(port, UNKNOWN_HOST, OP_READ, d0(0, tag + 7, set));
            default: one(port, host, OP_OWN, d0(1, tag + 8, set));
          endcase
        end

    // A full set in every bank, then two more blocks. Eviction messages have no latency bound, so
    // their figures are only reported.
    for (int b = 0; b < BANKS; b++)
      for (int w = 0; w < sb.model.ways + 2; w++)
        one((b + w) % PORTS, 4 * b + w % 4, OP_READ, d0(1, 200 + w, 8'hf5));
    drain();

    for (int b = 0; b < BANKS; b++) begin
      int bank_worst = sb.result_latency[b].high;
      if (sb.probe_latency[b].high > bank_worst)
        bank_worst = sb.probe_latency[b].high;
      if (sb.probe_latency[b].high > 12)
        fail($sformatf("back-invalidation of bank %0d valid in cycle %0d, beyond 12", b, sb.probe_latency[b].high));
      if (sb.result_latency[b].count == 0 || sb.probe_latency[b].count == 0 || sb.eviction_latency[b].count == 0)
        fail($sformatf("bank %0d is missing a result, probe message or eviction latency", b));
      if (bank_worst > worst)
        worst = bank_worst;
      $display("FIGURE latency_bank%0d_cycles %0d", b, bank_worst);
      $display("LATENCY bank %0d result %s probe %s eviction %s", b, sb.result_latency[b].text(),
               sb.probe_latency[b].text(), sb.eviction_latency[b].text());
    end
    if (sb.unbanked_latency.high > worst)
      worst = sb.unbanked_latency.high;
    $display("LATENCY unbanked result %s", sb.unbanked_latency.text());
    $display("FIGURE latency_cycles %0d", worst);
    finish_run();
  endtask

  // random banks and opcodes with every output ready
  task automatic test_random();
    mix_t m = default_mix();
    longint start_count;
    longint start_cycle;
    bring_up();
    random_traffic(2400, m);
    cycles(300);
    start_count = total_accepted();
    start_cycle = cycle;
    cycles(1500);
    $display("FIGURE random_requests_per_kcycle %0d", int'((total_accepted() - start_count) * 1000 / (cycle - start_cycle)));
    finish_run();
  endtask

  // opcodes, grant bits, decoders, source IDs and status codes
  task automatic test_opcodes();
    gfd_request r;
    gfd_apb_op op;
    bit [31:0] data;
    int hosts[4] = '{0, 9, 18, 27};
    bit [31:0] words1[4];
    bit [31:0] words6[4];
    bring_up();

    // every opcode on the shared, private, partly granted and ungranted regions
    foreach (hosts[i])
      for (int opcode = 0; opcode < 16; opcode++) begin
        int p = (i + opcode) % PORTS;
        r = sb.send(p, d0(0, 16 + opcode, 8 * i + 1), spid_of(hosts[i]), 4'(opcode));
        r = sb.send(p, d1(0, 16 + opcode, 8 * i + 2), spid_of(hosts[i]), 4'(opcode));
        r = sb.send(p, d0(2, 16 + opcode, 8 * i + 3), spid_of(hosts[i]), 4'(opcode));
        r = sb.send(p, d1(2, 16 + opcode, 8 * i + 4), spid_of(hosts[i]), 4'(opcode));
        r = sb.send(p, d0(3, 16 + opcode, 8 * i + 5), spid_of(hosts[i]), 4'(opcode));
      end
    drain();

    // precedence of the codes
    for (int opcode = 0; opcode < 16; opcode += 3) begin
      r = sb.send(0, d0(0, 40, 9), spid_of(UNKNOWN_HOST), 4'(opcode));
      r = sb.send(1, block_address(UNMAPPED_REGION, 11'd41, 8'd10), spid_of(5), 4'(opcode));
      r = sb.send(2, block_address(UNMAPPED_REGION, 11'd41, 8'd11), spid_of(UNKNOWN_HOST), 4'(opcode));
      r = sb.send(3, block_address(D2_REGION + 29'(opcode), 11'd42, 8'd12), spid_of(6), 4'(opcode));
      r = sb.send(3, block_address(D2_REGION + 29'(opcode), 11'd42, 8'd12), spid_of(UNKNOWN_HOST), 4'(opcode));
      r = sb.send(2, block_address(D3_REGION + 29'(opcode % 4), 11'd43, 8'd13), spid_of(7), 4'(opcode));
    end
    drain();

    // decoder edges: one below the base, the base, the limit, one above the limit
    for (int h = 0; h < HOSTS; h += 5) begin
      r = sb.send(h % 4, block_address(D0_REGION - 1, 11'd44, 8'd14), spid_of(h), OP_WRITE);
      r = sb.send(h % 4, block_address(D0_REGION, 11'd44, 8'd15), spid_of(h), OP_WRITE);
      r = sb.send(h % 4, block_address(D0_REGION + 3, 11'd44, 8'd16), spid_of(h), OP_READ);
      r = sb.send(h % 4, block_address(D0_REGION + 4, 11'd44, 8'd17), spid_of(h), OP_READ);
      r = sb.send((h + 1) % 4, block_address(D1_REGION - 1, 11'd45, 8'd18), spid_of(h), OP_READ);
      r = sb.send((h + 1) % 4, block_address(D1_REGION, 11'd45, 8'd19), spid_of(h), OP_OWN);
      r = sb.send((h + 1) % 4, block_address(D1_REGION + 3, 11'd45, 8'd20), spid_of(h), OP_WRITE);
      r = sb.send((h + 1) % 4, block_address(D1_REGION + 4, 11'd45, 8'd21), spid_of(h), OP_READ);
    end
    drain();

    // every grant bit of one row in two banks, through decoder 3 (private, 16 regions)
    op = apb_post(1, reg_decoder(3, DEC_BASE), 32'h40);
    op = apb_post(1, reg_decoder(3, DEC_LIMIT), 32'h4f);
    op = apb_post(1, reg_decoder(3, DEC_OFFSET), 32'h200 - 32'h40);
    op = apb_post(1, reg_decoder(3, DEC_CONTROL), 32'h000000c1);
    // each word is written while the others hold both values of every bit, so the row's merge is seen
    for (int w = 0; w < 4; w++) begin
      words1[w] = $urandom;
      words6[w] = $urandom;
    end
    for (int round = 0; round < 2; round++)
      for (int w = 0; w < 4; w++) begin
        op = apb_post(1, reg_grant(1, 32, w), round == 0 ? words1[w] : ~words1[w]);
        op = apb_post(1, reg_grant(6, 32, w), round == 0 ? words6[w] : ~words6[w]);
      end
    op = apb_post(1, reg_grant(1, 32, 0), words1[0]);
    op = apb_post(1, reg_grant(6, 32, 0), words6[0]);
    for (int w = 0; w < 4; w++) begin
      op = apb_post(0, reg_grant(1, 32, w));
      op = apb_post(0, reg_grant(6, 32, w));
    end
    apb_wait(op);
    for (int b = 1; b < BANKS; b += 5)
      for (int region = 0; region < 16; region++)
        for (int h = 0; h < 4; h++)
          for (int opcode = 0; opcode < 4; opcode++)
            r = sb.send((region + h + opcode) % 4, block_address(29'h40 + 29'(region), 11'(region), 8'(h * 4 + opcode)),
                        spid_of(4 * b + h), 4'(opcode));
    drain();

    // the same row seen through a shared decoder
    register_write(reg_decoder(3, DEC_CONTROL), 32'h000000c3);
    for (int region = 0; region < 16; region++)
      for (int opcode = 0; opcode < 4; opcode++)
        r = sb.send(opcode, block_address(29'h40 + 29'(region), 11'(region), 8'(64 + region)), spid_of(4 + (region % 4)), 4'(opcode));
    drain();

    // the lowest matching decoder wins; a disabled one never matches
    register_write(reg_decoder(3, DEC_BASE), 32'(D1_REGION));
    register_write(reg_decoder(3, DEC_LIMIT), 32'(D1_REGION + 3));
    for (int h = 0; h < HOSTS; h += 3)
      r = sb.send(h % 4, d1(h % 4, 50, 30 + h), spid_of(h), OP_READ);
    drain();
    register_write(reg_decoder(1, DEC_CONTROL), {24'd0, D1_PARTITION, 4'b0000});
    for (int h = 0; h < HOSTS; h += 3)
      r = sb.send(h % 4, d1(h % 4, 51, 30 + h), spid_of(h), OP_WRITE);
    drain();
    register_write(reg_decoder(3, DEC_CONTROL), 32'h00000000);
    for (int h = 0; h < HOSTS; h += 3)
      r = sb.send(h % 4, d1(h % 4, 52, 30 + h), spid_of(h), OP_READ);
    drain();
    register_write(reg_decoder(1, DEC_CONTROL), {24'd0, D1_PARTITION, 4'b0001});

    // the last device region of the pool and the first beyond it
    register_write(reg_decoder(3, DEC_BASE), 32'h50);
    register_write(reg_decoder(3, DEC_LIMIT), 32'h51);
    register_write(reg_decoder(3, DEC_OFFSET), 32'hfff - 32'h50);
    register_write(reg_decoder(3, DEC_CONTROL), 32'h00000071);
    register_write(reg_grant(2, 255, 3), 32'hff00_0000);
    for (int h = 8; h < 12; h++) begin
      r = sb.send(h % 4, block_address(29'h50, 11'(h), 8'd40), spid_of(h), OP_READ);
      r = sb.send(h % 4, block_address(29'h51, 11'(h), 8'd41), spid_of(h), OP_READ);
    end
    drain();

    // the offset wraps modulo 2^29
    register_write(reg_decoder(3, DEC_BASE), 32'h1ffffff0);
    register_write(reg_decoder(3, DEC_LIMIT), 32'h1fffffff);
    register_write(reg_decoder(3, DEC_OFFSET), 32'h110);
    for (int region = 0; region < 16; region += 5)
      r = sb.send(region % 4, block_address(29'h1ffffff0 + 29'(region), 11'd60, 8'd50), spid_of(region), OP_WRITE);
    drain();

    // random offsets that put 8192 regions across the end of the pool or the wrap of the sum
    for (int k = 0; k < 6; k++) begin
      bit [28:0] base = 29'h100000 + 29'($urandom_range(29'h1fe00000, 0));
      bit [28:0] device = 29'($urandom_range(8191, 0)) - 29'd4096;
      register_write(reg_decoder(3, DEC_BASE), 32'(base));
      register_write(reg_decoder(3, DEC_LIMIT), 32'(base + 29'h1fff));
      register_write(reg_decoder(3, DEC_OFFSET), 32'(device - base));
      for (int i = 0; i < 48; i++)
        r = sb.send(i % 4, {base + 29'($urandom_range(13'h1fff, 0)), 27'($urandom)}, spid_of($urandom_range(31, 0)), 4'(i % 3));
      drain();
    end

    // source-ID table: lowest index wins, invalid entries never match
    register_write(reg_source_id(30), {1'b1, 19'd0, spid_of(3)});
    r = sb.send(0, d0(0, 70, 60), spid_of(3), OP_READ);
    drain();
    register_write(reg_source_id(3), {1'b0, 19'd0, spid_of(3)});
    r = sb.send(1, d0(0, 71, 61), spid_of(3), OP_READ);
    drain();
    register_write(reg_source_id(31), {1'b0, 19'd0, spid_of(45)});
    r = sb.send(2, d0(0, 72, 62), spid_of(45), OP_READ);
    drain();
    register_write(reg_source_id(31), {1'b1, 19'd0, spid_of(45)});
    r = sb.send(3, d0(0, 73, 63), spid_of(45), OP_OWN);
    r = sb.send(3, d0(0, 74, 64), spid_of(31), OP_READ);
    drain();
    register_write(reg_source_id(0), {1'b1, 19'd0, 12'h000});
    r = sb.send(0, d0(0, 75, 65), 12'h000, OP_READ);
    drain();
    register_write(reg_source_id(3), {1'b1, 19'd0, spid_of(3)});
    register_write(reg_source_id(30), {1'b1, 19'd0, spid_of(30)});
    register_write(reg_source_id(31), {1'b1, 19'd0, spid_of(31)});
    register_write(reg_source_id(0), {1'b1, 19'd0, spid_of(0)});

    // registers: read back, unlisted addresses, read-only words
    for (int i = 0; i < HOSTS; i += 7)
      register_check(reg_source_id(i));
    for (int d = 0; d < 4; d++)
      for (int f = 0; f < 4; f++)
        register_check(reg_decoder(d, f));
    register_check(REG_INFO);
    register_check(REG_ERR_STATUS);
    register_check(REG_ERR_COUNT);
    register_write(REG_INJECT, 32'h0027_2614);
    register_check(REG_INJECT);
    register_write(REG_INJECT, 32'h0);
    register_check(REG_INJECT);
    register_write(REG_INFO, 32'hffff_ffff);
    register_check(REG_INFO);
    register_write(REG_ERR_COUNT, 32'hffff_ffff);
    register_check(REG_ERR_COUNT);
    register_write(16'h0004, 32'h1234);
    register_check(16'h0018);
    register_write(16'h0180, 32'h8000_0001);
    register_check(16'h0240);
    register_check(16'h1000);
    register_write(16'h7ffc, 32'h5555_5555);
    register_check(reg_source_id(0) | 16'h0003);
    register_write(reg_grant(7, 200, 2) | 16'h0001, 32'ha5a5_5a5a);
    register_check(reg_grant(7, 200, 2));

    // a last burst of every code on all ports
    random_traffic(150, default_mix());
    finish_run();
  endtask

  // hits, allocation, release, evictions and the rotating victim pointer
  task automatic test_directory();
    int ways;
    mix_t m;
    gfd_request r;
    bring_up();
    ways = sb.model.ways;

    // bank 3: hosts 12 to 15
    one(0, 12, OP_READ, d0(0, 1, 8'h21));
    one(1, 13, OP_READ, d0(0, 1, 8'h21));
    one(2, 12, OP_READ, d0(0, 1, 8'h21));
    one(3, 14, OP_RELEASE, d0(0, 1, 8'h21));
    one(0, 12, OP_RELEASE, d0(0, 1, 8'h21));
    one(1, 13, OP_RELEASE, d0(0, 1, 8'h21));
    one(2, 13, OP_READ, d0(0, 1, 8'h21));
    one(3, 14, OP_RELEASE, d0(0, 9, 8'h21));

    // two full sets, then evictions alternating between them so the pointer runs through every way twice
    for (int w = 0; w < ways; w++) begin
      one(w % 4, 12, OP_READ, d0(0, 16 + w, 8'h42));
      one((w + 1) % 4, 13 + (w % 3), OP_READ, d0(0, 16 + w, 8'h42));
      one((w + 2) % 4, 12 + (w % 4), OP_READ, d0(1, 16 + w, 8'h63));
    end
    for (int k = 0; k < 2 * ways + 1; k++)
      one(k % 4, 12 + (k % 4), OP_READ, d0(k % 2, 32 + k, (k % 2) ? 8'h63 : 8'h42));

    // an emptied way is refilled accepted_before any victim is taken
    for (int h = 12; h < 16; h++)
      one(h % 4, h, OP_RELEASE, d0(0, 32 + 2 * ways, 8'h42));
    one(1, 15, OP_READ, d0(0, 90, 8'h42));
    one(2, 14, OP_READ, d0(0, 91, 8'h42));

    // a read for ownership clears the other holders in every bank
    one(0, 13, OP_READ, d0(0, 5, 8'h84));
    one(1, 20, OP_READ, d0(0, 5, 8'h84));
    one(2, 30, OP_READ, d0(0, 5, 8'h84));
    one(3, 31, OP_READ, d0(0, 5, 8'h84));
    one(0, 12, OP_OWN, d0(0, 5, 8'h84));
    one(1, 20, OP_READ, d0(0, 5, 8'h84));
    one(2, 13, OP_READ, d0(0, 5, 8'h84));
    one(3, 12, OP_OWN, d0(0, 5, 8'h84));

    // a read for ownership that misses in a full set allocates, evicts and probes
    one(0, 12, OP_OWN, d0(0, 95, 8'h42));
    one(1, 15, OP_OWN, d0(3, 96, 8'h42));
    one(2, 14, OP_RELEASE, d0(0, 97, 8'h42));

    // bank 6 with partial grants in region 2
    for (int h = 24; h < 28; h++) begin
      one(h % 4, h, OP_READ, d0(2, 3, 8'h99));
      one((h + 1) % 4, h, OP_OWN, d0(2, 3, 8'h99));
      one((h + 2) % 4, h, OP_RELEASE, d0(2, 3, 8'h99));
    end

    // back-to-back updates of one set, all four ports on one bank at a time
    for (int b = 0; b < BANKS; b++) begin
      for (int k = 0; k < 24; k++)
        for (int p = 0; p < PORTS; p++) begin
          bit [3:0] opcode = ((k + p) % 3 == 2) ? OP_RELEASE : OP_READ;
          r = sb.send(p, d0(k % 2, 800 + (4 * k + p) % 9, 8'he0 + 8'(b)), spid_of(4 * b + p), opcode);
        end
      drain();
    end

    // then heavy random traffic on a few sets of every bank
    m = default_mix();
    m.read = 50;
    m.own = 6;
    m.write = 8;
    m.release_ = 30;
    m.bad = 2;
    m.shared = 90;
    m.private_ = 6;
    m.unmapped = 2;
    m.out_of_pool = 1;
    m.disabled = 1;
    m.sets = 6;
    m.set_step = 37;
    m.tags = 10;
    random_traffic(700, m);
    finish_run();
  endtask

  // single and double errors
  task automatic inject(int bank, bit double_error, int bit_a, int bit_b = 0);
    register_write(REG_INJECT, {10'd0, 6'(bit_b), 2'd0, 6'(bit_a), 3'd0, 3'(bank), double_error, 1'b1});
    register_check(REG_INJECT);
  endtask

  task automatic arm(int bank, int bit_a, int bit_b = -1);
    bit double_error = bit_b >= 0;
    register_write(REG_INJECT, {10'd0, 6'(double_error ? bit_b : 0), 2'd0, 6'(bit_a), 3'd0, 3'(bank), double_error, 1'b1});
  endtask

  // The next injection is armed as soon as the result is in. The write-back has then left the
  // way queue, and the APB transfer takes far longer than that to reach the core.
  task automatic quick_read(int port, int host, bit [55:0] address);
    gfd_request r = sb.send(port, address, spid_of(host), OP_READ);
    drain(4000, 0);
  endtask

  // Every bit of every way of every bank takes a single error. Each lookup corrects the flip
  // before it, and its write-back of the corrected word takes the next one.
  task automatic single_error_sweep(bit [7:0] set);
    int ways = sb.model.ways;
    for (int b = 0; b < BANKS; b++) begin
      for (int w = 0; w < ways; w++)
        quick_read(w % 4, 4 * b, d0(0, 900 + w, set));
      for (int w = 0; w < ways; w++) begin
        // the first read comes from a second host, so that the word changes and is written
        for (int position = 0; position < 40; position++) begin
          int host = position == 0 ? 4 * b + 1 : 4 * b;
          arm(b, position);
          quick_read((b + position) % 4, host, d0(0, 900 + w, set));
        end
        quick_read(b % 4, 4 * b, d0(0, 900 + w, set));
      end
      register_check(REG_ERR_COUNT);
    end
  endtask

  // an uncorrectable word in each upper way in turn, so that the logged way changes every time
  task automatic logged_ways(int bank, bit [7:0] set, bit [7:0] probed_set);
    int ways = sb.model.ways;
    int host = 4 * bank;
    for (int w = 0; w < ways - 1; w++)
      quick_read(w % 4, host, d0(1, 940 + w, set));
    arm(bank, 5, 17);
    quick_read(0, host, d0(1, 940 + ways - 1, set));
    register_write(REG_ERR_STATUS, 32'h1);
    for (int w = ways - 2; w >= 0; w--) begin
      if (w > 0)
        arm(bank, 2 + w, 30 - w);
      quick_read(w % 4, host + 1, d0(1, 940 + w, set));
      register_check(REG_ERR_STATUS);
      if (w > 0)
        register_write(REG_ERR_STATUS, 32'h1);
    end

    // one probe meets way 3 of bank 2 and way 1 of bank 5, first over a logged entry and then alone
    for (int w = 0; w < 3; w++)
      quick_read(w % 4, 8, d0(1, 950 + w, probed_set));
    arm(2, 11, 36);
    quick_read(3, 8, d0(1, 953, probed_set));
    quick_read(0, 20, d0(1, 954, probed_set));
    arm(5, 1, 24);
    quick_read(1, 20, d0(1, 955, probed_set));
    one(2, 1, OP_OWN, d0(1, 956, probed_set));
    register_check(REG_ERR_STATUS);
    register_write(REG_ERR_STATUS, 32'h1);
    one(3, 2, OP_OWN, d0(1, 957, probed_set));
    register_check(REG_ERR_STATUS);
    register_check(REG_ERR_COUNT);
    register_write(REG_ERR_STATUS, 32'h1);
  endtask

  task automatic test_ecc();
    int ways;
    gfd_request r;
    watchdog_cycles = 200000;
    bring_up();
    ways = sb.model.ways;

    // a single error in a tag bit is corrected, used and written back
    inject(5, 0, 3);
    one(0, 20, OP_READ, d0(0, 1, 8'h10));
    register_check(REG_INJECT);
    one(1, 21, OP_READ, d0(0, 1, 8'h10));
    one(2, 22, OP_READ, d0(0, 1, 8'h10));
    register_check(REG_ERR_COUNT);

    // a single error in a check bit
    inject(5, 0, 37);
    one(3, 20, OP_READ, d0(0, 2, 8'h11));
    one(0, 20, OP_READ, d0(0, 2, 8'h11));
    one(1, 21, OP_READ, d0(0, 2, 8'h11));

    // a read that changes nothing writes nothing, so the injection stays armed
    inject(5, 0, 10);
    one(2, 20, OP_READ, d0(0, 1, 8'h10));
    register_check(REG_INJECT);
    one(3, 23, OP_READ, d0(0, 1, 8'h10));
    register_check(REG_INJECT);
    one(0, 20, OP_READ, d0(0, 1, 8'h10));

    // an injection waits for a write in its own bank
    inject(0, 0, 0);
    one(1, 20, OP_READ, d0(0, 3, 8'h14));
    register_check(REG_INJECT);
    one(2, 1, OP_READ, d0(0, 4, 8'h15));
    register_check(REG_INJECT);
    one(3, 2, OP_READ, d0(0, 4, 8'h15));
    register_check(REG_ERR_COUNT);

    // a double error is never matched nor reused, and is logged
    inject(5, 1, 1, 30);
    one(0, 20, OP_READ, d0(0, 5, 8'h12));
    register_check(REG_ERR_STATUS);
    one(1, 21, OP_READ, d0(0, 5, 8'h12));
    register_check(REG_ERR_STATUS);
    register_check(REG_ERR_COUNT);
    one(2, 22, OP_READ, d0(0, 5, 8'h12));
    register_check(REG_ERR_STATUS);
    register_write(REG_ERR_STATUS, 32'h1);
    register_check(REG_ERR_STATUS);

    // a probed bank with an uncorrectable word reports all its hosts
    one(3, 4, OP_OWN, d0(0, 5, 8'h12));
    register_check(REG_ERR_STATUS);
    one(0, 21, OP_OWN, d0(0, 6, 8'h12));
    one(1, 9, OP_READ, d0(0, 6, 8'h12));
    one(2, 9, OP_OWN, d0(0, 6, 8'h12));
    register_write(REG_ERR_STATUS, 32'h1);

    // every way uncorrectable: nothing can be allocated
    for (int w = 0; w < ways; w++) begin
      inject(5, 1, 2 + w, 20 + w);
      one(w % 4, 20, OP_READ, d0(0, 16 + w, 8'h13));
    end
    one(0, 20, OP_READ, d0(0, 40, 8'h13));
    one(1, 21, OP_OWN, d0(0, 41, 8'h13));
    one(2, 22, OP_RELEASE, d0(0, 40, 8'h13));
    register_check(REG_ERR_STATUS);
    register_check(REG_ERR_COUNT);

    // A double error in every way of every bank, with the tag's top bit as one of the two. A probe
    // then meets the uncorrectable words in that bank alone, and its answer waits behind two evictions.
    for (int b = 0; b < BANKS; b++)
      for (int w = 0; w < ways; w++)
        r = sb.send(w % 4, d0(0, 80 + w, 8'h17), spid_of(4 * b + w % 4), OP_READ);
    drain();
    for (int b = 0; b < BANKS; b++) begin
      for (int w = 0; w < ways; w++) begin
        int second[10] = '{21, 22, 23, 33, 34, 35, 36, 37, 38, 39};
        register_write(REG_INJECT, {10'd0, 6'(second[(b + w) % 10]), 2'd0, 6'd24, 3'd0, 3'(b), 2'b11});
        one((b + w) % 4, 4 * b + w % 4, OP_READ, d0(0, 60 + w, 8'h18 + 8'(b)));
      end
      one(b % 4, 4 * b, OP_READ, d0(0, 70, 8'h18 + 8'(b)));
      sb.inv_hold = 1;
      r = sb.send(0, d0(0, 90 + 2 * b, 8'h17), spid_of(4 * b + 1), OP_READ);
      r = sb.send(0, d0(0, 91 + 2 * b, 8'h17), spid_of(4 * b + 2), OP_READ);
      r = sb.send(0, d0(0, 71, 8'h18 + 8'(b)), spid_of(4 * ((b + 1) % 8) + 1), OP_OWN);
      cycles(40);
      sb.inv_hold = 0;
      drain();
    end
    register_check(REG_ERR_STATUS);
    register_check(REG_ERR_COUNT);

    // rewriting INJECT with bit 0 clear leaves the armed injection as it was
    register_write(REG_INJECT, {10'd0, 6'd17, 2'd0, 6'd5, 3'd0, 3'd3, 2'b11});
    register_write(REG_INJECT, {10'd0, 6'd0, 2'd0, 6'd0, 3'd0, 3'd3, 2'b00});
    register_check(REG_INJECT);
    one(2, 13, OP_READ, d0(0, 72, 8'h20));
    one(3, 14, OP_READ, d0(0, 72, 8'h20));
    register_check(REG_INJECT);

    // two banks report in one cycle, through the parts of one probe: the lower bank is logged
    inject(5, 1, 4, 9);
    one(0, 20, OP_READ, d0(0, 73, 8'h21));
    inject(2, 1, 6, 30);
    one(1, 8, OP_READ, d0(0, 74, 8'h21));
    register_write(REG_ERR_STATUS, 32'h1);
    one(2, 1, OP_OWN, d0(0, 75, 8'h21));
    register_check(REG_ERR_STATUS);
    register_check(REG_ERR_COUNT);

    // a single error on an emptied word
    inject(6, 0, 12);
    one(3, 24, OP_READ, d0(0, 7, 8'h16));
    one(0, 24, OP_RELEASE, d0(0, 7, 8'h16));
    one(1, 25, OP_READ, d0(0, 8, 8'h16));
    register_check(REG_ERR_COUNT);
    register_check(REG_INJECT);

    logged_ways(6, 8'h6d, 8'h6c);
    single_error_sweep(8'h5a);
    finish_run();
  endtask

  // requests on sets that no read for ownership uses, put ahead of a port's queue
  task automatic stall_traffic(int port, int count);
    gfd_request r;
    bit [3:0] opcodes[3] = '{OP_READ, OP_WRITE, OP_RELEASE};
    for (int k = 0; k < count; k++) begin
      int host = 4 * (port + 4 * $urandom_range(1, 0)) + $urandom_range(3, 0);
      int set = port + 4 + 8 * $urandom_range(31, 0);
      r = sb.send(port, d0($urandom_range(3, 0), 20 + $urandom_range(5, 0), set), spid_of(host), opcodes[k % 3], 0, 0, 1);
    end
  endtask

  // R1: result ports and the invalidation port held not ready
  task automatic test_result_stall();
    mix_t m = default_mix();
    gfd_request r;
    longint accepted_before[PORTS];
    longint offered_before[PORTS];
    longint accepted_mid;
    longint offered_mid;
    bring_up();

    // each port keeps to its own sets, so that a held read for ownership stops no other port at the bench's gate
    m.bank_per_port = 1;
    m.port_sets = 1;
    m.sets = 32;
    m.set_step = 8;
    m.tags = 10;
    random_traffic(2400, m);
    cycles(200);

    // each result port in turn; its fabric port must stop once the credits are used
    for (int p = 0; p < PORTS; p++) begin
      stall_traffic(p, 30);
      for (int q = 0; q < PORTS; q++) begin
        accepted_before[q] = sb.accepted[q];
        offered_before[q] = sb.offered[q];
      end
      sb.result_hold[p] = 1;
      cycles(40);
      accepted_mid = sb.accepted[p];
      offered_mid = sb.offered[p];
      cycles(40);
      sb.result_hold[p] = 0;
      if (sb.send_queue[p].size() == 0)
        fail($sformatf("fabric port %0d ran out of traffic during the hold of result port %0d", p, p));
      else if (sb.offered[p] - offered_mid < 40)
        fail($sformatf("fabric port %0d was offered a request in only %0d of the last 40 cycles of the hold", p, sb.offered[p] - offered_mid));
      else if (sb.accepted[p] != accepted_mid)
        fail($sformatf("fabric port %0d accepted %0d requests 40 to 80 cycles into the hold of its result port",
                       p, sb.accepted[p] - accepted_mid));
      if (sb.expected[p].size() < 12)
        fail($sformatf("fabric port %0d stopped with %0d results outstanding, before its 12 result credits were used",
                       p, sb.expected[p].size()));
      for (int q = 0; q < PORTS; q++)
        if (q != p && sb.offered[q] == offered_before[q])
          fail($sformatf("fabric port %0d was offered nothing while result port %0d was not ready", q, p));
        else if (q != p && sb.accepted[q] == accepted_before[q])
          fail($sformatf("fabric port %0d accepted nothing while result port %0d was not ready", q, p));
      note($sformatf("result port %0d held: %0d requests outstanding on its fabric port", p, sb.expected[p].size()));
      cycles(60);
    end

    // the invalidation port
    sb.inv_hold = 1;
    cycles(150);
    sb.inv_hold = 0;
    cycles(100);

    // random back-pressure everywhere
    for (int p = 0; p < PORTS; p++)
      sb.result_low_percent[p] = 30;
    sb.inv_low_percent = 30;
    cycles(700);
    for (int p = 0; p < PORTS; p++)
      sb.result_low_percent[p] = 0;
    sb.inv_low_percent = 0;
    drain();

    // eight probes outstanding while bank 0 is held by its evictions
    sb.inv_hold = 1;
    for (int k = 0; k < 60; k++)
      r = sb.send(0, d0(0, 100 + k, 8'h80 + 8'(k % 2)), spid_of(k % 4), OP_READ);
    cycles(20);
    for (int k = 0; k < 36; k++) begin
      int host = 4 + (k % 28);
      r = sb.send(1 + k % 3, d0(1, 200 + k, 8'h90 + 8'(k)), spid_of(host), OP_OWN);
    end
    cycles(400);
    note($sformatf("with the invalidation port held, up to %0d granted reads for ownership waited for their message", sb.probes_waiting_peak));
    sb.inv_hold = 0;
    finish_run();
  endtask

  // directed races; each repeats on fresh blocks
  task automatic race_read_probe(int reader, int holder, int owner, int set, int skew, string name);
    int id;
    gfd_request r;
    bit [31:0] orders[$];
    int outcome;
    one(0, holder, OP_READ, d0(0, 300 + set, set));
    id = sb.race_begin();
    r = sb.send(1, d0(0, 300 + set, set), spid_of(reader), OP_READ, skew > 0 ? skew : 0, id);
    r = sb.send(2, d0(0, 300 + set, set), spid_of(owner), OP_OWN, skew < 0 ? -skew : 0, id);
    drain();
    orders.push_back(32'h10);
    orders.push_back(32'h01);
    outcome = sb.race_resolve(id, orders, name);
    if (outcome >= 0)
      note($sformatf("%s, skew %0d: %s first", name, skew, outcome == 0 ? "read" : "probe"));
    one(3, reader, OP_RELEASE, d0(0, 300 + set, set));
  endtask

  task automatic race_two_owners(int first, int second, int holder_a, int holder_b, int set, int skew, string name);
    int id;
    gfd_request r;
    bit [31:0] orders[$];
    int outcome;
    one(0, holder_a, OP_READ, d0(0, 400 + set, set));
    one(1, holder_b, OP_READ, d0(0, 400 + set, set));
    id = sb.race_begin();
    r = sb.send(2, d0(0, 400 + set, set), spid_of(first), OP_OWN, skew > 0 ? skew : 0, id);
    r = sb.send(3, d0(0, 400 + set, set), spid_of(second), OP_OWN, skew < 0 ? -skew : 0, id);
    drain();
    orders.push_back(32'h10);
    orders.push_back(32'h01);
    outcome = sb.race_resolve(id, orders, name);
    if (outcome >= 0)
      note($sformatf("%s, skew %0d: host %0d first", name, skew, outcome == 0 ? first : second));
  endtask

  // directed cases from the model-checking counterexamples
  task automatic model_checking_cases();
    int id;
    gfd_request r;
    bit [31:0] orders[$];

    // a probe part reads a set whose update from the read just accepted_before is still queued
    for (int skew = 0; skew < 4; skew++) begin
      id = sb.race_begin();
      r = sb.send(0, d0(0, 500 + skew, 8'hc0 + 8'(skew)), spid_of(16), OP_READ, 0, id);
      r = sb.send(1, d0(0, 500 + skew, 8'hc0 + 8'(skew)), spid_of(1), OP_OWN, skew, id);
      drain();
      orders = '{32'h10, 32'h01};
      void'(sb.race_resolve(id, orders, "queued update against a probe part"));
    end

    // a release against a probe of the same block
    for (int skew = 0; skew < 3; skew++) begin
      one(0, 8, OP_READ, d0(0, 510 + skew, 8'hc8 + 8'(skew)));
      one(1, 9, OP_READ, d0(0, 510 + skew, 8'hc8 + 8'(skew)));
      id = sb.race_begin();
      r = sb.send(2, d0(0, 510 + skew, 8'hc8 + 8'(skew)), spid_of(8), OP_RELEASE, 0, id);
      r = sb.send(3, d0(0, 510 + skew, 8'hc8 + 8'(skew)), spid_of(5), OP_OWN, skew, id);
      drain();
      orders = '{32'h10, 32'h01};
      void'(sb.race_resolve(id, orders, "release against a probe"));
    end

    // two reads for ownership from hosts of one bank
    for (int skew = 0; skew < 2; skew++) begin
      one(0, 20, OP_READ, d0(0, 520 + skew, 8'hd0 + 8'(skew)));
      id = sb.race_begin();
      r = sb.send(1, d0(0, 520 + skew, 8'hd0 + 8'(skew)), spid_of(12), OP_OWN, 0, id);
      r = sb.send(2, d0(0, 520 + skew, 8'hd0 + 8'(skew)), spid_of(13), OP_OWN, skew, id);
      drain();
      orders = '{32'h10, 32'h01};
      void'(sb.race_resolve(id, orders, "two reads for ownership in one bank"));
    end

    // a read for ownership that evicts in its own bank while its block is held elsewhere
    for (int w = 0; w < sb.model.ways; w++)
      one(w % 4, 24 + w % 4, OP_READ, d0(1, 530 + w, 8'hd8));
    one(0, 4, OP_READ, d0(1, 540, 8'hd8));
    one(1, 25, OP_OWN, d0(1, 540, 8'hd8));
    one(2, 4, OP_READ, d0(1, 540, 8'hd8));
  endtask

  task automatic test_probes();
    gfd_request r;
    bring_up();

    // R2: a denied read for ownership, then a granted one, while bank 7 is kept busy
    for (int gap = 1; gap <= 4; gap++) begin
      one(0, 28, OP_READ, d0(2, 600 + gap, 8'h30 + 8'(gap)));
      one(1, 29, OP_READ, d0(0, 610 + gap, 8'h38 + 8'(gap)));
      for (int k = 0; k < 24; k++) begin
        r = sb.send(2, d1(0, 620 + k, 8'h70 + 8'(k % 8)), spid_of(30), OP_WRITE);
        r = sb.send(3, d1(1, 650 + k, 8'h78 + 8'(k % 8)), spid_of(31), OP_READ);
      end
      r = sb.send(0, d0(2, 600 + gap, 8'h30 + 8'(gap)), spid_of(1), OP_OWN, 6);
      r = sb.send(1, d0(0, 610 + gap, 8'h38 + 8'(gap)), spid_of(4), OP_OWN, 6 + gap);
      drain();
      one(2, 28, OP_READ, d0(2, 600 + gap, 8'h30 + 8'(gap)));
      one(3, 29, OP_READ, d0(0, 610 + gap, 8'h38 + 8'(gap)));
    end

    // denied reads for ownership on all eight probe numbers leave every bank's holder in place
    for (int b = 0; b < BANKS; b++)
      one(b % 4, 4 * b + region2_reader(b), OP_READ, d0(2, 630, 8'h3e));
    for (int k = 0; k < 8; k++)
      one(k % 4, 4 * (k % 8) + region2_denied(k % 8), OP_OWN, d0(2, 630, 8'h3e));
    one(1, 4 * 5 + region2_owner(5), OP_OWN, d0(2, 630, 8'h3e));

    // R6: two reads for ownership of one block in one cycle
    race_two_owners(0, 4, 8, 12, 8'h40, 0, "two reads for ownership, banks 0 and 1");
    race_two_owners(3, 31, 16, 20, 8'h41, 0, "two reads for ownership, banks 0 and 7");
    race_two_owners(9, 26, 1, 13, 8'h42, 1, "two reads for ownership, banks 2 and 6");
    race_two_owners(17, 6, 0, 30, 8'h43, -1, "two reads for ownership, banks 4 and 1");

    // an eviction queued in bank 6 accepted_before its probe part leaves ahead of the probe message
    for (int w = 0; w < sb.model.ways; w++)
      one(w % 4, 24 + w % 4, OP_READ, d0(0, 700 + w, 8'h50));
    one(1, 25, OP_READ, d0(0, 710, 8'h51));
    sb.inv_hold = 1;
    r = sb.send(0, d0(0, 720, 8'h50), spid_of(24), OP_READ);
    r = sb.send(0, d0(0, 721, 8'h50), spid_of(26), OP_READ);
    cycles(20);
    r = sb.send(2, d0(0, 710, 8'h51), spid_of(0), OP_OWN);
    cycles(40);
    sb.inv_hold = 0;
    drain();

    // a read against a probe of one block, at several skews
    for (int skew = -2; skew <= 2; skew++)
      race_read_probe(9, 8, 0, 8'h60 + 8'(skew + 2), skew, "read against a probe");
    for (int skew = -1; skew <= 1; skew++)
      race_read_probe(29, 28, 3, 8'h68 + 8'(skew + 1), skew, "read against a probe, far bank");

    model_checking_cases();
    finish_run();
  endtask

  // R3: holds forced by allocation and eviction traffic, and seen to end
  task automatic hammer(int bank, int count, bit allocate, int tag_base);
    gfd_request r;
    for (int k = 0; k < count; k++)
      for (int p = 0; p < PORTS; p++) begin
        int host = 4 * bank + p;
        if (allocate)
          r = sb.send(p, d0(0, tag_base + 4 * k + p, 8'ha0 + 8'((k + p) % 8)), spid_of(host), OP_READ);
        else
          r = sb.send(p, d0(1, 1000 + 8 * p + (k % 8), 8'hc0 + 8'(8 * p + k % 8)), spid_of(host), OP_READ);
      end
  endtask

  // the rate of one bank while all four ports keep it busy, over a window in which none runs dry
  function automatic int window_rate(longint start_count, longint start_cycle);
    return int'((total_accepted() - start_count) * 1000 / (cycle - start_cycle));
  endfunction

  task automatic test_holds();
    gfd_request r;
    longint start_count;
    longint start_cycle;
    int rate_hits;
    int rate_evicting;
    int rate_after;
    int moved;
    bring_up();

    // with only hits nothing is written, so the bank takes a slot every cycle
    hammer(2, 8, 0, 0);
    drain();
    hammer(2, 120, 0, 0);
    cycles(20);
    start_count = total_accepted();
    start_cycle = cycle;
    cycles(300);
    rate_hits = window_rate(start_count, start_cycle);
    drain();

    // every read misses and most evict
    hammer(2, 200, 1, 2000);
    cycles(20);
    start_count = total_accepted();
    start_cycle = cycle;
    drain(8000);
    rate_evicting = int'((total_accepted() - start_count) * 1000 / (cycle - 12 - start_cycle));

    // hits again once the holds have ended
    hammer(2, 120, 0, 0);
    cycles(20);
    start_count = total_accepted();
    start_cycle = cycle;
    cycles(300);
    rate_after = window_rate(start_count, start_cycle);
    drain();
    note($sformatf("bank 2 accepted %0d, %0d and %0d requests per 1000 cycles (hits, evictions, hits)", rate_hits, rate_evicting, rate_after));
    if (rate_hits < 990)
      fail($sformatf("bank 2 took %0d hits per 1000 cycles from four ports; with nothing to write it takes a slot every cycle", rate_hits));
    if (rate_evicting >= rate_hits)
      fail("the eviction-heavy stream ran as fast as hits, so no hold was seen");
    if (rate_after < 990)
      fail($sformatf("the hit stream did not recover its rate after the holds (%0d per 1000 cycles)", rate_after));

    // Every bank is filled one way after another, four banks at a time with one port each. Each
    // way's write queue then fills behind the lookups and holds the bank, and the last pass evicts.
    for (int half = 0; half < 2; half++) begin
      for (int w = 0; w <= sb.model.ways; w++)
        for (int set = 0; set < 32; set++)
          for (int p = 0; p < PORTS; p++) begin
            int bank = 4 * half + p;
            r = sb.send(p, d0(1, 1200 + w, set), spid_of(4 * bank + (set + w) % 4), OP_READ);
          end
      drain(8000);
    end

    // with the invalidation port held, every bank's eviction queue fills and every bank stops
    for (int k = 0; k < 10; k++)
      for (int b = 0; b < BANKS; b++)
        r = sb.send((b + k) % PORTS, d0(1, 1400 + k, 8'hb0 + 8'(k % 2)), spid_of(4 * b + k % 4), OP_READ);
    drain();
    sb.inv_hold = 1;
    for (int k = 0; k < 24; k++)
      for (int b = 0; b < BANKS; b++)
        r = sb.send((b + k) % PORTS, d0(1, 1500 + k, 8'hb0 + 8'(k % 2)), spid_of(4 * b + (k / 2) % 4), OP_READ);
    cycles(200);
    start_count = total_accepted();
    cycles(100);
    moved = int'(total_accepted() - start_count);
    if (moved > 0)
      fail($sformatf("the banks took %0d requests with their evictions stuck behind a held invalidation port", moved));
    sb.inv_hold = 0;
    drain(8000);
    finish_run();
  endtask

  // a table write in mid-traffic, read back while the traffic runs on
  task automatic table_write(bit [15:0] address, bit [31:0] data, int gap);
    register_write(address, data);
    register_check(address);
    cycles(gap);
  endtask

  // R5: table writes of every kind in mid-traffic
  task automatic test_table_writes();
    mix_t m = default_mix();
    bring_up();
    m.unknown_host = 6;
    m.shared = 60;
    m.private_ = 30;
    random_traffic(2500, m);
    cycles(150);
    table_write(reg_source_id(5), {1'b1, 19'd0, spid_of(UNKNOWN_HOST)}, 30);
    table_write(reg_source_id(9), {1'b0, 19'd0, spid_of(9)}, 30);
    table_write(reg_decoder(0, DEC_OFFSET), 32'(29'h104 - D0_REGION), 30);
    table_write(reg_decoder(0, DEC_LIMIT), 32'(D0_REGION + 2), 30);
    table_write(reg_decoder(1, DEC_CONTROL), {24'd0, 4'h6, 4'b0011}, 30);
    table_write(reg_grant(2, 16, 0), 32'h00ff_00ff, 30);
    table_write(reg_grant(5, 16, 1), 32'hffff_0000, 30);
    table_write(reg_decoder(0, DEC_CONTROL), {24'd0, 4'h9, 4'b0011}, 30);
    table_write(reg_decoder(2, DEC_OFFSET), 32'h0, 30);
    cycles(40);
    table_write(reg_source_id(5), {1'b1, 19'd0, spid_of(5)}, 10);
    table_write(reg_source_id(9), {1'b1, 19'd0, spid_of(9)}, 10);
    table_write(reg_decoder(0, DEC_OFFSET), 32'(29'h100 - D0_REGION), 10);
    table_write(reg_decoder(0, DEC_LIMIT), 32'(D0_REGION + 3), 10);
    table_write(reg_decoder(1, DEC_CONTROL), {24'd0, D1_PARTITION, 4'b0001}, 10);
    table_write(reg_grant(2, 16, 0), grant_word(2), 10);
    for (int b = 0; b < BANKS; b++)
      table_write(reg_grant(b, 16, b % 2), 32'(~grant_word(b)), 0);
    if (sb.pending_sends() == 0)
      fail("the traffic ran out before the last table write");
    finish_run();
  endtask

  // R4: core reset in mid-traffic
  task automatic test_core_reset();
    mix_t m = default_mix();
    gfd_apb_op op;
    gfd_apb_op held;
    bit [31:0] pattern = $urandom;
    gfd_request r;
    bring_up();
    random_traffic(1500, m);
    cycles(400);

    core_reset_assert();
    cycles(30);
    register_write(reg_source_id(3), 32'h8000_0777);
    register_check(reg_decoder(0, DEC_BASE));
    register_check(reg_grant(4, 16, 0));
    cycles(60);
    core_reset_release();
    #50ns;

    // a grant word written while the sweep holds APB, and its complement after the second reset
    held = apb_post(1, reg_grant(6, 77, 2), pattern);
    op = apb_post(1, reg_source_id(0), {1'b1, 19'd0, spid_of(0)});
    wait_sweep();
    apb_wait(op);
    register_check(reg_grant(6, 77, 2));
    cycles(200);
    for (int p = 0; p < PORTS; p++)
      sb.discard_sends(p);
    drain();

    // nothing was kept: tables and directory start empty
    r = sb.send(0, d0(0, 1, 5), spid_of(0), OP_READ);
    r = sb.send(1, d0(0, 1, 5), spid_of(3), OP_READ);
    drain();
    setup_tables();
    register_check(reg_source_id(3));
    random_traffic(600, m);
    cycles(300);

    // a second reset with messages held in the invalidation queue
    sb.inv_hold = 1;
    cycles(100);
    core_reset_assert();
    cycles(40);
    sb.inv_hold = 0;
    cycles(40);
    core_reset_release();
    #50ns;
    held = apb_post(1, reg_grant(6, 77, 2), ~pattern);
    wait_sweep();
    apb_wait(held);
    register_check(reg_grant(6, 77, 2));
    cycles(100);
    for (int p = 0; p < PORTS; p++)
      sb.discard_sends(p);
    drain();
    setup_tables();
    random_traffic(300, m);
    finish_run();
  endtask

  // APB reset alone, swept across the core's write window
  task automatic test_apb_reset();
    mix_t m = default_mix();
    gfd_apb_op op;
    gfd_apb_op back;
    bit [31:0] data;
    bit [31:0] old_value;
    bit [31:0] new_value;
    bit [15:0] address;
    longint accepted_before;
    bring_up();
    m.host_high = 27;
    random_traffic(3600, m);
    cycles(100);

    // an APB reset with no transfer open; traffic runs on
    accepted_before = total_accepted();
    apb_reset_assert();
    #60ns;
    apb_reset_release();
    if (total_accepted() == accepted_before)
      fail("no request was accepted during an APB reset");
    back = apb_post(0, reg_source_id(1));
    apb_wait(back);

    for (int step = 0; step < 16; step++) begin
      realtime offset = step * 4.1ns;
      address = (step % 2) ? reg_grant(7, 48, 1) : reg_source_id(31);
      old_value = sb.model.read_register(address);
      new_value = (step % 2) ? ~old_value : {~old_value[31], 19'd0, ~old_value[11:0]};
      op = apb_post(1, address, new_value);
      while (!apb_sel)
        @(apb_sel);
      #(offset);
      apb_reset_assert();
      #25ns;
      apb_reset_release();
      if (!op.dropped && !op.done)
        fail("an APB transfer stayed open through an APB reset");
      accepted_before = total_accepted();
      back = apb_post(0, address, 0, 0);
      apb_wait(back);
      if (back.slverr)
        fail($sformatf("read of %04h after an APB reset completed with slverr", address));
      if (!op.done || op.dropped) begin
        if (back.rdata == new_value)
          sb.model.write_register(address, new_value);
        else if (back.rdata != old_value)
          fail($sformatf("APB reset %0.1f ns into a write of %04h left %08h, neither the old %08h nor the new %08h",
                         offset / 1ns, address, back.rdata, old_value, new_value));
      end else if (back.rdata != new_value)
        fail($sformatf("completed write of %04h reads back %08h, expected %08h", address, back.rdata, new_value));
      note($sformatf("APB reset %0.1f ns into a write of %04h: %s", offset / 1ns, address,
                     back.rdata == new_value ? "applied" : "not applied"));
      cycles(200);
      if (total_accepted() == accepted_before)
        fail("the fabric ports stayed stopped after an APB reset");
      register_check(address);
    end
    finish_run();
  endtask

  // short core resets swept across one APB transfer, in mid-traffic
  realtime core_reset_fall = 0;
  realtime core_reset_rise = 0;

  task automatic core_reset_pulse(realtime width);
    rst_n = 0;
    core_reset_fall = $realtime;
    if (trace)
      $display("TRACE RST %0d core assert", cycle);
    #(width);
    rst_n = 1;
    core_reset_rise = $realtime;
    if (trace)
      $display("TRACE RST %0d core release", cycle);
  endtask

  function automatic string transfer_kind(gfd_apb_op op);
    if (op.write)
      return "write";
    return "read";
  endfunction

  // The core's out-of-reset flag changes on the fourth clk edge of the reset synchronizer (fifth on
  // release) and takes three more pclk edges to reach a completed transfer. The reset answer is
  // therefore accepted up to that long after rst_n rises, and the register's own answer up to that
  // long after it falls.
  function automatic void judge_around_reset(gfd_apb_op op, string role, realtime offset);
    bit listed = sb.model.register_kind(op.address) != 0;
    bit reset_answer = op.done_time > core_reset_fall && op.done_time <= core_reset_rise + 5 * period + 3 * PCLK_PERIOD;
    bit held = op.done_time >= core_reset_fall + 4 * period + 3 * PCLK_PERIOD && op.done_time < sweep_end_time;
    bit [31:0] expected = sb.model.read_register(op.address);
    string what = $sformatf("%s %s of %04h, core reset %0.1f ns after apb_sel rose, completed %0.1f ns after rst_n rose",
                            role, transfer_kind(op), op.address, offset / 1ns, (op.done_time - core_reset_rise) / 1ns);
    if (!op.done || op.dropped)
      return;
    if (op.slverr) begin
      if (listed && !reset_answer)
        fail({what, ": apb_slverr outside core reset"}, "apb_slverr outside core reset");
      else if (!listed && held && !reset_answer)
        fail({what, ": completed during the initialization sweep"}, "completed during the initialization sweep");
      else if (!op.write && op.rdata != 0 && (listed || held))
        fail($sformatf("%s: apb_slverr with read data %08h, not zero", what, op.rdata), "reset answer with read data");
      return;
    end
    if (!listed)
      fail({what, ": unlisted address completed without apb_slverr"}, "unlisted address without apb_slverr");
    else if (held)
      fail({what, ": completed without apb_slverr during core reset or the sweep"}, "no apb_slverr during core reset or the sweep");
    else if (op.write) begin
      if (op.done_time >= sweep_end_time)
        sb.model.write_register(op.address, op.wdata);
    end else if (op.rdata != expected)
      fail($sformatf("%s: read %08h without apb_slverr, expected %08h, or apb_slverr and zero", what, op.rdata, expected),
           "read without apb_slverr gave wrong data");
  endfunction

  // the tables of hosts 0 to 3, all in bank 0
  task automatic small_tables();
    gfd_apb_op op;
    for (int h = 0; h < 4; h++)
      op = apb_post(1, reg_source_id(h), {1'b1, 19'd0, spid_of(h)});
    op = apb_post(1, reg_decoder(0, DEC_BASE), 32'(D0_REGION));
    op = apb_post(1, reg_decoder(0, DEC_LIMIT), 32'(D0_REGION + 3));
    op = apb_post(1, reg_decoder(0, DEC_OFFSET), 32'(29'h100 - D0_REGION));
    op = apb_post(1, reg_decoder(0, DEC_CONTROL), {24'd0, D0_PARTITION, 4'b0011});
    op = apb_post(1, reg_grant(0, 16, 0), grant_word(0));
    op = apb_post(1, reg_grant(0, 16, 1), grant_word(0));
    apb_wait(op);
  endtask

  // Each step resets the core for 12 cycles at a later point of an INFO read, a read of an unlisted
  // address or a grant write. An INFO read is presented as soon as rst_n rises, and the grant word
  // is read back after the sweep.
  task automatic test_core_reset_apb();
    mix_t m = default_mix();
    bit [15:0] grant_address = reg_grant(6, 77, 2);
    int first_cycle = 0;
    int busy = 0;
    bring_up();
    m.host_high = 3;
    m.idle_percent = 50;

    for (int step = 0; step < 41; step++) begin
      realtime offset = step * 1.3ns;
      gfd_apb_op op;
      gfd_apb_op next;
      gfd_apb_op back;
      random_traffic(60, m);
      cycles(20);
      case (step % 3)
        0: op = apb_post(0, REG_INFO);
        1: op = apb_post(0, 16'h0040);
        default: op = apb_post(1, grant_address, $urandom);
      endcase
      op.record_only = 1;
      while (!apb_sel)
        @(apb_sel);
      #(offset);
      if (!sb.idle())
        busy++;
      core_reset_pulse(12 * period);
      next = apb_post(0, REG_INFO);
      next.record_only = 1;
      apb_wait(op);
      apb_wait(next);
      wait_sweep();

      judge_around_reset(op, "swept", offset);
      judge_around_reset(next, "next", offset);
      if (next.start_time <= core_reset_rise + PCLK_PERIOD)
        first_cycle++;
      note($sformatf("core reset %0.1f ns into a %s of %04h: slverr %0d rdata %08h %0.1f ns after rst_n rose",
                     offset / 1ns, transfer_kind(op), op.address, op.slverr, op.rdata,
                     (op.done_time - core_reset_rise) / 1ns));
      if (op.write) begin
        back = apb_post(0, grant_address);
        back.record_only = 1;
        apb_wait(back);
        judge_around_reset(back, "read-back", offset);
      end
      small_tables();
    end

    note($sformatf("%0d of 41 resets came with requests queued or in flight, and %0d of 41 INFO reads were presented in the first pclk cycle after rst_n rose",
                   busy, first_cycle));
    if (first_cycle == 0)
      fail("no APB transfer was presented in the first pclk cycle after a core reset");
    finish_run();
  endtask

  function automatic void judge_completed(gfd_apb_op op, string what);
    bit [31:0] expected = sb.model.read_register(op.address);
    if (sb.model.register_kind(op.address) == 0) begin
      if (!op.slverr)
        fail({what, ": unlisted address completed without apb_slverr"}, "unlisted address without apb_slverr around an APB reset");
    end else if (op.slverr)
      fail({what, ": completed with apb_slverr"}, "apb_slverr on a listed address around an APB reset");
    else if (op.write)
      sb.model.write_register(op.address, op.wdata);
    else if (op.rdata != expected)
      fail($sformatf("%s: read %08h, expected %08h", what, op.rdata, expected), "wrong read data around an APB reset");
  endfunction

  int sweep_steps = 0;

  // Result port 0 is held until its credits are used and its port stage is full, so that the
  // core's drain before a register access waits on port 0.
  task automatic hold_result_port0();
    mix_t m = default_mix();
    m.bank_per_port = 1;
    m.port_sets = 1;
    m.sets = 32;
    m.set_step = 8;
    m.tags = 10;
    m.idle_percent = 50;
    if (sb.pending_sends() < 100)
      random_traffic(40, m);
    stall_traffic(0, 16);
    sb.result_hold[0] = 1;
    cycles(40);
  endtask

  // The request to the core rises at the first pclk edge after apb_sel and falls at the third edge
  // after the APB reset asserts. This gives the number of pclk edges by which the reset waits,
  // so that the earliest release of result port 0 (lead_cycles clk cycles ahead of the fall)
  // still comes after the request rose.
  function automatic int reset_lead(int lead_cycles);
    int edges = 0;
    while ((edges + 3) * PCLK_PERIOD - lead_cycles * period < PCLK_PERIOD - 1ps)
      edges++;
    return edges;
  endfunction

  // One step of the sweep. The transfer enters the core when result port 0 is released. The APB
  // reset acts only at pclk edges, so the release time, not the reset, is moved in clk steps to
  // place the reset at every point of the core's work.
  task automatic apb_reset_step(gfd_apb_op op, realtime release_delay, realtime reset_delay);
    bit [15:0] next_address = (sweep_steps % 2) ? REG_INFO : 16'h0040;
    bit [31:0] old_value = sb.model.read_register(op.address);
    realtime rise;
    longint accepted_before;
    string what;
    gfd_apb_op next;
    gfd_apb_op back;
    hold_result_port0();

    op.record_only = 1;
    sb.apb_queue.push_back(op);
    while (!apb_sel)
      @(apb_sel);
    fork
      begin
        #(release_delay);
        sb.result_hold[0] = 0;
      end
      begin
        #(reset_delay);
        apb_reset_assert();
        next = apb_post(0, next_address);
        next.record_only = 1;
        #25ns;
        apb_reset_release();
        rise = $realtime;
      end
    join

    apb_wait(op);
    apb_wait(next);

    what = $sformatf("APB reset %0.1f ns after apb_sel rose, result port 0 released at %0.1f ns, %s of %04h",
                     reset_delay / 1ns, release_delay / 1ns, transfer_kind(op), op.address);
    if (op.done && !op.dropped)
      judge_completed(op, {what, ", swept transfer"});
    if (next.dropped || !next.done)
      fail({what, ": the next transfer did not complete"});
    else
      judge_completed(next, $sformatf("%s, next %s of %04h", what, transfer_kind(next), next.address));
    if (next.start_time > rise + PCLK_PERIOD)
      fail({what, ": the next transfer was not presented in the first pclk cycle after presetn rose"});
    note($sformatf("%s: swept %s slverr %0d rdata %08h, next %04h slverr %0d rdata %08h",
                   what, op.dropped ? "dropped" : "completed", op.slverr, op.rdata, next.address, next.slverr, next.rdata));

    // a dropped write is applied whole or not at all
    if (op.write) begin
      back = apb_post(0, op.address);
      back.record_only = 1;
      apb_wait(back);
      if (op.dropped && !back.slverr && back.rdata == op.wdata)
        sb.model.write_register(op.address, op.wdata);
      else if (op.dropped && !back.slverr && back.rdata != old_value)
        fail($sformatf("%s: reads %08h, neither the old %08h nor the new %08h", what, back.rdata, old_value, op.wdata));
      judge_completed(back, {what, ", read-back"});
    end

    // the fabric ports reopen
    accepted_before = total_accepted();
    cycles(60);
    if (sb.pending_sends() != 0 && total_accepted() == accepted_before)
      fail({what, ": the fabric ports stayed stopped after the APB reset"});
    sweep_steps++;
  endtask

  function automatic gfd_apb_op new_transfer(bit write, bit [15:0] address, bit [31:0] data = 0);
    gfd_apb_op op = new();
    op.write = write;
    op.address = address;
    op.wdata = data;
    return op;
  endfunction

  // With clk at 1 ns the reset falls 2.5 or 7.5 ns after apb_sel rises and spans two or three pclk
  // edges. Either withdraws the request at the third edge, 30 ns after apb_sel rises, while the
  // release of result port 0 and with it the grant-table read is moved across that point in clk
  // steps. With a slower clk the reset waits more pclk edges, so that the core still sees the
  // request for the 20 clk cycles ahead of its withdrawal that the sweep needs.
  task automatic test_apb_reset_sweep();
    int lead = reset_lead(20);
    realtime fall = (lead + 3) * PCLK_PERIOD;
    realtime reset_delay = lead * PCLK_PERIOD + 2.5ns;
    int whole_steps = int'($ceil((40ns + 30 * period) / 5ns));
    bring_up();
    note($sformatf("clk %0.2f ns: the reset waits %0d pclk edges, the request falls %0.1f ns after apb_sel rises",
                   period / 1ns, lead, fall / 1ns));

    for (int pulse = 0; pulse < 2; pulse++)
      for (int step = 0; step < 31; step++)
        apb_reset_step(new_transfer(0, reg_grant(step % BANKS, 16, step % 2)), fall + (10 - step) * period,
                       reset_delay + pulse * 5ns);

    // the reset moved across a whole grant-table read
    for (int step = 0; step < whole_steps; step++)
      apb_reset_step(new_transfer(0, reg_grant(step % BANKS, 16, step % 2)), 0ns, 2.5ns + step * 5ns);

    // INFO reads, grant writes and reads of an unlisted address
    for (int step = 0; step < 11; step++) begin
      realtime release_delay = fall + (10 - 3 * step) * period;
      apb_reset_step(new_transfer(0, REG_INFO), release_delay, reset_delay);
      apb_reset_step(new_transfer(1, reg_grant(6, 77, 2), {1'b1, 31'($urandom)}), release_delay, reset_delay);
      apb_reset_step(new_transfer(0, 16'h0040), release_delay, reset_delay);
    end

    note($sformatf("%0d steps", sweep_steps));
    finish_run();
  endtask

  // grant words of rows 0x76 and 0x77, a different value in every word
  function automatic bit [31:0] row_pattern(int bank, bit [7:0] row, int word);
    return {8'h5a, row ^ 8'h76, 8'(bank), 8'(word)};
  endfunction

  int drain_steps = 0;
  int drain_held = 0;
  int drain_withdrawn = 0;

  function automatic void judge_after_drop(gfd_apb_op op, bit [31:0] dropped_data, string what);
    bit listed = sb.model.register_kind(op.address) != 0;
    bit [31:0] expected = sb.model.read_register(op.address);
    if (op.dropped || !op.done)
      fail({what, ": did not complete"}, "transfer after an APB reset did not complete");
    else if (!op.slverr && op.rdata == dropped_data && (!listed || expected != dropped_data))
      fail($sformatf("%s: completed with %08h, the answer of the dropped read", what, op.rdata),
           "transfer after an APB reset completed with the dropped read's answer");
    else if (!listed && !op.slverr)
      fail($sformatf("%s: unlisted address completed without apb_slverr (read data %08h)", what, op.rdata),
           "unlisted address without apb_slverr after an APB reset");
    else if (!listed && op.rdata != 0)
      fail($sformatf("%s: unlisted address completed with read data %08h, not zero", what, op.rdata),
           "unlisted address with read data after an APB reset");
    else if (listed && op.slverr)
      fail({what, ": completed with apb_slverr"}, "apb_slverr on a listed address after an APB reset");
    else if (listed && op.rdata != expected)
      fail($sformatf("%s: read %08h, expected %08h", what, op.rdata, expected), "wrong read data after an APB reset");
  endfunction

  // One step of the drain sweep. A read of row 0x77 waits in the core's drain on result port 0,
  // which is released position clk cycles after the pclk edge at which the APB reset withdraws the
  // request. The next transfer is presented in the first pclk cycle after presetn rises, and the
  // dropped read's word is read back after it.
  task automatic apb_reset_drain_step(int kind, int position, int lead);
    int bank = drain_steps % BANKS;
    int word = (drain_steps / BANKS) % 4;
    bit [15:0] dropped_address = reg_grant(bank, 8'h77, word);
    bit [31:0] dropped_data = row_pattern(bank, 8'h77, word);
    bit [15:0] unlisted[4] = '{16'h0040, 16'h0004, 16'h0180, 16'h0240};
    realtime fall = (lead + 3) * PCLK_PERIOD;
    realtime release_delay = fall + position * period;
    realtime reset_delay = lead * PCLK_PERIOD + 2.5ns;
    realtime rise;
    bit [15:0] next_address;
    bit open_at_reset;
    bit port_held;
    longint accepted_before;
    string what;
    gfd_apb_op op;
    gfd_apb_op next;
    gfd_apb_op back;
    case (kind)
      0: next_address = reg_grant((bank + 3) % BANKS, 8'h76, (word + 1) % 4);
      1: next_address = (drain_steps % 2) ? REG_INFO : reg_decoder(drain_steps / 2 % 4, DEC_BASE);
      default: next_address = unlisted[drain_steps % 4];
    endcase
    hold_result_port0();
    accepted_before = sb.accepted[0];

    op = new_transfer(0, dropped_address);
    op.record_only = 1;
    sb.apb_queue.push_back(op);
    while (!apb_sel)
      @(apb_sel);
    what = $sformatf("read of %04h, result port 0 released %0.2f ns after the request fell, APB reset %0.1f ns after apb_sel rose",
                     dropped_address, (release_delay - fall) / 1ns, reset_delay / 1ns);
    fork
      begin
        #(release_delay);
        port_held = sb.expected[0].size() == 15 && sb.accepted[0] == accepted_before;
        if (!port_held)
          fail($sformatf("%s: fabric port 0 had %0d requests outstanding and accepted %0d during the hold of its result port, not 15 and none",
                         what, sb.expected[0].size(), sb.accepted[0] - accepted_before), "fabric port 0 did not stop");
        sb.result_hold[0] = 0;
      end
      begin
        #(reset_delay);
        open_at_reset = !op.done;
        apb_reset_assert();
        next = apb_post(0, next_address);
        next.record_only = 1;
        #25ns;
        apb_reset_release();
        rise = $realtime;
      end
    join

    apb_wait(op);
    apb_wait(next);
    back = apb_post(0, dropped_address);
    back.record_only = 1;
    apb_wait(back);

    if (op.done && !op.dropped)
      judge_completed(op, {what, ", swept read"});
    judge_after_drop(next, dropped_data, $sformatf("%s, next read of %04h", what, next_address));
    if (next.start_time > rise + PCLK_PERIOD)
      fail({what, ": the next transfer was not presented in the first pclk cycle after presetn rose"});
    judge_after_drop(back, dropped_data, $sformatf("%s, read-back of %04h", what, dropped_address));
    if (open_at_reset && port_held)
      drain_held++;
    if (open_at_reset && port_held && release_delay < fall)
      drain_withdrawn++;
    note($sformatf("%s: swept %s, next %04h slverr %0d rdata %08h", what, op.dropped ? "dropped" : "completed",
                   next_address, next.slverr, next.rdata));

    // the fabric ports reopen
    accepted_before = total_accepted();
    cycles(60);
    if (sb.pending_sends() != 0 && total_accepted() == accepted_before)
      fail({what, ": the fabric ports stayed stopped after the APB reset"});
    drain_steps++;
  endtask

  // Every grant word of rows 0x76 and 0x77 holds its own value. The drain of a read of row 0x77
  // ends at every clk cycle from lead_cycles before to 20 ns after the request's withdrawal, and
  // each position is run with a grant-table read of row 0x76, a register read and an unlisted
  // address as the next transfer.
  task automatic test_apb_reset_drain();
    gfd_apb_op writes[$];
    int lead_cycles = 12 + int'($ceil(20ns / period));
    int late_cycles = 4 + int'($ceil(20ns / period));
    int lead = reset_lead(lead_cycles + 3);
    bring_up();

    // each transfer is waited for in turn, since 66 of them outlast one wait with a slow clk
    for (int b = 0; b < BANKS; b++)
      for (int w = 0; w < 4; w++) begin
        writes.push_back(apb_post(1, reg_grant(b, 8'h76, w), row_pattern(b, 8'h76, w)));
        writes.push_back(apb_post(1, reg_grant(b, 8'h77, w), row_pattern(b, 8'h77, w)));
      end
    writes.push_back(apb_post(0, reg_grant(3, 8'h76, 1)));
    writes.push_back(apb_post(0, reg_grant(4, 8'h77, 0)));
    foreach (writes[i])
      apb_wait(writes[i]);
    note($sformatf("clk %0.2f ns: the reset waits %0d pclk edges, result port 0 released from %0d cycles before to %0d after the request falls",
                   period / 1ns, lead, lead_cycles, late_cycles));

    for (int kind = 0; kind < 3; kind++)
      for (int position = -lead_cycles; position <= late_cycles; position++)
        apb_reset_drain_step(kind, position, lead);

    note($sformatf("%0d steps, the read open at the APB reset behind a stopped fabric port 0 in %0d, of them %0d with result port 0 released before the request fell",
                   drain_steps, drain_held, drain_withdrawn));
    if (drain_withdrawn == 0)
      fail("no step had the read waiting behind a stopped fabric port 0 with result port 0 released before the request fell");
    finish_run();
  endtask

  initial begin
    @(posedge clk);
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "random": test_random();
      "opcodes": test_opcodes();
      "directory": test_directory();
      "ecc": test_ecc();
      "result_stall": test_result_stall();
      "probes": test_probes();
      "holds": test_holds();
      "table_writes": test_table_writes();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "core_reset_apb": test_core_reset_apb();
      "apb_reset_sweep": test_apb_reset_sweep();
      "apb_reset_drain": test_apb_reset_drain();
      default: begin
        $display("BENCH FAIL: unknown test '%s'", test_name);
        $finish;
      end
    endcase
  end

endmodule
