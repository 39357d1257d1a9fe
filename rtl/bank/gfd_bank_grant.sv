module gfd_bank_grant (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        grant_read_0,
  input  logic        init_0,
  input  logic [7:0]  row_0,
  input  logic        grant_read_1,

  input  logic        request_2,
  input  logic        table_2,
  input  logic [1:0]  host_2,
  input  logic [1:0]  opcode_2,
  input  logic        shared_2,
  input  logic [11:0] region_2,
  input  logic [31:0] block_2,

  output logic        grant_3,
  output logic        verdict_out_valid,
  output logic        table_rdata_valid,
  output logic [31:0] table_rdata
);

  logic         table_write_2;
  logic         sram_enable;
  logic         sram_write;
  logic [7:0]   sram_address;
  logic [127:0] sram_wdata;
  logic [127:0] sram_rdata;
  logic         row_clk;
  logic [127:0] row;
  logic [127:0] written_row;
  logic [6:0]   bit_index;
  logic         read_grant;
  logic         write_grant;
  logic         grant_2;

  assign table_write_2 = table_2 && opcode_2[0];

  // sram port: lookup or table read at b0, initialization at b0, table write-back at b2
  assign sram_enable  = grant_read_0 || init_0 || table_write_2;
  assign sram_write   = init_0 || table_write_2;
  assign sram_address = table_write_2 ? region_2[11:4] : row_0;
  assign sram_wdata   = {128{table_write_2}} & written_row;

  gfd_sram_256x128 u_sram (
    .clk    (clk),
    .enable (sram_enable),
    .write  (sram_write),
    .addr   (sram_address),
    .wdata  (sram_wdata),
    .rdata  (sram_rdata)
  );

  // row register at the macro
  gfd_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (grant_read_1),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row <= sram_rdata;
  end

  // table read-modify-write of one word
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      written_row[32*w +: 32] = (region_2[1:0] == 2'(w)) ? block_2 : row[32*w +: 32];
    end
  end

  // grant bits of the host in the region
  assign bit_index   = {region_2[3:0], host_2, 1'b0};
  assign read_grant  = row[bit_index];
  assign write_grant = row[{region_2[3:0], host_2, 1'b1}];

  always_comb begin
    case (opcode_2)
      2'd0:    grant_2 = read_grant;
      2'd3:    grant_2 = read_grant || write_grant;
      default: grant_2 = write_grant;
    endcase
  end

  always_ff @(posedge clk) begin
    grant_3     <= request_2 && grant_2;
    table_rdata <= row[32*region_2[1:0] +: 32];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      verdict_out_valid <= 1'b0;
      table_rdata_valid <= 1'b0;
    end else begin
      verdict_out_valid <= request_2 && shared_2 && (opcode_2 == 2'd1);
      table_rdata_valid <= table_2 && !opcode_2[0];
    end
  end

endmodule
