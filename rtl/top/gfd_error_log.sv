module gfd_error_log (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  error_valid,
  input  logic [2:0]  error_way [8],
  input  logic [7:0]  error_set [8],
  input  logic [7:0]  corrected_valid,
  input  logic [7:0]  inject_done,
  input  logic        status_write,
  input  logic        inject_write,
  input  logic [21:0] write_data,
  output logic [31:0] status,
  output logic [31:0] counts,
  output logic [31:0] inject,
  output logic [7:0]  inject_valid,
  output logic        inject_double,
  output logic [5:0]  inject_bit_a,
  output logic [5:0]  inject_bit_b
);

  logic        logged;
  logic        overflow;
  logic [2:0]  logged_bank;
  logic [2:0]  logged_way;
  logic [7:0]  logged_set;
  logic [15:0] corrected_count;
  logic [15:0] uncorrectable_count;
  logic        armed;
  logic [2:0]  inject_bank;
  logic [2:0]  first_bank;
  logic [3:0]  error_number;
  logic [3:0]  corrected_number;
  logic        still_logged;
  logic [16:0] corrected_sum;
  logic [16:0] uncorrectable_sum;
  logic [3:0]  error_added;
  logic [3:0]  corrected_added;

  always_comb begin
    first_bank       = '0;
    error_number     = '0;
    corrected_number = '0;
    for (int b = 7; b >= 0; b--) begin
      if (error_valid[b]) begin
        first_bank = 3'(b);
      end
    end
    for (int b = 0; b < 8; b++) begin
      error_number     = error_number + 4'(error_valid[b]);
      corrected_number = corrected_number + 4'(corrected_valid[b]);
    end
  end

  // unlisted bits are ignored on write
  logic unused_bits;
  assign unused_bits = ^{write_data[15:14], write_data[7:5]};

  assign still_logged      = logged && !(status_write && write_data[0]);
  assign corrected_sum     = {1'b0, corrected_count} + 17'(corrected_added);
  assign uncorrectable_sum = {1'b0, uncorrectable_count} + 17'(error_added);

  // the reports of a cycle are counted up first and added to the counters a cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_added     <= '0;
      corrected_added <= '0;
    end else begin
      error_added     <= error_number;
      corrected_added <= corrected_number;
    end
  end

  // error log and counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      logged              <= 1'b0;
      overflow            <= 1'b0;
      logged_bank         <= '0;
      logged_way          <= '0;
      logged_set          <= '0;
      corrected_count     <= '0;
      uncorrectable_count <= '0;
    end else begin
      if (status_write && write_data[0]) begin
        logged   <= 1'b0;
        overflow <= 1'b0;
      end
      // several errors in one cycle log the lowest bank and mark the others as overflow
      if (error_valid != 8'd0) begin
        if (!still_logged) begin
          logged      <= 1'b1;
          logged_bank <= first_bank;
          logged_way  <= error_way[first_bank];
          logged_set  <= error_set[first_bank];
          if (error_number > 4'd1) begin
            overflow <= 1'b1;
          end
        end else begin
          overflow <= 1'b1;
        end
      end
      corrected_count     <= corrected_sum[16] ? 16'hffff : corrected_sum[15:0];
      uncorrectable_count <= uncorrectable_sum[16] ? 16'hffff : uncorrectable_sum[15:0];
    end
  end

  assign status = {8'd0, logged_set, 5'd0, logged_way, 3'd0, logged_bank, overflow, logged};
  assign counts = {uncorrectable_count, corrected_count};

  // injection
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed         <= 1'b0;
      inject_double <= 1'b0;
      inject_bank   <= '0;
      inject_bit_a  <= '0;
      inject_bit_b  <= '0;
      inject_valid  <= '0;
    end else begin
      inject_valid <= '0;
      if (inject_write) begin
        armed         <= write_data[0];
        inject_double <= write_data[1];
        inject_bank   <= write_data[4:2];
        inject_bit_a  <= write_data[13:8];
        inject_bit_b  <= write_data[21:16];
        if (write_data[0]) begin
          inject_valid[write_data[4:2]] <= 1'b1;
        end
      end else if (inject_done[inject_bank]) begin
        armed <= 1'b0;
      end
    end
  end

  assign inject = {10'd0, inject_bit_b, 2'd0, inject_bit_a, 3'd0, inject_bank, inject_double, armed};

endmodule
