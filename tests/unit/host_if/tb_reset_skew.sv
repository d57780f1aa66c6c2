`timescale 1ns / 1ps
module tb_reset_skew;
  import tdcp_pkg::*;

  logic clk_core = 0, clk_ahb = 0;
  logic rst_core_n = 0, rst_ahb_n = 0;
  real skew = 0.0;
  real lead = 0.3;
  always #4.6295 clk_core = ~clk_core;
  initial begin #3.1; forever #9.259 clk_ahb = ~clk_ahb; end

  // rst_ahb_n reaches the core-side reset synchronizer later by skew
  logic rst_ahb_late_n;
  always @(rst_ahb_n) rst_ahb_late_n <= #(skew) rst_ahb_n;

  logic core_rst_n, core_rst_ahb_n, ahb_rst_core_n;
  reset_sync u_core_reset (.clk(clk_core), .rst_in_n(rst_core_n), .scan_mode(1'b0), .rst_out_n(core_rst_n));
  reset_sync #(.SYNC_ASSERT(1'b1)) u_core_reset_ahb (.clk(clk_ahb), .rst_in_n(rst_core_n), .scan_mode(1'b0), .rst_out_n(core_rst_ahb_n));
  reset_sync #(.SYNC_ASSERT(1'b1)) u_ahb_reset_core (.clk(clk_core), .rst_in_n(rst_ahb_late_n), .scan_mode(1'b0), .rst_out_n(ahb_rst_core_n));

  logic ahb_sel = 0; logic [13:0] ahb_addr = 0; logic [1:0] ahb_trans = 0; logic ahb_write = 0;
  logic [31:0] ahb_wdata = 0; logic ahb_readyout, ahb_resp, irq; logic [31:0] ahb_rdata;
  cfg_t cfg;
  logic chw_valid; logic [CH_W-1:0] chw_ch; logic [3:0] chw_addr, chr_addr; logic [31:0] chw_data;
  logic [NUM_CHANNELS-1:0][31:0] chr_data = '0;
  logic los_wr_valid, los_commit, ring_rd_req; logic [7:0] los_wr_addr; logic [31:0] los_wr_data;
  logic [10:0] ring_rd_addr;

  host_if dut (
    .clk_ahb(clk_ahb), .rst_ahb_n(rst_ahb_n), .core_rst_ahb_n(core_rst_ahb_n),
    .ahb_sel(ahb_sel), .ahb_addr(ahb_addr), .ahb_trans(ahb_trans), .ahb_write(ahb_write),
    .ahb_size(3'd2), .ahb_wdata(ahb_wdata), .ahb_ready(ahb_readyout), .ahb_readyout(ahb_readyout),
    .ahb_resp(ahb_resp), .ahb_rdata(ahb_rdata), .irq(irq),
    .clk_core(clk_core), .core_rst_n(core_rst_n), .ahb_rst_core_n(ahb_rst_core_n), .cfg(cfg),
    .chw_valid(chw_valid), .chw_ch(chw_ch), .chw_addr(chw_addr), .chw_data(chw_data),
    .chr_addr(chr_addr), .chr_data(chr_data),
    .los_wr_valid(los_wr_valid), .los_wr_addr(los_wr_addr), .los_wr_data(los_wr_data), .los_commit(los_commit),
    .ring_rd_req(ring_rd_req), .ring_rd_addr(ring_rd_addr), .ring_rd_ack(1'b0), .ring_rd_data(32'd0),
    .pd_status('0), .sv_status('0), .le_status('0), .dma_status(16'd0),
    .pd_events('0), .sv_events('0), .le_events('0));

  int writes = 0;
  always @(posedge clk_core)
    if (chw_valid) begin
      writes++;
    end

  task automatic write(int ch, int reg_index, logic [31:0] data);
    @(posedge clk_ahb); #1;
    ahb_sel = 1; ahb_trans = 2'b10; ahb_write = 1; ahb_addr = 14'h800 | (ch << 6) | (reg_index << 2);
    do @(posedge clk_ahb); while (!ahb_readyout);
    #1; ahb_sel = 0; ahb_trans = 0; ahb_write = 0; ahb_wdata = data;
    do @(posedge clk_ahb); while (!ahb_readyout);
  endtask

  // rst_ahb_n with the queue empty and each write pointer value, reaching the core side's reset
  // synchronizer later than the pointer by a skew, at several phases against clk_core: no channel
  // write may follow
  real skews[6] = '{0.0, 0.3, 0.6, 1.2, 2.5, 5.0};
  real leads[5] = '{0.05, 0.2, 0.5, 1.5, 4.0};
  initial begin
    int writes_before;
    int cases = 0;
    int failures = 0;
    repeat (4) @(posedge clk_ahb);
    #1 rst_core_n = 1; rst_ahb_n = 1;
    repeat (40) @(posedge clk_ahb);
    foreach (skews[s]) begin
      foreach (leads[l]) begin
        for (int count = 1; count <= 3; count++) begin
          skew = skews[s];
          lead = leads[l];
          for (int k = 0; k < count; k++)
            write(k % NUM_CHANNELS, 1 + k, 32'hA000_0000 + 32'(cases * 4 + k));
          repeat (30) @(posedge clk_ahb);
          writes_before = writes;
          @(posedge clk_core);
          #(9.259 - lead);
          rst_ahb_n = 0;
          @(posedge clk_ahb); #1;
          rst_ahb_n = 1;
          repeat (40) @(posedge clk_ahb);
          cases++;
          if (writes != writes_before) begin
            failures++;
            $display("FAIL skew %.2f ns, lead %.2f ns, %0d writes before: %0d channel writes after rst_ahb_n fell",
                     skew, lead, count, writes - writes_before);
          end
        end
      end
    end
    $display("reset skew: %0d cases, %0d failed", cases, failures);
    if (failures != 0)
      $fatal(1, "reset skew bench failed");
    $finish;
  end
endmodule
