module gfd_bank
  import gfd_bank_pkg::*;
#(
  parameter int DIR_WAYS = gfd_bank_pkg::DIRECTORY_WAYS
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic        scan_mode,
  input  logic [1:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0]  scan_out,
  input  logic        slot_valid,
  input  logic [1:0]  slot_kind,
  input  logic [1:0]  slot_port,
  input  logic [1:0]  slot_host,
  input  logic [1:0]  slot_opcode,
  input  logic        slot_shared,
  input  logic [11:0] slot_region,
  input  logic [31:0] slot_block,
  input  logic [3:0]  slot_partition,
  input  logic [2:0]  slot_probe,
  input  logic        verdict_valid,
  input  logic [2:0]  verdict_probe,
  input  logic        verdict_grant,
  input  logic        evict_credit,
  input  logic        inject_valid,
  input  logic        inject_double,
  input  logic [5:0]  inject_bit_a,
  input  logic [5:0]  inject_bit_b,
  output logic        verdict_out_valid,
  output logic [2:0]  verdict_out_probe,
  output logic        verdict_out_grant,
  output logic        table_rdata_valid,
  output logic [31:0] table_rdata,
  output logic        result_valid,
  output logic [1:0]  result_port,
  output logic        result_grant,
  output logic [7:0]  result_flags,
  output logic        ret_valid,
  output logic        ret_eviction,
  output logic [2:0]  ret_probe,
  output logic [3:0]  ret_presence,
  output logic        ret_error,
  output logic [31:0] ret_block,
  output logic [3:0]  ret_partition,
  output logic        error_valid,
  output logic [2:0]  error_way,
  output logic [7:0]  error_set,
  output logic        corrected_valid,
  output logic        inject_done,
  output logic [4:0]  fill_way,
  output logic [3:0]  fill_evict
);

  logic                               grant_read_0;
  logic                               init_0;
  logic [7:0]                         row_0;
  logic                               grant_read_1;
  logic                               lookup_1;
  logic                               init_1;
  logic [7:0]                         set_1;
  logic                               lookup_2;
  logic                               request_2;
  logic                               table_2;
  logic [1:0]                         host_2;
  logic [1:0]                         opcode_2;
  logic                               shared_2;
  logic [11:0]                        region_2;
  logic [31:0]                        block_2;
  logic                               grant_3;
  logic [2:0]                         probe_number_3;
  logic [7:0]                         set_4;
  logic [23:0]                        tag_4;
  logic                               ahead_same_set_4;
  logic                               request_5;
  logic                               probe_5;
  logic                               lookup_5;
  logic [1:0]                         port_5;
  logic [1:0]                         host_5;
  logic [1:0]                         opcode_5;
  logic                               shared_5;
  logic [7:0]                         set_5;
  logic [23:0]                        tag_5;
  logic [3:0]                         partition_5;
  logic [2:0]                         probe_number_5;
  logic                               grant_5;
  logic                               ahead_same_set_5;
  logic                               ahead_same_tag_5;
  logic                               probe_grant_5;
  logic [DIR_WAYS-1:0][WORD_BITS-1:0] word_5;
  logic [DIR_WAYS-1:0]                corrected_5;
  logic [DIR_WAYS-1:0]                uncorrectable_5;
  logic [DIR_WAYS-1:0]                match_5;
  logic [DIR_WAYS-1:0]                push_6;
  logic [DIR_WAYS-1:0][WORD_BITS-1:0] word_6;
  logic [7:0]                         set_6;
  logic                               answer_6;
  logic [2:0]                         answer_probe_6;
  logic [3:0]                         answer_presence_6;
  logic                               answer_error_6;
  logic                               evict_6;
  logic [31:0]                        evict_block_6;
  logic [3:0]                         evict_partition_6;
  logic [3:0]                         evict_presence_6;
  logic [DIR_WAYS-1:0]                drain;
  logic [DIR_WAYS-1:0]                inject_way;
  logic [CODE_BITS-1:0]               inject_mask;
  logic [DIR_WAYS-1:0][4:0]           way_occupancy;
  logic [3:0]                         evict_occupancy;

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // slot pipeline
  gfd_bank_slot u_slot (
    .clk              (clk),
    .rst_n            (rst_n),
    .slot_valid       (slot_valid),
    .slot_kind        (slot_kind),
    .slot_port        (slot_port),
    .slot_host        (slot_host),
    .slot_opcode      (slot_opcode),
    .slot_shared      (slot_shared),
    .slot_region      (slot_region),
    .slot_block       (slot_block),
    .slot_partition   (slot_partition),
    .slot_probe       (slot_probe),
    .grant_read_0     (grant_read_0),
    .init_0           (init_0),
    .row_0            (row_0),
    .grant_read_1     (grant_read_1),
    .lookup_1         (lookup_1),
    .init_1           (init_1),
    .set_1            (set_1),
    .lookup_2         (lookup_2),
    .request_2        (request_2),
    .table_2          (table_2),
    .host_2           (host_2),
    .opcode_2         (opcode_2),
    .shared_2         (shared_2),
    .region_2         (region_2),
    .block_2          (block_2),
    .grant_3          (grant_3),
    .probe_number_3   (probe_number_3),
    .set_4            (set_4),
    .tag_4            (tag_4),
    .ahead_same_set_4 (ahead_same_set_4),
    .request_5        (request_5),
    .probe_5          (probe_5),
    .lookup_5         (lookup_5),
    .port_5           (port_5),
    .host_5           (host_5),
    .opcode_5         (opcode_5),
    .shared_5         (shared_5),
    .set_5            (set_5),
    .tag_5            (tag_5),
    .partition_5      (partition_5),
    .probe_number_5   (probe_number_5),
    .grant_5          (grant_5),
    .ahead_same_set_5 (ahead_same_set_5),
    .ahead_same_tag_5 (ahead_same_tag_5)
  );

  // grant lookup and table access
  gfd_bank_grant u_grant (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .grant_read_0      (grant_read_0),
    .init_0            (init_0),
    .row_0             (row_0),
    .grant_read_1      (grant_read_1),
    .request_2         (request_2),
    .table_2           (table_2),
    .host_2            (host_2),
    .opcode_2          (opcode_2),
    .shared_2          (shared_2),
    .region_2          (region_2),
    .block_2           (block_2),
    .grant_3           (grant_3),
    .verdict_out_valid (verdict_out_valid),
    .table_rdata_valid (table_rdata_valid),
    .table_rdata       (table_rdata)
  );

  assign verdict_out_probe = probe_number_3;
  assign verdict_out_grant = grant_3;

  // directory ways
  for (genvar w = 0; w < DIR_WAYS; w++) begin : g_way
    gfd_bank_way u_way (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .lookup_1         (lookup_1),
      .init_1           (init_1),
      .address_1        (set_1),
      .lookup_2         (lookup_2),
      .set_4            (set_4),
      .tag_4            (tag_4),
      .ahead_same_set_4 (ahead_same_set_4),
      .push_6           (push_6[w]),
      .set_6            (set_6),
      .word_6           (word_6[w]),
      .inject           (inject_way[w]),
      .inject_mask      (inject_mask),
      .drain            (drain[w]),
      .word_5           (word_5[w]),
      .corrected_5      (corrected_5[w]),
      .uncorrectable_5  (uncorrectable_5[w]),
      .match_5          (match_5[w]),
      .occupancy        (way_occupancy[w])
    );
  end

  // error injection
  gfd_bank_inject #(
    .DIR_WAYS (DIR_WAYS)
  ) u_inject (
    .clk           (clk),
    .rst_n         (rst_n),
    .inject_valid  (inject_valid),
    .inject_double (inject_double),
    .inject_bit_a  (inject_bit_a),
    .inject_bit_b  (inject_bit_b),
    .drain         (drain),
    .inject_way    (inject_way),
    .inject_mask   (inject_mask),
    .inject_done   (inject_done)
  );

  // verdicts of outstanding probes
  gfd_bank_verdict u_verdict (
    .clk           (clk),
    .rst_n         (rst_n),
    .verdict_valid (verdict_valid),
    .verdict_probe (verdict_probe),
    .verdict_grant (verdict_grant),
    .probe_number  (probe_number_5),
    .probe_grant   (probe_grant_5)
  );

  // decision
  gfd_bank_decision #(
    .DIR_WAYS (DIR_WAYS)
  ) u_decision (
    .clk               (clk),
    .rst_n             (rst_n),
    .request_5         (request_5),
    .probe_5           (probe_5),
    .lookup_5          (lookup_5),
    .port_5            (port_5),
    .host_5            (host_5),
    .opcode_5          (opcode_5),
    .shared_5          (shared_5),
    .set_5             (set_5),
    .tag_5             (tag_5),
    .partition_5       (partition_5),
    .probe_number_5    (probe_number_5),
    .grant_5           (grant_5),
    .ahead_same_set_5  (ahead_same_set_5),
    .ahead_same_tag_5  (ahead_same_tag_5),
    .probe_grant_5     (probe_grant_5),
    .word_5            (word_5),
    .corrected_5       (corrected_5),
    .uncorrectable_5   (uncorrectable_5),
    .match_5           (match_5),
    .push_6            (push_6),
    .word_6            (word_6),
    .set_6             (set_6),
    .result_valid      (result_valid),
    .result_port       (result_port),
    .result_grant      (result_grant),
    .result_flags      (result_flags),
    .error_valid       (error_valid),
    .error_way         (error_way),
    .corrected_valid   (corrected_valid),
    .answer_6          (answer_6),
    .answer_probe_6    (answer_probe_6),
    .answer_presence_6 (answer_presence_6),
    .answer_error_6    (answer_error_6),
    .evict_6           (evict_6),
    .evict_block_6     (evict_block_6),
    .evict_partition_6 (evict_partition_6),
    .evict_presence_6  (evict_presence_6)
  );

  assign error_set = set_6;

  // eviction and answer queues
  gfd_bank_return u_return (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .answer_6          (answer_6),
    .answer_probe_6    (answer_probe_6),
    .answer_presence_6 (answer_presence_6),
    .answer_error_6    (answer_error_6),
    .evict_6           (evict_6),
    .evict_block_6     (evict_block_6),
    .evict_partition_6 (evict_partition_6),
    .evict_presence_6  (evict_presence_6),
    .evict_credit      (evict_credit),
    .ret_valid         (ret_valid),
    .ret_eviction      (ret_eviction),
    .ret_probe         (ret_probe),
    .ret_presence      (ret_presence),
    .ret_error         (ret_error),
    .ret_block         (ret_block),
    .ret_partition     (ret_partition),
    .evict_occupancy   (evict_occupancy)
  );

  // occupancy report; fill_way and fill_evict in cycle t hold the occupancies of cycle t-1, which
  // count the entries of every slot that was on the slot inputs in cycle t-9 or earlier
  gfd_bank_fill #(
    .DIR_WAYS (DIR_WAYS)
  ) u_fill (
    .clk             (clk),
    .rst_n           (rst_n),
    .way_occupancy   (way_occupancy),
    .evict_occupancy (evict_occupancy),
    .fill_way        (fill_way),
    .fill_evict      (fill_evict)
  );

endmodule
