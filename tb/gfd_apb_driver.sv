module gfd_apb_driver (
  input  logic        pclk,
  input  logic        presetn,
  output logic [15:0] apb_addr,
  output logic        apb_sel,
  output logic        apb_enable,
  output logic        apb_write,
  output logic [31:0] apb_wdata,
  input  logic [31:0] apb_rdata,
  input  logic        apb_ready,
  input  logic        apb_slverr
);

  import gfd_tb_pkg::*;
  import gfd_scoreboard_pkg::*;

  gfd_apb_op current = null;
  int wait_cycles = 0;

  initial begin
    apb_addr = 0;
    apb_sel = 0;
    apb_enable = 0;
    apb_write = 0;
    apb_wdata = 0;
  end

  task automatic start_next();
    if (sb.apb_queue.size() != 0) begin
      current = sb.apb_queue.pop_front();
      current.start_cycle = cycle;
      current.start_time = $realtime;
      apb_sel <= 1;
      apb_enable <= 0;
      apb_write <= current.write;
      apb_addr <= current.address;
      apb_wdata <= current.write ? current.wdata : 32'($urandom);
      wait_cycles = 0;
    end else begin
      current = null;
      apb_sel <= 0;
      apb_enable <= 0;
    end
  endtask

  always @(posedge pclk) begin
    if (sb != null) begin
      if (!presetn) begin
        if (current != null) begin
          current.dropped = 1;
          current.done = 1;
          current = null;
        end
        apb_sel <= 0;
        apb_enable <= 0;
      end else if (current == null)
        start_next();
      else if (!apb_enable)
        apb_enable <= 1;
      else if (apb_ready) begin
        current.rdata = apb_rdata;
        current.slverr = apb_slverr;
        sb.on_apb(current);
        start_next();
      end else if (++wait_cycles > 400) begin
        fail($sformatf("APB transfer to %04h not completed after 400 pclk cycles", current.address));
        current.dropped = 1;
        current.done = 1;
        start_next();
      end
    end
  end

endmodule
