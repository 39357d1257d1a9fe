module gfd_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        fab0_valid,
  output logic        fab0_ready,
  input  logic [55:0] fab0_addr,
  input  logic [11:0] fab0_spid,
  input  logic [3:0]  fab0_opcode,
  input  logic [15:0] fab0_tag,
  input  logic        fab1_valid,
  output logic        fab1_ready,
  input  logic [55:0] fab1_addr,
  input  logic [11:0] fab1_spid,
  input  logic [3:0]  fab1_opcode,
  input  logic [15:0] fab1_tag,
  input  logic        fab2_valid,
  output logic        fab2_ready,
  input  logic [55:0] fab2_addr,
  input  logic [11:0] fab2_spid,
  input  logic [3:0]  fab2_opcode,
  input  logic [15:0] fab2_tag,
  input  logic        fab3_valid,
  output logic        fab3_ready,
  input  logic [55:0] fab3_addr,
  input  logic [11:0] fab3_spid,
  input  logic [3:0]  fab3_opcode,
  input  logic [15:0] fab3_tag,
  output logic        res0_valid,
  input  logic        res0_ready,
  output logic [39:0] res0_dpa,
  output logic [3:0]  res0_partition,
  output logic [15:0] res0_tag,
  output logic [35:0] res0_status,
  output logic        res1_valid,
  input  logic        res1_ready,
  output logic [39:0] res1_dpa,
  output logic [3:0]  res1_partition,
  output logic [15:0] res1_tag,
  output logic [35:0] res1_status,
  output logic        res2_valid,
  input  logic        res2_ready,
  output logic [39:0] res2_dpa,
  output logic [3:0]  res2_partition,
  output logic [15:0] res2_tag,
  output logic [35:0] res2_status,
  output logic        res3_valid,
  input  logic        res3_ready,
  output logic [39:0] res3_dpa,
  output logic [3:0]  res3_partition,
  output logic [15:0] res3_tag,
  output logic [35:0] res3_status,
  output logic        inv_valid,
  input  logic        inv_ready,
  output logic [31:0] inv_block,
  output logic [31:0] inv_mask,
  output logic [15:0] inv_tag,
  output logic [11:0] inv_spid,
  output logic [4:0]  inv_host,
  output logic [3:0]  inv_partition,
  output logic [2:0]  inv_kind,
  input  logic [15:0] apb_addr,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  // Extra registers on each long spine hop, added alike on the request and the result side of
  // every bank. Each one adds two cycles to the result latency (10 with none, limit 12).
  localparam int HOP_STAGES = 0;
  localparam int CONTEXT_STAGES = 8 + 2 * HOP_STAGES;
  localparam int DIR_WAYS = gfd_bank_pkg::DIRECTORY_WAYS;

  // resets
  logic       core_sync_n;
  logic       top_rst_n;
  logic [7:0] bank_rst_n;
  logic       prst_n;

  // fabric ports and decode
  logic        fab_valid     [4];
  logic        fab_ready     [4];
  logic [87:0] fab_request   [4];
  logic        head_valid    [4];
  logic [87:0] head_request  [4];
  logic        port_busy     [4];
  logic        decode_free   [4];
  logic [11:0] search_spid   [4];
  logic [28:0] search_region [4];
  logic        source_hit    [4];
  logic [4:0]  source_host   [4];
  logic        range_hit     [4];
  logic [12:0] range_offset  [4];
  logic        range_in_pool [4];
  logic        range_shared  [4];
  logic [3:0]  range_partition [4];
  logic        req_valid     [4];
  logic [2:0]  req_code      [4];
  logic [4:0]  req_host      [4];
  logic [2:0]  req_bank      [4];
  logic        req_shared    [4];
  logic [3:0]  req_partition [4];
  logic [39:0] req_dpa       [4];
  logic [3:0]  req_opcode    [4];
  logic        req_ownership [4];
  logic [11:0] req_spid      [4];
  logic [15:0] req_tag       [4];
  logic        open;
  logic        traffic_idle;

  // arbitration
  logic        grant         [4];
  logic [2:0]  grant_probe   [4];
  logic        select_valid  [8];
  logic [7:0]  select_source [8];
  logic [1:0]  select_kind   [8];
  logic [2:0]  select_probe  [8];
  logic        probe_alloc;
  logic [1:0]  probe_port;
  logic [2:0]  probe_number;
  logic [2:0]  issue_number;
  logic [31:0] pick_block;
  logic [3:0]  pick_partition;
  logic [4:0]  pick_host;
  logic [4:0]  held_host      [4];
  logic [3:0]  held_opcode    [4];
  logic        held_shared    [4];
  logic [39:0] held_dpa       [4];
  logic [3:0]  held_partition [4];
  logic [1:0]  held_pick_port;
  logic [1:0]  held_pick_host;
  logic [31:0] held_pick_block;
  logic [3:0]  held_pick_partition;
  logic [1:0]  held_issue_host;
  logic [31:0] held_issue_block;
  logic [3:0]  held_issue_partition;
  logic [7:0]  held_sweep_row;
  logic [1:0]  issue_host;
  logic [31:0] issue_block;
  logic [3:0]  issue_partition;
  logic        ports_idle;
  logic        credit_east   [4];
  logic        credit_west   [4];

  // bank slot inputs
  logic        slot_valid     [8];
  logic [1:0]  slot_kind      [8];
  logic [1:0]  slot_port      [8];
  logic [1:0]  slot_host      [8];
  logic [1:0]  slot_opcode    [8];
  logic        slot_shared    [8];
  logic [11:0] slot_region    [8];
  logic [31:0] slot_block     [8];
  logic [3:0]  slot_partition [8];
  logic [2:0]  slot_probe     [8];

  // bank outputs
  logic [1:0]  bank_scan_out     [8];
  logic        verdict_out_valid [8];
  logic [2:0]  verdict_out_probe [8];
  logic        verdict_out_grant [8];
  logic        table_out_valid   [8];
  logic [31:0] table_out_data    [8];
  logic        result_valid      [8];
  logic [1:0]  result_port       [8];
  logic        result_grant      [8];
  logic [7:0]  result_flags      [8];
  logic        ret_valid         [8];
  logic        ret_eviction      [8];
  logic [2:0]  ret_probe         [8];
  logic [3:0]  ret_presence      [8];
  logic        ret_error         [8];
  logic [31:0] ret_block         [8];
  logic [3:0]  ret_partition     [8];
  logic        error_valid       [8];
  logic [2:0]  error_way         [8];
  logic [7:0]  error_set         [8];
  logic        corrected_valid   [8];
  logic        inject_done       [8];
  logic [4:0]  fill_way          [8];
  logic [3:0]  fill_evict        [8];

  // returns at the top
  logic        east_valid      [8];
  logic [1:0]  east_port       [8];
  logic        east_grant      [8];
  logic [7:0]  east_flags      [8];
  logic        answer_valid    [8];
  logic [2:0]  answer_probe    [8];
  logic [3:0]  answer_presence [8];
  logic        answer_error    [8];
  logic [7:0]  logged_error;
  logic [2:0]  logged_way      [8];
  logic [7:0]  logged_set      [8];
  logic [7:0]  logged_corrected;
  logic [7:0]  logged_inject_done;
  logic [4:0]  report_way      [8];
  logic [3:0]  report_evict    [8];
  logic        evict_valid     [8];
  logic        evict_credit    [8];
  logic        verdict_valid;
  logic [2:0]  verdict_probe;
  logic        verdict_grant;
  logic        table_rdata_valid;
  logic [31:0] table_rdata;
  logic [4:0]  verdict_merged;
  logic [32:0] table_merged;

  // results
  logic        res_ready     [4];
  logic        res_valid     [4];
  logic [39:0] res_dpa       [4];
  logic [3:0]  res_partition [4];
  logic [15:0] res_tag       [4];
  logic [35:0] res_status    [4];

  // invalidations
  logic        message_valid;
  logic [31:0] message_block;
  logic [31:0] message_mask;
  logic [15:0] message_tag;
  logic [11:0] message_spid;
  logic [4:0]  message_host;
  logic [3:0]  message_partition;
  logic [2:0]  message_kind;
  logic        message_take;
  logic        message_left;
  logic        probe_dropped;

  // configuration
  logic        request;
  logic [13:0] request_addr;
  logic        request_write;
  logic [31:0] request_wdata;
  logic        core_ack;
  logic        core_seen;
  logic        core_up;
  logic [31:0] core_rdata;
  logic        core_error;
  logic        sweep;
  logic [7:0]  sweep_row;
  logic        table_slot;
  logic [2:0]  table_bank;
  logic        table_write;
  logic [7:0]  table_row;
  logic [1:0]  table_word;
  logic [31:0] table_data;
  logic        source_write;
  logic [4:0]  source_index;
  logic [31:0] source_rdata;
  logic        range_write;
  logic [1:0]  range_decoder;
  logic [1:0]  range_field;
  logic [31:0] range_rdata;
  logic        status_write;
  logic        inject_write;
  logic [31:0] error_status;
  logic [31:0] error_counts;
  logic [31:0] inject_rdata;
  logic [7:0]  inject_valid;
  logic        inject_double;
  logic [5:0]  inject_bit_a;
  logic [5:0]  inject_bit_b;

  // reset synchronizers and the registered bank resets
  gfd_reset_sync u_core_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_sync_n)
  );

  gfd_reset_sync u_apb_reset (
    .clk         (pclk),
    .async_rst_n (presetn),
    .sync_rst_n  (prst_n)
  );

  always_ff @(posedge clk) begin
    top_rst_n  <= core_sync_n;
    bank_rst_n <= {8{core_sync_n}};
  end

  // fabric ports
  assign fab_valid[0]   = fab0_valid;
  assign fab0_ready      = fab_ready[0];
  assign fab_request[0] = {fab0_addr, fab0_spid, fab0_opcode, fab0_tag};

  assign fab_valid[1]   = fab1_valid;
  assign fab1_ready      = fab_ready[1];
  assign fab_request[1] = {fab1_addr, fab1_spid, fab1_opcode, fab1_tag};

  assign fab_valid[2]   = fab2_valid;
  assign fab2_ready      = fab_ready[2];
  assign fab_request[2] = {fab2_addr, fab2_spid, fab2_opcode, fab2_tag};

  assign fab_valid[3]   = fab3_valid;
  assign fab3_ready      = fab_ready[3];
  assign fab_request[3] = {fab3_addr, fab3_spid, fab3_opcode, fab3_tag};

  assign traffic_idle = ports_idle && !(port_busy[0] || port_busy[1] || port_busy[2] || port_busy[3]);

  for (genvar p = 0; p < 4; p++) begin : g_port
    gfd_port_stage u_port (
      .clk          (clk),
      .rst_n        (top_rst_n),
      .scan_en      (scan_en),
      .open         (open),
      .fab_valid    (fab_valid[p]),
      .fab_ready    (fab_ready[p]),
      .fab_request  (fab_request[p]),
      .free         (decode_free[p]),
      .head_valid   (head_valid[p]),
      .head_request (head_request[p]),
      .busy         (port_busy[p])
    );

    assign search_spid[p]   = head_request[p][31:20];
    assign search_region[p] = head_request[p][87:59];

    gfd_decode_stage u_decode (
      .clk             (clk),
      .rst_n           (top_rst_n),
      .scan_en         (scan_en),
      .head_valid      (head_valid[p]),
      .head_request    (head_request[p]),
      .source_hit      (source_hit[p]),
      .source_host     (source_host[p]),
      .range_hit       (range_hit[p]),
      .range_offset    (range_offset[p]),
      .range_in_pool   (range_in_pool[p]),
      .range_shared    (range_shared[p]),
      .range_partition (range_partition[p]),
      .grant           (grant[p]),
      .free            (decode_free[p]),
      .valid           (req_valid[p]),
      .code            (req_code[p]),
      .host            (req_host[p]),
      .shared          (req_shared[p]),
      .partition       (req_partition[p]),
      .dpa             (req_dpa[p]),
      .opcode          (req_opcode[p]),
      .ownership       (req_ownership[p]),
      .spid            (req_spid[p]),
      .tag             (req_tag[p])
    );

    assign req_bank[p] = req_host[p][4:2];
  end

  // tables
  gfd_source_table u_source_table (
    .clk         (clk),
    .rst_n       (top_rst_n),
    .write       (source_write),
    .write_index (source_index),
    .write_valid (table_data[31]),
    .write_spid  (table_data[11:0]),
    .read_index  (source_index),
    .read_data   (source_rdata),
    .search_spid (search_spid),
    .search_hit  (source_hit),
    .search_host (source_host)
  );

  gfd_range_table u_range_table (
    .clk              (clk),
    .rst_n            (top_rst_n),
    .write            (range_write),
    .write_decoder    (range_decoder),
    .write_field      (range_field),
    .write_data       (table_data[28:0]),
    .read_decoder     (range_decoder),
    .read_field       (range_field),
    .read_data        (range_rdata),
    .search_region    (search_region),
    .search_hit       (range_hit),
    .search_offset    (range_offset),
    .search_in_pool   (range_in_pool),
    .search_shared    (range_shared),
    .search_partition (range_partition)
  );

  // arbiter
  gfd_arbiter #(.HOP_STAGES(HOP_STAGES)) u_arbiter (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .req_valid     (req_valid),
    .req_code      (req_code),
    .req_bank      (req_bank),
    .req_shared    (req_shared),
    .req_ownership (req_ownership),
    .credit_return (credit_west),
    .fill_way      (report_way),
    .fill_evict    (report_evict),
    .sweep         (sweep),
    .table_slot    (table_slot),
    .table_bank    (table_bank),
    .message_left  (message_left),
    .probe_dropped (probe_dropped),
    .grant         (grant),
    .grant_probe   (grant_probe),
    .slot_valid    (select_valid),
    .slot_source   (select_source),
    .slot_kind     (select_kind),
    .slot_probe    (select_probe),
    .probe_alloc   (probe_alloc),
    .probe_port    (probe_port),
    .probe_number  (probe_number),
    .issue_number  (issue_number),
    .ports_idle    (ports_idle)
  );

  // the picked read for ownership, for its slots and its probe context
  assign pick_block     = req_dpa[probe_port][39:8];
  assign pick_partition = req_partition[probe_port];
  assign pick_host      = req_host[probe_port];

  // slot data held for the crossbar, which runs in the cycle after the decision
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      held_host[p]      <= req_host[p];
      held_opcode[p]    <= req_opcode[p];
      held_shared[p]    <= req_shared[p];
      held_dpa[p]       <= req_dpa[p];
      held_partition[p] <= req_partition[p];
    end
    held_pick_port       <= probe_port;
    held_issue_host      <= issue_host;
    held_issue_block     <= issue_block;
    held_issue_partition <= issue_partition;
    held_sweep_row       <= sweep_row;
  end

  assign held_pick_host      = held_host[held_pick_port][1:0];
  assign held_pick_block     = held_dpa[held_pick_port][39:8];
  assign held_pick_partition = held_partition[held_pick_port];

  // request crossbar and launch registers
  for (genvar b = 0; b < 8; b++) begin : g_launch
    gfd_slot_launch #(.HOP_STAGES(HOP_STAGES)) u_launch (
      .clk               (clk),
      .rst_n             (top_rst_n),
      .scan_en           (scan_en),
      .select_valid      (select_valid[b]),
      .select_source     (select_source[b]),
      .select_kind       (select_kind[b]),
      .select_probe      (select_probe[b]),
      .port_host         (held_host),
      .port_opcode       (held_opcode),
      .port_shared       (held_shared),
      .port_dpa          (held_dpa),
      .port_partition    (held_partition),
      .current_host      (held_issue_host),
      .current_block     (held_issue_block),
      .current_partition (held_issue_partition),
      .pick_port         (held_pick_port),
      .pick_host         (held_pick_host),
      .pick_block        (held_pick_block),
      .pick_partition    (held_pick_partition),
      .table_write       (table_write),
      .table_row         (table_row),
      .table_word        (table_word),
      .table_data        (table_data),
      .init_row          (held_sweep_row),
      .slot_valid        (slot_valid[b]),
      .slot_kind         (slot_kind[b]),
      .slot_port         (slot_port[b]),
      .slot_host         (slot_host[b]),
      .slot_opcode       (slot_opcode[b]),
      .slot_shared       (slot_shared[b]),
      .slot_region       (slot_region[b]),
      .slot_block        (slot_block[b]),
      .slot_partition    (slot_partition[b]),
      .slot_probe        (slot_probe[b])
    );
  end

  // banks
  gfd_bank u_bank0 (
    .clk               (clk),
    .rst_n             (bank_rst_n[0]),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in[1:0]),
    .scan_out          (bank_scan_out[0]),
    .slot_valid        (slot_valid[0]),
    .slot_kind         (slot_kind[0]),
    .slot_port         (slot_port[0]),
    .slot_host         (slot_host[0]),
    .slot_opcode       (slot_opcode[0]),
    .slot_shared       (slot_shared[0]),
    .slot_region       (slot_region[0]),
    .slot_block        (slot_block[0]),
    .slot_partition    (slot_partition[0]),
    .slot_probe        (slot_probe[0]),
    .verdict_valid     (verdict_valid),
    .verdict_probe     (verdict_probe),
    .verdict_grant     (verdict_grant),
    .evict_credit      (evict_credit[0]),
    .inject_valid      (inject_valid[0]),
    .inject_double     (inject_double),
    .inject_bit_a      (inject_bit_a),
    .inject_bit_b      (inject_bit_b),
    .verdict_out_valid (verdict_out_valid[0]),
    .verdict_out_probe (verdict_out_probe[0]),
    .verdict_out_grant (verdict_out_grant[0]),
    .table_rdata_valid (table_out_valid[0]),
    .table_rdata       (table_out_data[0]),
    .result_valid      (result_valid[0]),
    .result_port       (result_port[0]),
    .result_grant      (result_grant[0]),
    .result_flags      (result_flags[0]),
    .ret_valid         (ret_valid[0]),
    .ret_eviction      (ret_eviction[0]),
    .ret_probe         (ret_probe[0]),
    .ret_presence      (ret_presence[0]),
    .ret_error         (ret_error[0]),
    .ret_block         (ret_block[0]),
    .ret_partition     (ret_partition[0]),
    .error_valid       (error_valid[0]),
    .error_way         (error_way[0]),
    .error_set         (error_set[0]),
    .corrected_valid   (corrected_valid[0]),
    .inject_done       (inject_done[0]),
    .fill_way          (fill_way[0]),
    .fill_evict        (fill_evict[0])
  );

  gfd_bank u_bank1 (
    .clk               (clk),
    .rst_n             (bank_rst_n[1]),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in[3:2]),
    .scan_out          (bank_scan_out[1]),
    .slot_valid        (slot_valid[1]),
    .slot_kind         (slot_kind[1]),
    .slot_port         (slot_port[1]),
    .slot_host         (slot_host[1]),
    .slot_opcode       (slot_opcode[1]),
    .slot_shared       (slot_shared[1]),
    .slot_region       (slot_region[1]),
    .slot_block        (slot_block[1]),
    .slot_partition    (slot_partition[1]),
    .slot_probe        (slot_probe[1]),
    .verdict_valid     (verdict_valid),
    .verdict_probe     (verdict_probe),
    .verdict_grant     (verdict_grant),
    .evict_credit      (evict_credit[1]),
    .inject_valid      (inject_valid[1]),
    .inject_double     (inject_double),
    .inject_bit_a      (inject_bit_a),
    .inject_bit_b      (inject_bit_b),
    .verdict_out_valid (verdict_out_valid[1]),
    .verdict_out_probe (verdict_out_probe[1]),
    .verdict_out_grant (verdict_out_grant[1]),
    .table_rdata_valid (table_out_valid[1]),
    .table_rdata       (table_out_data[1]),
    .result_valid      (result_valid[1]),
    .result_port       (result_port[1]),
    .result_grant      (result_grant[1]),
    .result_flags      (result_flags[1]),
    .ret_valid         (ret_valid[1]),
    .ret_eviction      (ret_eviction[1]),
    .ret_probe         (ret_probe[1]),
    .ret_presence      (ret_presence[1]),
    .ret_error         (ret_error[1]),
    .ret_block         (ret_block[1]),
    .ret_partition     (ret_partition[1]),
    .error_valid       (error_valid[1]),
    .error_way         (error_way[1]),
    .error_set         (error_set[1]),
    .corrected_valid   (corrected_valid[1]),
    .inject_done       (inject_done[1]),
    .fill_way          (fill_way[1]),
    .fill_evict        (fill_evict[1])
  );

  gfd_bank u_bank2 (
    .clk               (clk),
    .rst_n             (bank_rst_n[2]),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in[5:4]),
    .scan_out          (bank_scan_out[2]),
    .slot_valid        (slot_valid[2]),
    .slot_kind         (slot_kind[2]),
    .slot_port         (slot_port[2]),
    .slot_host         (slot_host[2]),
    .slot_opcode       (slot_opcode[2]),
    .slot_shared       (slot_shared[2]),
    .slot_region       (slot_region[2]),
    .slot_block        (slot_block[2]),
    .slot_partition    (slot_partition[2]),
    .slot_probe        (slot_probe[2]),
    .verdict_valid     (verdict_valid),
    .verdict_probe     (verdict_probe),
    .verdict_grant     (verdict_grant),
    .evict_credit      (evict_credit[2]),
    .inject_valid      (inject_valid[2]),
    .inject_double     (inject_double),
    .inject_bit_a      (inject_bit_a),
    .inject_bit_b      (inject_bit_b),
    .verdict_out_valid (verdict_out_valid[2]),
    .verdict_out_probe (verdict_out_probe[2]),
    .verdict_out_grant (verdict_out_grant[2]),
    .table_rdata_valid (table_out_valid[2]),
    .table_rdata       (table_out_data[2]),
    .result_valid      (result_valid[2]),
    .result_port       (result_port[2]),
    .result_grant      (result_grant[2]),
    .result_flags      (result_flags[2]),
    .ret_valid         (ret_valid[2]),
    .ret_eviction      (ret_eviction[2]),
    .ret_probe         (ret_probe[2]),
    .ret_presence      (ret_presence[2]),
    .ret_error         (ret_error[2]),
    .ret_block         (ret_block[2]),
    .ret_partition     (ret_partition[2]),
    .error_valid       (error_valid[2]),
    .error_way         (error_way[2]),
    .error_set         (error_set[2]),
    .corrected_valid   (corrected_valid[2]),
    .inject_done       (inject_done[2]),
    .fill_way          (fill_way[2]),
    .fill_evict        (fill_evict[2])
  );

  gfd_bank u_bank3 (
    .clk               (clk),
    .rst_n             (bank_rst_n[3]),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in[7:6]),
    .scan_out          (bank_scan_out[3]),
    .slot_valid        (slot_valid[3]),
    .slot_kind         (slot_kind[3]),
    .slot_port         (slot_port[3]),
    .slot_host         (slot_host[3]),
    .slot_opcode       (slot_opcode[3]),
    .slot_shared       (slot_shared[3]),
    .slot_region       (slot_region[3]),
    .slot_block        (slot_block[3]),
    .slot_partition    (slot_partition[3]),
    .slot_probe        (slot_probe[3]),
    .verdict_valid     (verdict_valid),
    .verdict_probe     (verdict_probe),
    .verdict_grant     (verdict_grant),
    .evict_credit      (evict_credit[3]),
    .inject_valid      (inject_valid[3]),
    .inject_double     (inject_double),
    .inject_bit_a      (inject_bit_a),
    .inject_bit_b      (inject_bit_b),
    .verdict_out_valid (verdict_out_valid[3]),
    .verdict_out_probe (verdict_out_probe[3]),
    .verdict_out_grant (verdict_out_grant[3]),
    .table_rdata_valid (table_out_valid[3]),
    .table_rdata       (table_out_data[3]),
    .result_valid      (result_valid[3]),
    .result_port       (result_port[3]),
    .result_grant      (result_grant[3]),
    .result_flags      (result_flags[3]),
    .ret_valid         (ret_valid[3]),
    .ret_eviction      (ret_eviction[3]),
    .ret_probe         (ret_probe[3]),
    .ret_presence      (ret_presence[3]),
    .ret_error         (ret_error[3]),
    .ret_block         (ret_block[3]),
    .ret_partition     (ret_partition[3]),
    .error_valid       (error_valid[3]),
    .error_way         (error_way[3]),
    .error_set         (error_set[3]),
    .corrected_valid   (corrected_valid[3]),
    .inject_done       (inject_done[3]),
    .fill_way          (fill_way[3]),
    .fill_evict        (fill_evict[3])
  );

  gfd_bank u_bank4 (
    .clk               (clk),
    .rst_n             (bank_rst_n[4]),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in[9:8]),
    .scan_out          (bank_scan_out[4]),
    .slot_valid        (slot_valid[4]),
    .slot_kind         (slot_kind[4]),
    .slot_port         (slot_port[4]),
    .slot_host         (slot_host[4]),
    .slot_opcode       (slot_opcode[4]),
    .slot_shared       (slot_shared[4]),
    .slot_region       (slot_region[4]),
    .slot_block        (slot_block[4]),
    .slot_partition    (slot_partition[4]),
    .slot_probe        (slot_probe[4]),
    .verdict_valid     (verdict_valid),
    .verdict_probe     (verdict_probe),
    .verdict_grant     (verdict_grant),
    .evict_credit      (evict_credit[4]),
    .inject_valid      (inject_valid[4]),
    .inject_double     (inject_double),
    .inject_bit_a      (inject_bit_a),
    .inject_bit_b      (inject_bit_b),
    .verdict_out_valid (verdict_out_valid[4]),
    .verdict_out_probe (verdict_out_probe[4]),
    .verdict_out_grant (verdict_out_grant[4]),
    .table_rdata_valid (table_out_valid[4]),
    .table_rdata       (table_out_data[4]),
    .result_valid      (result_valid[4]),
    .result_port       (result_port[4]),
    .result_grant      (result_grant[4]),
    .result_flags      (result_flags[4]),
    .ret_valid         (ret_valid[4]),
    .ret_eviction      (ret_eviction[4]),
    .ret_probe         (ret_probe[4]),
    .ret_presence      (ret_presence[4]),
    .ret_error         (ret_error[4]),
    .ret_block         (ret_block[4]),
    .ret_partition     (ret_partition[4]),
    .error_valid       (error_valid[4]),
    .error_way         (error_way[4]),
    .error_set         (error_set[4]),
    .corrected_valid   (corrected_valid[4]),
    .inject_done       (inject_done[4]),
    .fill_way          (fill_way[4]),
    .fill_evict        (fill_evict[4])
  );

  gfd_bank u_bank5 (
    .clk               (clk),
    .rst_n             (bank_rst_n[5]),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in[11:10]),
    .scan_out          (bank_scan_out[5]),
    .slot_valid        (slot_valid[5]),
    .slot_kind         (slot_kind[5]),
    .slot_port         (slot_port[5]),
    .slot_host         (slot_host[5]),
    .slot_opcode       (slot_opcode[5]),
    .slot_shared       (slot_shared[5]),
    .slot_region       (slot_region[5]),
    .slot_block        (slot_block[5]),
    .slot_partition    (slot_partition[5]),
    .slot_probe        (slot_probe[5]),
    .verdict_valid     (verdict_valid),
    .verdict_probe     (verdict_probe),
    .verdict_grant     (verdict_grant),
    .evict_credit      (evict_credit[5]),
    .inject_valid      (inject_valid[5]),
    .inject_double     (inject_double),
    .inject_bit_a      (inject_bit_a),
    .inject_bit_b      (inject_bit_b),
    .verdict_out_valid (verdict_out_valid[5]),
    .verdict_out_probe (verdict_out_probe[5]),
    .verdict_out_grant (verdict_out_grant[5]),
    .table_rdata_valid (table_out_valid[5]),
    .table_rdata       (table_out_data[5]),
    .result_valid      (result_valid[5]),
    .result_port       (result_port[5]),
    .result_grant      (result_grant[5]),
    .result_flags      (result_flags[5]),
    .ret_valid         (ret_valid[5]),
    .ret_eviction      (ret_eviction[5]),
    .ret_probe         (ret_probe[5]),
    .ret_presence      (ret_presence[5]),
    .ret_error         (ret_error[5]),
    .ret_block         (ret_block[5]),
    .ret_partition     (ret_partition[5]),
    .error_valid       (error_valid[5]),
    .error_way         (error_way[5]),
    .error_set         (error_set[5]),
    .corrected_valid   (corrected_valid[5]),
    .inject_done       (inject_done[5]),
    .fill_way          (fill_way[5]),
    .fill_evict        (fill_evict[5])
  );

  gfd_bank u_bank6 (
    .clk               (clk),
    .rst_n             (bank_rst_n[6]),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in[13:12]),
    .scan_out          (bank_scan_out[6]),
    .slot_valid        (slot_valid[6]),
    .slot_kind         (slot_kind[6]),
    .slot_port         (slot_port[6]),
    .slot_host         (slot_host[6]),
    .slot_opcode       (slot_opcode[6]),
    .slot_shared       (slot_shared[6]),
    .slot_region       (slot_region[6]),
    .slot_block        (slot_block[6]),
    .slot_partition    (slot_partition[6]),
    .slot_probe        (slot_probe[6]),
    .verdict_valid     (verdict_valid),
    .verdict_probe     (verdict_probe),
    .verdict_grant     (verdict_grant),
    .evict_credit      (evict_credit[6]),
    .inject_valid      (inject_valid[6]),
    .inject_double     (inject_double),
    .inject_bit_a      (inject_bit_a),
    .inject_bit_b      (inject_bit_b),
    .verdict_out_valid (verdict_out_valid[6]),
    .verdict_out_probe (verdict_out_probe[6]),
    .verdict_out_grant (verdict_out_grant[6]),
    .table_rdata_valid (table_out_valid[6]),
    .table_rdata       (table_out_data[6]),
    .result_valid      (result_valid[6]),
    .result_port       (result_port[6]),
    .result_grant      (result_grant[6]),
    .result_flags      (result_flags[6]),
    .ret_valid         (ret_valid[6]),
    .ret_eviction      (ret_eviction[6]),
    .ret_probe         (ret_probe[6]),
    .ret_presence      (ret_presence[6]),
    .ret_error         (ret_error[6]),
    .ret_block         (ret_block[6]),
    .ret_partition     (ret_partition[6]),
    .error_valid       (error_valid[6]),
    .error_way         (error_way[6]),
    .error_set         (error_set[6]),
    .corrected_valid   (corrected_valid[6]),
    .inject_done       (inject_done[6]),
    .fill_way          (fill_way[6]),
    .fill_evict        (fill_evict[6])
  );

  gfd_bank u_bank7 (
    .clk               (clk),
    .rst_n             (bank_rst_n[7]),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in[15:14]),
    .scan_out          (bank_scan_out[7]),
    .slot_valid        (slot_valid[7]),
    .slot_kind         (slot_kind[7]),
    .slot_port         (slot_port[7]),
    .slot_host         (slot_host[7]),
    .slot_opcode       (slot_opcode[7]),
    .slot_shared       (slot_shared[7]),
    .slot_region       (slot_region[7]),
    .slot_block        (slot_block[7]),
    .slot_partition    (slot_partition[7]),
    .slot_probe        (slot_probe[7]),
    .verdict_valid     (verdict_valid),
    .verdict_probe     (verdict_probe),
    .verdict_grant     (verdict_grant),
    .evict_credit      (evict_credit[7]),
    .inject_valid      (inject_valid[7]),
    .inject_double     (inject_double),
    .inject_bit_a      (inject_bit_a),
    .inject_bit_b      (inject_bit_b),
    .verdict_out_valid (verdict_out_valid[7]),
    .verdict_out_probe (verdict_out_probe[7]),
    .verdict_out_grant (verdict_out_grant[7]),
    .table_rdata_valid (table_out_valid[7]),
    .table_rdata       (table_out_data[7]),
    .result_valid      (result_valid[7]),
    .result_port       (result_port[7]),
    .result_grant      (result_grant[7]),
    .result_flags      (result_flags[7]),
    .ret_valid         (ret_valid[7]),
    .ret_eviction      (ret_eviction[7]),
    .ret_probe         (ret_probe[7]),
    .ret_presence      (ret_presence[7]),
    .ret_error         (ret_error[7]),
    .ret_block         (ret_block[7]),
    .ret_partition     (ret_partition[7]),
    .error_valid       (error_valid[7]),
    .error_way         (error_way[7]),
    .error_set         (error_set[7]),
    .corrected_valid   (corrected_valid[7]),
    .inject_done       (inject_done[7]),
    .fill_way          (fill_way[7]),
    .fill_evict        (fill_evict[7])
  );
  // bank returns
  for (genvar b = 0; b < 8; b++) begin : g_return
    gfd_spine_return #(.HOP_STAGES(HOP_STAGES)) u_return (
      .clk                (clk),
      .rst_n              (top_rst_n),
      .result_valid       (result_valid[b]),
      .result_port        (result_port[b]),
      .result_grant       (result_grant[b]),
      .result_flags       (result_flags[b]),
      .ret_valid          (ret_valid[b]),
      .ret_eviction       (ret_eviction[b]),
      .ret_probe          (ret_probe[b]),
      .ret_presence       (ret_presence[b]),
      .ret_error          (ret_error[b]),
      .error_valid        (error_valid[b]),
      .error_way          (error_way[b]),
      .error_set          (error_set[b]),
      .corrected_valid    (corrected_valid[b]),
      .inject_done        (inject_done[b]),
      .fill_way           (fill_way[b]),
      .fill_evict         (fill_evict[b]),
      .east_valid         (east_valid[b]),
      .east_port          (east_port[b]),
      .east_grant         (east_grant[b]),
      .east_flags         (east_flags[b]),
      .answer_valid       (answer_valid[b]),
      .answer_probe       (answer_probe[b]),
      .answer_presence    (answer_presence[b]),
      .answer_error       (answer_error[b]),
      .logged_error       (logged_error[b]),
      .logged_way         (logged_way[b]),
      .logged_set         (logged_set[b]),
      .logged_corrected   (logged_corrected[b]),
      .logged_inject_done (logged_inject_done[b]),
      .report_way         (report_way[b]),
      .report_evict       (report_evict[b])
    );

    assign evict_valid[b] = ret_valid[b] && ret_eviction[b];
  end

  // verdict and table read registers; at most one bank is valid in a cycle, so the inputs are ORed
  always_comb begin
    verdict_merged = '0;
    table_merged   = '0;
    for (int b = 0; b < 8; b++) begin
      verdict_merged = verdict_merged | ({5{verdict_out_valid[b]}} & {1'b1, verdict_out_probe[b], verdict_out_grant[b]});
      table_merged   = table_merged | ({33{table_out_valid[b]}} & {1'b1, table_out_data[b]});
    end
  end

  always_ff @(posedge clk) begin
    if (!top_rst_n) begin
      verdict_valid     <= 1'b0;
      table_rdata_valid <= 1'b0;
    end else begin
      verdict_valid     <= verdict_merged[4];
      table_rdata_valid <= table_merged[32];
    end
  end

  always_ff @(posedge clk) begin
    verdict_probe <= verdict_merged[3:1];
    verdict_grant <= verdict_merged[0];
    table_rdata   <= table_merged[31:0];
  end

  // checks start once a reset has acted, since every register starts unknown
  // a random start can give the reset pipeline a short low pulse ahead of the
  // real reset, so the checks arm only on the fourth cycle in a row in reset
  logic [2:0] reset_cycles = 3'd0;
  logic       reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (top_rst_n) begin
      reset_cycles <= 3'd0;
    end else if (reset_cycles != 3'd4) begin
      reset_cycles <= reset_cycles + 3'd1;
    end
    if (!top_rst_n && reset_cycles == 3'd3) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (top_rst_n && reset_seen) begin
      assert ($countones({verdict_out_valid[0], verdict_out_valid[1], verdict_out_valid[2], verdict_out_valid[3],
                          verdict_out_valid[4], verdict_out_valid[5], verdict_out_valid[6], verdict_out_valid[7]}) <= 1)
        else $error("more than one verdict in a cycle");
    end
  end

  // context lines and result ports at the east edge
  for (genvar p = 0; p < 4; p++) begin : g_result
    logic        line_valid;
    logic [86:0] line_data;

    gfd_context_line #(.WIDTH(87), .STAGES(CONTEXT_STAGES)) u_context (
      .clk       (clk),
      .rst_n     (top_rst_n),
      .scan_en   (scan_en),
      .in_valid  (grant[p]),
      .in_data   ({req_code[p], req_host[p], req_spid[p], req_opcode[p], grant_probe[p],
                   req_dpa[p], req_partition[p], req_tag[p]}),
      .out_valid (line_valid),
      .out_data  (line_data)
    );

    gfd_result_port #(.PORT(p)) u_result (
      .clk           (clk),
      .rst_n         (top_rst_n),
      .scan_en       (scan_en),
      .context_valid (line_valid),
      .context_data  (line_data),
      .bank_valid    (east_valid),
      .bank_port     (east_port),
      .bank_grant    (east_grant),
      .bank_flags    (east_flags),
      .res_ready     (res_ready[p]),
      .res_valid     (res_valid[p]),
      .res_dpa       (res_dpa[p]),
      .res_partition (res_partition[p]),
      .res_tag       (res_tag[p]),
      .res_status    (res_status[p]),
      .credit_return (credit_east[p])
    );
  end

  // credits cross the spine back to the arbiter
  always_ff @(posedge clk) begin
    if (!top_rst_n) begin
      for (int p = 0; p < 4; p++) begin
        credit_west[p] <= 1'b0;
      end
    end else begin
      for (int p = 0; p < 4; p++) begin
        credit_west[p] <= credit_east[p];
      end
    end
  end

  assign res_ready[0]  = res0_ready;
  assign res0_valid     = res_valid[0];
  assign res0_dpa       = res_dpa[0];
  assign res0_partition = res_partition[0];
  assign res0_tag       = res_tag[0];
  assign res0_status    = res_status[0];

  assign res_ready[1]  = res1_ready;
  assign res1_valid     = res_valid[1];
  assign res1_dpa       = res_dpa[1];
  assign res1_partition = res_partition[1];
  assign res1_tag       = res_tag[1];
  assign res1_status    = res_status[1];

  assign res_ready[2]  = res2_ready;
  assign res2_valid     = res_valid[2];
  assign res2_dpa       = res_dpa[2];
  assign res2_partition = res_partition[2];
  assign res2_tag       = res_tag[2];
  assign res2_status    = res_status[2];

  assign res_ready[3]  = res3_ready;
  assign res3_valid     = res_valid[3];
  assign res3_dpa       = res_dpa[3];
  assign res3_partition = res_partition[3];
  assign res3_tag       = res_tag[3];
  assign res3_status    = res_status[3];

  // probe merge
  gfd_probe_merge u_probe_merge (
    .clk               (clk),
    .rst_n             (top_rst_n),
    .scan_en           (scan_en),
    .alloc             (probe_alloc),
    .alloc_number      (probe_number),
    .alloc_block       (pick_block),
    .alloc_partition   (pick_partition),
    .alloc_tag         (req_tag[probe_port]),
    .alloc_spid        (req_spid[probe_port]),
    .alloc_host        (pick_host),
    .issue_number      (issue_number),
    .issue_host        (issue_host),
    .issue_block       (issue_block),
    .issue_partition   (issue_partition),
    .verdict_valid     (verdict_valid),
    .verdict_probe     (verdict_probe),
    .verdict_grant     (verdict_grant),
    .answer_valid      (answer_valid),
    .answer_probe      (answer_probe),
    .answer_presence   (answer_presence),
    .answer_error      (answer_error),
    .message_valid     (message_valid),
    .message_block     (message_block),
    .message_mask      (message_mask),
    .message_tag       (message_tag),
    .message_spid      (message_spid),
    .message_host      (message_host),
    .message_partition (message_partition),
    .message_kind      (message_kind),
    .message_take      (message_take),
    .probe_dropped     (probe_dropped)
  );

  // invalidation arbiter and output queue
  gfd_inv_arbiter u_inv_arbiter (
    .clk               (clk),
    .rst_n             (top_rst_n),
    .scan_en           (scan_en),
    .evict_valid       (evict_valid),
    .evict_block       (ret_block),
    .evict_presence    (ret_presence),
    .evict_partition   (ret_partition),
    .message_valid     (message_valid),
    .message_block     (message_block),
    .message_mask      (message_mask),
    .message_tag       (message_tag),
    .message_spid      (message_spid),
    .message_host      (message_host),
    .message_partition (message_partition),
    .message_kind      (message_kind),
    .message_take      (message_take),
    .message_left      (message_left),
    .evict_credit      (evict_credit),
    .inv_ready         (inv_ready),
    .inv_valid         (inv_valid),
    .inv_block         (inv_block),
    .inv_mask          (inv_mask),
    .inv_tag           (inv_tag),
    .inv_spid          (inv_spid),
    .inv_host          (inv_host),
    .inv_partition     (inv_partition),
    .inv_kind          (inv_kind)
  );

  // configuration
  gfd_apb_interface u_apb (
    .pclk          (pclk),
    .prst_n        (prst_n),
    .apb_addr      (apb_addr[15:2]),
    .apb_sel       (apb_sel),
    .apb_enable    (apb_enable),
    .apb_write     (apb_write),
    .apb_wdata     (apb_wdata),
    .apb_rdata     (apb_rdata),
    .apb_ready     (apb_ready),
    .apb_slverr    (apb_slverr),
    .request       (request),
    .request_addr  (request_addr),
    .request_write (request_write),
    .request_wdata (request_wdata),
    .core_ack      (core_ack),
    .core_seen     (core_seen),
    .core_up       (core_up),
    .core_rdata    (core_rdata),
    .core_error    (core_error)
  );

  gfd_config_control #(.HOP_STAGES(HOP_STAGES), .DIR_WAYS(DIR_WAYS)) u_config (
    .clk               (clk),
    .rst_n             (top_rst_n),
    .request           (request),
    .request_addr      (request_addr),
    .request_write     (request_write),
    .request_wdata     (request_wdata),
    .core_ack          (core_ack),
    .core_seen         (core_seen),
    .core_up           (core_up),
    .core_rdata        (core_rdata),
    .core_error        (core_error),
    .traffic_idle      (traffic_idle),
    .open              (open),
    .sweep             (sweep),
    .sweep_row         (sweep_row),
    .table_slot        (table_slot),
    .table_bank        (table_bank),
    .table_write       (table_write),
    .table_row         (table_row),
    .table_word        (table_word),
    .table_data        (table_data),
    .table_rdata_valid (table_rdata_valid),
    .table_rdata       (table_rdata),
    .source_write      (source_write),
    .source_index      (source_index),
    .source_rdata      (source_rdata),
    .range_write       (range_write),
    .range_decoder     (range_decoder),
    .range_field       (range_field),
    .range_rdata       (range_rdata),
    .status_write      (status_write),
    .inject_write      (inject_write),
    .error_status      (error_status),
    .error_counts      (error_counts),
    .inject_rdata      (inject_rdata)
  );

  gfd_error_log u_error_log (
    .clk             (clk),
    .rst_n           (top_rst_n),
    .error_valid     (logged_error),
    .error_way       (logged_way),
    .error_set       (logged_set),
    .corrected_valid (logged_corrected),
    .inject_done     (logged_inject_done),
    .status_write    (status_write),
    .inject_write    (inject_write),
    .write_data      (table_data[21:0]),
    .status          (error_status),
    .counts          (error_counts),
    .inject          (inject_rdata),
    .inject_valid    (inject_valid),
    .inject_double   (inject_double),
    .inject_bit_a    (inject_bit_a),
    .inject_bit_b    (inject_bit_b)
  );

  // the flow stitches the chains and gates their outputs
  assign scan_out = '0;

  logic unused_inputs;
  assign unused_inputs = ^{scan_in[19:16], apb_addr[1:0],
                           bank_scan_out[0], bank_scan_out[1], bank_scan_out[2], bank_scan_out[3],
                           bank_scan_out[4], bank_scan_out[5], bank_scan_out[6], bank_scan_out[7]};

endmodule
