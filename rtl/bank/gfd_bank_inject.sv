module gfd_bank_inject
  import gfd_bank_pkg::*;
#(
  parameter int DIR_WAYS = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 inject_valid,
  input  logic                 inject_double,
  input  logic [5:0]           inject_bit_a,
  input  logic [5:0]           inject_bit_b,

  input  logic [DIR_WAYS-1:0]  drain,
  output logic [DIR_WAYS-1:0]  inject_way,
  output logic [CODE_BITS-1:0] inject_mask,
  output logic                 inject_done
);

  logic       armed;
  logic       double;
  logic [5:0] bit_a;
  logic [5:0] bit_b;
  logic       applied;

  always_ff @(posedge clk) begin
    if (inject_valid) begin
      double <= inject_double;
      bit_a  <= inject_bit_a;
      bit_b  <= inject_bit_b;
    end
  end

  // the lowest way that drains takes the flip
  always_comb begin
    for (int w = 0; w < DIR_WAYS; w++) begin
      inject_way[w] = armed && drain[w];
      for (int v = 0; v < DIR_WAYS; v++) begin
        inject_way[w] = inject_way[w] && !((v < w) && drain[v]);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < CODE_BITS; i++) begin
      inject_mask[i] = (bit_a == 6'(i)) || (double && (bit_b == 6'(i)));
    end
  end

  assign applied = armed && (|drain);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed       <= 1'b0;
      inject_done <= 1'b0;
    end else begin
      armed       <= inject_valid || (armed && !applied);
      inject_done <= applied;
    end
  end

endmodule
