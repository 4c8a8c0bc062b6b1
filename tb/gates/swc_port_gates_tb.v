// Gate-level testbench of the port partition
`timescale 1ns/10ps

module swc_port_gates_tb;

  reg          core_clk = 1'b0;
  reg          rx_clk = 1'b0;
  reg          tx_clk = 1'b0;
  reg          test_clk = 1'b0;
  reg          shift = 1'b0;
  reg          core_rst_n = 1'b0;
  reg          rx_rst_n = 1'b0;
  reg          tx_rst_n = 1'b0;
  reg  [2:0]   slot_bank = 3'd0;
  reg  [3:0]   scan_in = 4'd0;
  reg          scan_en = 1'b0;
  reg          test_mode = 1'b0;

  wire [31:0]  pcs_tx_d;
  wire [3:0]   pcs_tx_c;
  wire         bw_valid;
  wire [8:0]   bw_addr;
  wire [63:0]  bw_data;
  wire         br_valid;
  wire [8:0]   br_addr;
  wire         lkp_req;
  wire [47:0]  lkp_da;
  wire [11:0]  lkp_vid;
  wire [8:0]   lkp_head;
  wire [12:0]  lkp_tag;
  wire         dq_deq;
  wire         seg_alloc_req;
  wire         seg_link_req;
  wire [8:0]   seg_link_prev;
  wire [8:0]   seg_link_next;
  wire [3:0]   seg_link_mask;
  wire         seg_dec_req;
  wire [8:0]   seg_dec_id;
  wire         seg_dec_head;
  wire         seg_next_req;
  wire [8:0]   seg_next_id;
  wire [12:0]  fs_tag;
  wire [7:0]   fs_count;
  wire [8:0]   fs_seg;
  wire         fs_done;
  wire [10:0]  fs_length;
  wire         fs_bad;
  wire         fs_err;
  wire [31:0]  fs_fcs;
  wire         reg_ack;
  wire [31:0]  reg_rdata;
  wire [3:0]   scan_out;

  // Functional clocks, or the one test clock on every clock pin in shift
  always #4.255 core_clk = ~core_clk;
  always #6.4 rx_clk = ~rx_clk;
  always #6.4 tx_clk = ~tx_clk;
  always #20.0 test_clk = ~test_clk;

  wire core_pin = shift ? test_clk : core_clk;
  wire rx_pin = shift ? test_clk : rx_clk;
  wire tx_pin = shift ? test_clk : tx_clk;

  // Idle inputs: no requests, idle columns on the receive interface
  swc_port dut (
    .core_clk(core_pin),
    .core_rst_n(core_rst_n),
    .rx_clk(rx_pin),
    .rx_rst_n(rx_rst_n),
    .pcs_rx_d(32'h07070707),
    .pcs_rx_c(4'hf),
    .tx_clk(tx_pin),
    .tx_rst_n(tx_rst_n),
    .pcs_tx_d(pcs_tx_d),
    .pcs_tx_c(pcs_tx_c),
    .slot_bank(slot_bank),
    .bw_valid(bw_valid),
    .bw_addr(bw_addr),
    .bw_data(bw_data),
    .br_valid(br_valid),
    .br_addr(br_addr),
    .br_data(64'd0),
    .lkp_req(lkp_req),
    .lkp_da(lkp_da),
    .lkp_vid(lkp_vid),
    .lkp_head(lkp_head),
    .lkp_tag(lkp_tag),
    .lkp_rsp(1'b0),
    .lkp_mask(4'd0),
    .dq_valid(1'b0),
    .dq_head(9'd0),
    .dq_src(2'd0),
    .dq_tag(13'd0),
    .dq_deq(dq_deq),
    .seg_alloc_req(seg_alloc_req),
    .seg_alloc_valid(1'b0),
    .seg_alloc_id(9'd0),
    .seg_free_empty(1'b0),
    .seg_link_req(seg_link_req),
    .seg_link_prev(seg_link_prev),
    .seg_link_next(seg_link_next),
    .seg_link_mask(seg_link_mask),
    .seg_link_ack(1'b0),
    .seg_dec_req(seg_dec_req),
    .seg_dec_id(seg_dec_id),
    .seg_dec_head(seg_dec_head),
    .seg_dec_ack(1'b0),
    .seg_next_req(seg_next_req),
    .seg_next_id(seg_next_id),
    .seg_next_valid(1'b0),
    .seg_next_data(9'd0),
    .fs_tag(fs_tag),
    .fs_count(fs_count),
    .fs_seg(fs_seg),
    .fs_done(fs_done),
    .fs_length(fs_length),
    .fs_bad(fs_bad),
    .fs_err(fs_err),
    .fs_fcs(fs_fcs),
    .fsi_tag(52'd0),
    .fsi_count(32'd0),
    .fsi_seg(36'd0),
    .fsi_done(4'd0),
    .fsi_length(44'd0),
    .fsi_bad(4'd0),
    .fsi_err(4'd0),
    .fsi_fcs(128'd0),
    .reg_req(1'b0),
    .reg_write(1'b0),
    .reg_addr(6'd0),
    .reg_wdata(32'd0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Slot counter as the top drives it for port 0
  always @(posedge core_clk) begin
    slot_bank <= slot_bank + 3'd1;
  end

  reg [8*256-1:0] mode;
  reg [8*256-1:0] file_name;
  reg [8*256-1:0] sdf_name;
  reg [3:0]       pattern [0:65535];
  integer         cycles;
  integer         trace;
  integer         n;

  initial begin
    if (!$value$plusargs("mode=%s", mode)) begin
      $display("error: no +mode");
      $finish;
    end
    if ($value$plusargs("swc_port_sdf=%s", sdf_name)) begin
      $sdf_annotate(sdf_name, dut);
    end
    if (!$value$plusargs("trace=%s", file_name)) begin
      $display("error: no +trace");
      $finish;
    end
    trace = $fopen(file_name, "w");
    if (mode == "shift") begin
      run_shift;
    end
    else begin
      run_reset;
    end
    $fclose(trace);
    $finish;
  end

  // Shift the pattern in, one row per test clock cycle, and log scan_out
  // just before each rising edge
  task run_shift;
    begin
      if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("pattern=%s", file_name)) begin
        $display("error: no +cycles or +pattern");
        $finish;
      end
      $readmemb(file_name, pattern);
      shift = 1'b1;
      scan_en = 1'b1;
      test_mode = 1'b1;
      core_rst_n = 1'b1;
      rx_rst_n = 1'b1;
      tx_rst_n = 1'b1;
      @(negedge test_clk);
      for (n = 0; n < cycles; n = n + 1) begin
        #10.0;
        $fdisplay(trace, "%b", scan_out);
        scan_in = pattern[n];
        @(negedge test_clk);
        if (n % 256 == 0) begin
          $display("shift cycle %0d of %0d", n, cycles);
        end
      end
      $display("shift done");
    end
  endtask

  // Hold every reset for 20 core cycles with the clocks running, release,
  // and log the outputs before each core edge
  task run_reset;
    begin
      repeat (20) @(posedge core_clk);
      #1.0;
      core_rst_n = 1'b1;
      rx_rst_n = 1'b1;
      tx_rst_n = 1'b1;
      $display("reset released at %0t", $time);
      for (n = 0; n < 64; n = n + 1) begin
        @(negedge core_clk);
        $fdisplay(trace, "%0d pcs_tx_d=%b pcs_tx_c=%b bw_valid=%b bw_addr=%b bw_data=%b br_valid=%b br_addr=%b lkp_req=%b lkp_da=%b lkp_vid=%b lkp_head=%b lkp_tag=%b dq_deq=%b seg_alloc_req=%b seg_link_req=%b seg_link_prev=%b seg_link_next=%b seg_link_mask=%b seg_dec_req=%b seg_dec_id=%b seg_dec_head=%b seg_next_req=%b seg_next_id=%b fs_tag=%b fs_count=%b fs_seg=%b fs_done=%b fs_length=%b fs_bad=%b fs_err=%b fs_fcs=%b reg_ack=%b reg_rdata=%b scan_out=%b",
                  n, pcs_tx_d, pcs_tx_c, bw_valid, bw_addr, bw_data, br_valid, br_addr, lkp_req, lkp_da, lkp_vid, lkp_head, lkp_tag, dq_deq, seg_alloc_req, seg_link_req, seg_link_prev, seg_link_next, seg_link_mask, seg_dec_req, seg_dec_id, seg_dec_head, seg_next_req, seg_next_id, fs_tag, fs_count, fs_seg, fs_done, fs_length, fs_bad, fs_err, fs_fcs, reg_ack, reg_rdata, scan_out);
      end
      $display("reset done");
    end
  endtask

endmodule
