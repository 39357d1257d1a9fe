module gfd_source_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write,
  input  logic [4:0]  write_index,
  input  logic        write_valid,
  input  logic [11:0] write_spid,
  input  logic [4:0]  read_index,
  output logic [31:0] read_data,
  input  logic [11:0] search_spid [4],
  output logic        search_hit  [4],
  output logic [4:0]  search_host [4]
);

  logic        entry_valid [32];
  logic [11:0] entry_spid  [32];

  // table registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 32; i++) begin
        entry_valid[i] <= 1'b0;
        entry_spid[i]  <= '0;
      end
    end else if (write) begin
      entry_valid[write_index] <= write_valid;
      entry_spid[write_index]  <= write_spid;
    end
  end

  assign read_data = {entry_valid[read_index], 19'b0, entry_spid[read_index]};

  // four searches, lowest matching index wins
  for (genvar p = 0; p < 4; p++) begin : g_search
    logic [31:0] match;

    always_comb begin
      for (int i = 0; i < 32; i++) begin
        match[i] = entry_valid[i] && (entry_spid[i] == search_spid[p]);
      end
    end

    always_comb begin
      search_host[p] = '0;
      for (int i = 31; i >= 0; i--) begin
        if (match[i]) begin
          search_host[p] = 5'(i);
        end
      end
    end

    assign search_hit[p] = |match;
  end

endmodule
