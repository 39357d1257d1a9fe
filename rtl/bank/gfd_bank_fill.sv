module gfd_bank_fill #(
  parameter int DIR_WAYS = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [DIR_WAYS-1:0][4:0] way_occupancy,
  input  logic [3:0]               evict_occupancy,
  output logic [4:0]               fill_way,
  output logic [3:0]               fill_evict
);

  logic [7:0][4:0] level_0;
  logic [3:0][4:0] level_1;
  logic [1:0][4:0] level_2;
  logic [4:0]      fullest;

  // balanced maximum over up to eight ways
  always_comb begin
    level_0 = '0;
    for (int w = 0; w < DIR_WAYS; w++) begin
      level_0[w] = way_occupancy[w];
    end
    for (int i = 0; i < 4; i++) begin
      level_1[i] = (level_0[2*i] > level_0[2*i+1]) ? level_0[2*i] : level_0[2*i+1];
    end
    for (int i = 0; i < 2; i++) begin
      level_2[i] = (level_1[2*i] > level_1[2*i+1]) ? level_1[2*i] : level_1[2*i+1];
    end
    fullest = (level_2[0] > level_2[1]) ? level_2[0] : level_2[1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_way   <= '0;
      fill_evict <= '0;
    end else begin
      fill_way   <= fullest;
      fill_evict <= evict_occupancy;
    end
  end

endmodule
