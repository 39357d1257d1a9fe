module gfd_context_line #(
  parameter int WIDTH  = 8,
  parameter int STAGES = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  logic             stage_valid [STAGES];
  logic [WIDTH-1:0] stage_data  [STAGES];

  // each stage is clocked only when the stage before it holds a request
  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    logic             load_valid;
    logic [WIDTH-1:0] load_data;

    if (s == 0) begin : g_first
      assign load_valid = in_valid;
      assign load_data  = in_data;
    end else begin : g_next
      assign load_valid = stage_valid[s-1];
      assign load_data  = stage_data[s-1];
    end

    gfd_enable_register #(.WIDTH(WIDTH)) u_data (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (load_valid),
      .d       (load_data),
      .q       (stage_data[s])
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_valid[s] <= 1'b0;
      end else begin
        stage_valid[s] <= load_valid;
      end
    end
  end

  assign out_valid = stage_valid[STAGES-1];
  assign out_data  = stage_data[STAGES-1];

endmodule
