module gfd_fabric_driver #(
  parameter int PORT = 0
) (
  input  logic        clk,
  output logic        valid,
  input  logic        ready,
  output logic [55:0] addr,
  output logic [11:0] spid,
  output logic [3:0]  opcode,
  output logic [15:0] tag
);

  import gfd_tb_pkg::*;
  import gfd_scoreboard_pkg::*;

  gfd_request current = null;

  initial begin
    valid = 0;
    addr = 0;
    spid = 0;
    opcode = 0;
    tag = 0;
  end

  always @(posedge clk) begin
    if (sb != null) begin
      if (valid)
        sb.offered[PORT]++;
      if (valid && ready && current != null) begin
        sb.on_accept(PORT, current);
        current = null;
      end

      if (current == null)
        current = sb.next_request(PORT);

      // idle cycles carry noise so that a port which ignores valid is caught
      if (current != null) begin
        valid <= 1;
        addr <= current.address;
        spid <= current.spid;
        opcode <= current.opcode;
        tag <= current.tag;
      end else begin
        valid <= 0;
        addr <= {$urandom, $urandom};
        spid <= 12'($urandom);
        opcode <= 4'($urandom);
        tag <= 16'($urandom);
      end
    end
  end

endmodule
