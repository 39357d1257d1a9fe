// four-state model of the kit's fakeram_256x64 whose writes replace the word
module fakeram_256x64 (
  output logic [63:0]   rd_out,
  input  logic [7:0]    addr_in,
  input  logic          we_in,
  input  logic [63:0]   wd_in,
  input  logic          clk,
  input  logic          ce_in
);

  logic [63:0] memory [256];

  // an unknown enable, write or address spoils what it could have written
  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= 'x;
    end else if ((ce_in !== 1'b1) || (we_in !== 1'b0 && we_in !== 1'b1) || $isunknown(addr_in)) begin
      rd_out <= 'x;
      if (we_in !== 1'b0) begin
        if ($isunknown(addr_in)) begin
          for (int i = 0; i < 256; i++) begin
            memory[i] <= 'x;
          end
        end else begin
          memory[addr_in] <= 'x;
        end
      end
    end else begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end
  end

endmodule
