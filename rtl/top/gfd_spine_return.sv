module gfd_spine_return #(
  parameter int HOP_STAGES = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        result_valid,
  input  logic [1:0]  result_port,
  input  logic        result_grant,
  input  logic [7:0]  result_flags,
  input  logic        ret_valid,
  input  logic        ret_eviction,
  input  logic [2:0]  ret_probe,
  input  logic [3:0]  ret_presence,
  input  logic        ret_error,
  input  logic        error_valid,
  input  logic [2:0]  error_way,
  input  logic [7:0]  error_set,
  input  logic        corrected_valid,
  input  logic        inject_done,
  input  logic [4:0]  fill_way,
  input  logic [3:0]  fill_evict,
  output logic        east_valid,
  output logic [1:0]  east_port,
  output logic        east_grant,
  output logic [7:0]  east_flags,
  output logic        answer_valid,
  output logic [2:0]  answer_probe,
  output logic [3:0]  answer_presence,
  output logic        answer_error,
  output logic        logged_error,
  output logic [2:0]  logged_way,
  output logic [7:0]  logged_set,
  output logic        logged_corrected,
  output logic        logged_inject_done,
  output logic [4:0]  report_way,
  output logic [3:0]  report_evict
);

  logic [11:0] result_stage [HOP_STAGES + 1];

  // extra spine stages on the result side, matching those on the request side
  assign result_stage[0] = {result_valid, result_port, result_grant, result_flags};

  for (genvar s = 1; s <= HOP_STAGES; s++) begin : g_hop
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        result_stage[s] <= '0;
      end else begin
        result_stage[s] <= result_stage[s-1];
      end
    end
  end

  assign {east_valid, east_port, east_grant, east_flags} = result_stage[HOP_STAGES];

  // west-end registers for answers, reports and errors
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_valid       <= 1'b0;
      logged_error       <= 1'b0;
      logged_corrected   <= 1'b0;
      logged_inject_done <= 1'b0;
      report_way         <= '0;
      report_evict       <= '0;
    end else begin
      answer_valid       <= ret_valid && !ret_eviction;
      logged_error       <= error_valid;
      logged_corrected   <= corrected_valid;
      logged_inject_done <= inject_done;
      report_way         <= fill_way;
      report_evict       <= fill_evict;
    end
  end

  always_ff @(posedge clk) begin
    answer_probe    <= ret_probe;
    answer_presence <= ret_presence;
    answer_error    <= ret_error;
    logged_way      <= error_way;
    logged_set      <= error_set;
  end

endmodule
