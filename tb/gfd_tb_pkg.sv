package gfd_tb_pkg;

  localparam int PORTS = 4;
  localparam int BANKS = 8;
  localparam int HOSTS = 32;
  localparam int SETS = 256;
  localparam int MAX_WAYS = 6;

  // opcodes
  localparam bit [3:0] OP_READ = 4'd0;
  localparam bit [3:0] OP_OWN = 4'd1;
  localparam bit [3:0] OP_WRITE = 4'd2;
  localparam bit [3:0] OP_RELEASE = 4'd3;

  // result codes
  localparam bit [3:0] CODE_OK = 4'd0;
  localparam bit [3:0] CODE_DENIED = 4'd1;
  localparam bit [3:0] CODE_NO_HOST = 4'd2;
  localparam bit [3:0] CODE_NO_RANGE = 4'd3;
  localparam bit [3:0] CODE_OUT_OF_POOL = 4'd4;
  localparam bit [3:0] CODE_BAD_OPCODE = 4'd5;

  // invalidation kinds
  localparam bit [2:0] KIND_PROBE = 3'd1;
  localparam bit [2:0] KIND_EVICT = 3'd2;
  localparam bit [2:0] KIND_PROBE_UNC = 3'd5;

  // flag positions in status[11:4]
  localparam int F_SHR = 0;
  localparam int F_HIT = 1;
  localparam int F_ALC = 2;
  localparam int F_EVC = 3;
  localparam int F_COR = 4;
  localparam int F_UNC = 5;
  localparam int F_INV = 6;
  localparam int F_FUL = 7;

  // registers
  localparam bit [15:0] REG_INFO = 16'h0000;
  localparam bit [15:0] REG_ERR_STATUS = 16'h0010;
  localparam bit [15:0] REG_ERR_COUNT = 16'h0014;
  localparam bit [15:0] REG_INJECT = 16'h0020;

  localparam int DEC_BASE = 0;
  localparam int DEC_LIMIT = 1;
  localparam int DEC_OFFSET = 2;
  localparam int DEC_CONTROL = 3;

  // run state shared by the bench modules
  longint cycle = 0;
  bit trace = 0;
  int errors = 0;
  int error_limit = 2000;
  int error_kinds[string];

  // the first errors are printed in full, later ones only when their kind is new
  function automatic void fail(string text, string kind = "");
    if (kind == "")
      kind = text;
    errors++;
    if (errors <= 20 || !error_kinds.exists(kind))
      $display("ERROR cycle %0d: %s", cycle, text);
    if (error_kinds.exists(kind))
      error_kinds[kind]++;
    else
      error_kinds[kind] = 1;
    if (errors >= error_limit) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void error_summary();
    foreach (error_kinds[kind])
      if (error_kinds[kind] > 1)
        $display("ERROR summary: %0d times: %s", error_kinds[kind], kind);
  endfunction

  function automatic void note(string text);
    $display("NOTE cycle %0d: %s", cycle, text);
  endfunction

  function automatic bit [15:0] reg_source_id(int index);
    return 16'h0100 + 16'(4 * index);
  endfunction

  function automatic bit [15:0] reg_decoder(int decoder, int field);
    return 16'h0200 + 16'(16 * decoder + 4 * field);
  endfunction

  function automatic bit [15:0] reg_grant(int bank, int row, int word);
    return 16'h8000 | 16'(bank << 12) | 16'(row << 4) | 16'(word << 2);
  endfunction

  function automatic bit [7:0] set_of_address(bit [55:0] address);
    return address[15:8] ^ address[23:16];
  endfunction

  // host address of a block: host region, eleven free tag bits, the wanted set and a byte
  function automatic bit [55:0] block_address(bit [28:0] host_region, bit [10:0] low_tag, bit [7:0] set, bit [7:0] byte_offset = 8'h00);
    bit [26:0] low;
    low[26:16] = low_tag;
    low[15:8] = set ^ low_tag[7:0];
    low[7:0] = byte_offset;
    return {host_region, low};
  endfunction

  function automatic string flag_names(bit [7:0] flags);
    string text = "";
    string names[8] = '{"SHR", "HIT", "ALC", "EVC", "COR", "UNC", "INV", "FUL"};
    for (int i = 0; i < 8; i++)
      if (flags[i])
        text = {text, (text == "") ? "" : "+", names[i]};
    return (text == "") ? "none" : text;
  endfunction

  typedef class gfd_request;

  class gfd_message;
    bit [2:0] kind;
    bit [31:0] block;
    bit [31:0] mask;
    bit [15:0] tag;
    bit [11:0] spid;
    bit [4:0] host;
    bit [3:0] partition;
    longint seen_cycle = -1;
    longint made_cycle;
    int bank;
    int made_index;
    longint cause_accept;
    longint cause_result;
    gfd_request rfo;

    function string text();
      return $sformatf("kind %0d block %08h mask %08h tag %04h spid %03h host %0d partition %0d",
                       kind, block, mask, tag, spid, host, partition);
    endfunction
  endclass

  class gfd_request;
    int id;
    int port;
    bit [55:0] address;
    bit [11:0] spid;
    bit [3:0] opcode;
    bit [15:0] tag;
    int idle = 0;
    int race = 0;
    bit counted = 0;

    // acceptance and decode
    longint accept_cycle = -1;
    realtime accept_time;
    bit [3:0] code;
    bit host_found;
    bit [4:0] host;
    bit decoder_found;
    int decoder;
    bit [39:0] dpa;
    bit [3:0] partition;
    bit shared;
    bit granted;

    // result
    bit result_seen = 0;
    longint result_cycle = -1;
    bit [35:0] status = 0;
    longint low_ready_before = -1;

    // probe message of a granted read for ownership
    bit probe_expected = 0;
    bit probe_matched = 0;
    gfd_message probe;

    function bit [31:0] block();
      return dpa[39:8];
    endfunction

    function bit [7:0] set();
      return set_of_address(address);
    endfunction

    function int bank();
      return int'(host[4:2]);
    endfunction

    function bit reaches_bank();
      return code == CODE_OK || code == CODE_DENIED;
    endfunction

    function string text();
      return $sformatf("port %0d tag %04h addr %014h spid %03h op %0d (accepted cycle %0d)",
                       port, tag, address, spid, opcode, accept_cycle);
    endfunction
  endclass

  class gfd_apb_op;
    bit write;
    bit [15:0] address;
    bit [31:0] wdata;
    bit [31:0] rdata;
    bit slverr = 0;
    bit done = 0;
    bit dropped = 0;
    bit check = 1;
    bit record_only = 0;
    longint start_cycle;
    realtime start_time;
    longint done_cycle;
    realtime done_time;
  endclass

  // cycle counts of one kind of output
  class gfd_latency;
    int count = 0;
    longint sum = 0;
    int low = -1;
    int high = -1;

    function void add(int cycles);
      if (count == 0 || cycles < low)
        low = cycles;
      if (count == 0 || cycles > high)
        high = cycles;
      sum += cycles;
      count++;
    endfunction

    function string text();
      if (count == 0)
        return "0 min - mean - max -";
      return $sformatf("%0d min %0d mean %0.2f max %0d", count, low, real'(sum) / count, high);
    endfunction
  endclass

endpackage
