module gfd_result_monitor #(
  parameter int PORT = 0
) (
  input  logic        clk,
  input  logic        valid,
  output logic        ready,
  input  logic [39:0] dpa,
  input  logic [3:0]  partition,
  input  logic [15:0] tag,
  input  logic [35:0] status
);

  import gfd_tb_pkg::*;
  import gfd_scoreboard_pkg::*;

  logic held = 0;
  logic [95:0] held_fields;

  initial ready = 1;

  // an offered result stays, unchanged, until it is taken
  always @(posedge clk) begin
    if (sb != null) begin
      if (held && sb.core_state == 0 && (!valid || {dpa, partition, tag, status} != held_fields))
        fail($sformatf("result port %0d withdrew or changed an offered result before its transfer", PORT));
      if (valid && ready)
        sb.on_result(PORT, dpa, partition, tag, status);
      held = valid && !ready;
      held_fields = {dpa, partition, tag, status};
      ready <= sb.result_ready(PORT);
    end
  end

endmodule
