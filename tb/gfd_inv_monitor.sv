module gfd_inv_monitor (
  input  logic        clk,
  input  logic        valid,
  output logic        ready,
  input  logic [31:0] block,
  input  logic [31:0] mask,
  input  logic [15:0] tag,
  input  logic [11:0] spid,
  input  logic [4:0]  host,
  input  logic [3:0]  partition,
  input  logic [2:0]  kind
);

  import gfd_tb_pkg::*;
  import gfd_scoreboard_pkg::*;

  logic held = 0;
  logic [103:0] held_fields;

  initial ready = 1;

  // an offered message stays, unchanged, until it is taken
  always @(posedge clk) begin
    if (sb != null) begin
      if (held && sb.core_state == 0 && (!valid || {block, mask, tag, spid, host, partition, kind} != held_fields))
        fail("invalidation port withdrew or changed an offered message before its transfer");
      if (valid && ready)
        sb.on_inv(block, mask, tag, spid, host, partition, kind);
      held = valid && !ready;
      held_fields = {block, mask, tag, spid, host, partition, kind};
      ready <= sb.inv_ready();
    end
  end

endmodule
