module gfd_bank_verdict (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       verdict_valid,
  input  logic [2:0] verdict_probe,
  input  logic       verdict_grant,
  input  logic [2:0] probe_number,
  output logic       probe_grant
);

  logic [7:0] granted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted <= '0;
    end else if (verdict_valid) begin
      granted[verdict_probe] <= verdict_grant;
    end
  end

  assign probe_grant = granted[probe_number];

endmodule
