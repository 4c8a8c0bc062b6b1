// Switching core top
module swc_core
  import swc_pkg::*;
(
  // Core clock and reset
  input  logic        core_clk,
  input  logic        core_rst_n,

  // AHB-Lite subordinate
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic        hmastlock,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        irq,

  // PCS receive
  input  logic        rx_clk0,
  input  logic        rx_clk1,
  input  logic        rx_clk2,
  input  logic        rx_clk3,
  input  logic        pcs0_rx_rst_n,
  input  logic        pcs1_rx_rst_n,
  input  logic        pcs2_rx_rst_n,
  input  logic        pcs3_rx_rst_n,
  input  logic [31:0] pcs0_rx_d,
  input  logic [3:0]  pcs0_rx_c,
  input  logic [31:0] pcs1_rx_d,
  input  logic [3:0]  pcs1_rx_c,
  input  logic [31:0] pcs2_rx_d,
  input  logic [3:0]  pcs2_rx_c,
  input  logic [31:0] pcs3_rx_d,
  input  logic [3:0]  pcs3_rx_c,

  // PCS transmit
  input  logic        tx_clk,
  input  logic        tx_rst_n,
  output logic [31:0] pcs0_tx_d,
  output logic [3:0]  pcs0_tx_c,
  output logic [31:0] pcs1_tx_d,
  output logic [3:0]  pcs1_tx_c,
  output logic [31:0] pcs2_tx_d,
  output logic [3:0]  pcs2_tx_c,
  output logic [31:0] pcs3_tx_d,
  output logic [3:0]  pcs3_tx_c,

  // Scan
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [23:0] scan_in,
  output logic [23:0] scan_out
);

  logic                          port_rst_n;
  logic                          top_rst_n;

  logic [PORTS-1:0]              rx_clk_pin;
  logic [PORTS-1:0]              rx_rst_n_pin;
  logic [PORTS-1:0][31:0]        rx_d_pin;
  logic [PORTS-1:0][3:0]         rx_c_pin;
  logic [PORTS-1:0][31:0]        tx_d_pin;
  logic [PORTS-1:0][3:0]         tx_c_pin;

  logic [PORTS-1:0][2:0]         slot_bank;
  logic [PORTS-1:0]              bw_valid;
  logic [PORTS-1:0][SEG_W-1:0]   bw_addr;
  logic [PORTS-1:0][63:0]        bw_data;
  logic [PORTS-1:0]              br_valid;
  logic [PORTS-1:0][SEG_W-1:0]   br_addr;
  logic [PORTS-1:0][63:0]        br_data;

  logic [PORTS-1:0]              lkp_req;
  logic [PORTS-1:0][47:0]        lkp_da;
  logic [PORTS-1:0][11:0]        lkp_vid;
  logic [PORTS-1:0][SEG_W-1:0]   lkp_head;
  logic [PORTS-1:0][TAG_W-1:0]   lkp_tag;
  logic [PORTS-1:0]              lkp_rsp;
  logic [PORTS-1:0]              lkp_mask;

  logic [PORTS-1:0]              dq_valid;
  logic [SEG_W-1:0]              dq_head;
  logic [1:0]                    dq_src;
  logic [TAG_W-1:0]              dq_tag;
  logic [PORTS-1:0]              dq_deq;

  logic [PORTS-1:0]              seg_alloc_req;
  logic [PORTS-1:0]              seg_alloc_valid;
  logic [SEG_W-1:0]              seg_alloc_id;
  logic [PORTS-1:0]              seg_free_empty;
  logic [PORTS-1:0]              seg_link_req;
  logic [PORTS-1:0][SEG_W-1:0]   seg_link_prev;
  logic [PORTS-1:0][SEG_W-1:0]   seg_link_next;
  logic [PORTS-1:0][PORTS-1:0]   seg_link_mask;
  logic [PORTS-1:0]              seg_link_ack;
  logic [PORTS-1:0]              seg_dec_req;
  logic [PORTS-1:0][SEG_W-1:0]   seg_dec_id;
  logic [PORTS-1:0]              seg_dec_head;
  logic [PORTS-1:0]              seg_dec_ack;
  logic [PORTS-1:0]              seg_next_req;
  logic [PORTS-1:0][SEG_W-1:0]   seg_next_id;
  logic [PORTS-1:0]              seg_next_valid;
  logic [SEG_W-1:0]              seg_next_data;

  logic [PORTS-1:0][TAG_W-1:0]   fs_tag;
  logic [PORTS-1:0][COUNT_W-1:0] fs_count;
  logic [PORTS-1:0][SEG_W-1:0]   fs_seg;
  logic [PORTS-1:0]              fs_done;
  logic [PORTS-1:0][LENGTH_W-1:0] fs_length;
  logic [PORTS-1:0]              fs_bad;
  logic [PORTS-1:0]              fs_err;
  logic [PORTS-1:0][31:0]        fs_fcs;

  logic [PORTS-1:0]              reg_req;
  logic                          reg_write;
  logic [5:0]                    reg_addr;
  logic [31:0]                   reg_wdata;
  logic [PORTS-1:0]              reg_ack;
  logic [PORTS-1:0][31:0]        reg_rdata;

  logic [BANKS-1:0]              bank_enable;
  logic [BANKS-1:0]              bank_write;
  logic [BANKS-1:0][SEG_W-1:0]   bank_addr;
  logic [BANKS-1:0][63:0]        bank_wdata;
  logic [BANKS-1:0][63:0]        bank_rdata;

  logic                          table_enable;
  logic                          table_sram_write;
  logic [SEG_W-1:0]              table_addr;
  logic [63:0]                   table_sram_wdata;
  logic [63:0]                   table_sram_rdata;
  logic                          table_req;
  logic                          table_write;
  logic [SEG_W-1:0]              table_index;
  logic [63:0]                   table_wdata;
  logic                          table_ack;
  logic [63:0]                   table_rdata;

  logic                          head_set_valid;
  logic [SEG_W-1:0]              head_set_id;
  logic [REFCOUNT_W-1:0]         head_set_count;
  logic [PORTS-1:0]              share_link;
  logic [PORTS-1:0]              share_release;
  logic [PORTS-1:0]              flood_mask;
  logic [PORTS-1:0][8:0]         queue_level;
  logic [PORTS-1:0][9:0]         seg_held;
  logic [31:0]                   desc_drops;
  logic                          desc_refused;
  logic [SEG_W:0]                free_count;
  logic                          fill_done;

  logic                          free_write;
  logic [SEG_W-1:0]              free_waddr;
  logic [15:0]                   free_wdata;
  logic                          free_read;
  logic [SEG_W-1:0]              free_raddr;
  logic [15:0]                   free_rdata;
  logic                          link_write;
  logic [SEG_W-1:0]              link_waddr;
  logic [15:0]                   link_wdata;
  logic                          link_read;
  logic [SEG_W-1:0]              link_raddr;
  logic [15:0]                   link_rdata;

  logic                          cmd_toggle;
  logic                          cmd_live;
  logic [15:2]                   cmd_addr;
  logic                          cmd_write;
  logic [31:0]                   cmd_wdata;
  logic                          rsp_toggle;
  logic [31:0]                   rsp_data;
  logic                          core_ready;
  logic                          irq_level;

  // Core reset
  swc_top_reset u_reset (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode,
    .port_rst_n,
    .top_rst_n
  );

  // Gather the PCS pins by port
  assign rx_clk_pin = {rx_clk3, rx_clk2, rx_clk1, rx_clk0};
  assign rx_rst_n_pin = {pcs3_rx_rst_n, pcs2_rx_rst_n, pcs1_rx_rst_n, pcs0_rx_rst_n};
  assign rx_d_pin = {pcs3_rx_d, pcs2_rx_d, pcs1_rx_d, pcs0_rx_d};
  assign rx_c_pin = {pcs3_rx_c, pcs2_rx_c, pcs1_rx_c, pcs0_rx_c};
  assign pcs0_tx_d = tx_d_pin[0];
  assign pcs1_tx_d = tx_d_pin[1];
  assign pcs2_tx_d = tx_d_pin[2];
  assign pcs3_tx_d = tx_d_pin[3];
  assign pcs0_tx_c = tx_c_pin[0];
  assign pcs1_tx_c = tx_c_pin[1];
  assign pcs2_tx_c = tx_c_pin[2];
  assign pcs3_tx_c = tx_c_pin[3];

  // Top chains are stitched in the flow
  assign scan_out[7:0] = '0;

  // Port 0
  swc_port u_port0 (
    .core_clk,
    .core_rst_n(port_rst_n),
    .rx_clk(rx_clk_pin[0]),
    .rx_rst_n(rx_rst_n_pin[0]),
    .pcs_rx_d(rx_d_pin[0]),
    .pcs_rx_c(rx_c_pin[0]),
    .tx_clk,
    .tx_rst_n,
    .pcs_tx_d(tx_d_pin[0]),
    .pcs_tx_c(tx_c_pin[0]),
    .slot_bank(slot_bank[0]),
    .bw_valid(bw_valid[0]),
    .bw_addr(bw_addr[0]),
    .bw_data(bw_data[0]),
    .br_valid(br_valid[0]),
    .br_addr(br_addr[0]),
    .br_data(br_data[0]),
    .lkp_req(lkp_req[0]),
    .lkp_da(lkp_da[0]),
    .lkp_vid(lkp_vid[0]),
    .lkp_head(lkp_head[0]),
    .lkp_tag(lkp_tag[0]),
    .lkp_rsp(lkp_rsp[0]),
    .lkp_mask,
    .dq_valid(dq_valid[0]),
    .dq_head,
    .dq_src,
    .dq_tag,
    .dq_deq(dq_deq[0]),
    .seg_alloc_req(seg_alloc_req[0]),
    .seg_alloc_valid(seg_alloc_valid[0]),
    .seg_alloc_id,
    .seg_free_empty(seg_free_empty[0]),
    .seg_link_req(seg_link_req[0]),
    .seg_link_prev(seg_link_prev[0]),
    .seg_link_next(seg_link_next[0]),
    .seg_link_mask(seg_link_mask[0]),
    .seg_link_ack(seg_link_ack[0]),
    .seg_dec_req(seg_dec_req[0]),
    .seg_dec_id(seg_dec_id[0]),
    .seg_dec_head(seg_dec_head[0]),
    .seg_dec_ack(seg_dec_ack[0]),
    .seg_next_req(seg_next_req[0]),
    .seg_next_id(seg_next_id[0]),
    .seg_next_valid(seg_next_valid[0]),
    .seg_next_data,
    .fs_tag(fs_tag[0]),
    .fs_count(fs_count[0]),
    .fs_seg(fs_seg[0]),
    .fs_done(fs_done[0]),
    .fs_length(fs_length[0]),
    .fs_bad(fs_bad[0]),
    .fs_err(fs_err[0]),
    .fs_fcs(fs_fcs[0]),
    .fsi_tag(fs_tag),
    .fsi_count(fs_count),
    .fsi_seg(fs_seg),
    .fsi_done(fs_done),
    .fsi_length(fs_length),
    .fsi_bad(fs_bad),
    .fsi_err(fs_err),
    .fsi_fcs(fs_fcs),
    .reg_req(reg_req[0]),
    .reg_write,
    .reg_addr,
    .reg_wdata,
    .reg_ack(reg_ack[0]),
    .reg_rdata(reg_rdata[0]),
    .scan_en,
    .test_mode,
    .scan_in(scan_in[8+:4]),
    .scan_out(scan_out[8+:4])
  );

  // Port 1
  swc_port u_port1 (
    .core_clk,
    .core_rst_n(port_rst_n),
    .rx_clk(rx_clk_pin[1]),
    .rx_rst_n(rx_rst_n_pin[1]),
    .pcs_rx_d(rx_d_pin[1]),
    .pcs_rx_c(rx_c_pin[1]),
    .tx_clk,
    .tx_rst_n,
    .pcs_tx_d(tx_d_pin[1]),
    .pcs_tx_c(tx_c_pin[1]),
    .slot_bank(slot_bank[1]),
    .bw_valid(bw_valid[1]),
    .bw_addr(bw_addr[1]),
    .bw_data(bw_data[1]),
    .br_valid(br_valid[1]),
    .br_addr(br_addr[1]),
    .br_data(br_data[1]),
    .lkp_req(lkp_req[1]),
    .lkp_da(lkp_da[1]),
    .lkp_vid(lkp_vid[1]),
    .lkp_head(lkp_head[1]),
    .lkp_tag(lkp_tag[1]),
    .lkp_rsp(lkp_rsp[1]),
    .lkp_mask,
    .dq_valid(dq_valid[1]),
    .dq_head,
    .dq_src,
    .dq_tag,
    .dq_deq(dq_deq[1]),
    .seg_alloc_req(seg_alloc_req[1]),
    .seg_alloc_valid(seg_alloc_valid[1]),
    .seg_alloc_id,
    .seg_free_empty(seg_free_empty[1]),
    .seg_link_req(seg_link_req[1]),
    .seg_link_prev(seg_link_prev[1]),
    .seg_link_next(seg_link_next[1]),
    .seg_link_mask(seg_link_mask[1]),
    .seg_link_ack(seg_link_ack[1]),
    .seg_dec_req(seg_dec_req[1]),
    .seg_dec_id(seg_dec_id[1]),
    .seg_dec_head(seg_dec_head[1]),
    .seg_dec_ack(seg_dec_ack[1]),
    .seg_next_req(seg_next_req[1]),
    .seg_next_id(seg_next_id[1]),
    .seg_next_valid(seg_next_valid[1]),
    .seg_next_data,
    .fs_tag(fs_tag[1]),
    .fs_count(fs_count[1]),
    .fs_seg(fs_seg[1]),
    .fs_done(fs_done[1]),
    .fs_length(fs_length[1]),
    .fs_bad(fs_bad[1]),
    .fs_err(fs_err[1]),
    .fs_fcs(fs_fcs[1]),
    .fsi_tag(fs_tag),
    .fsi_count(fs_count),
    .fsi_seg(fs_seg),
    .fsi_done(fs_done),
    .fsi_length(fs_length),
    .fsi_bad(fs_bad),
    .fsi_err(fs_err),
    .fsi_fcs(fs_fcs),
    .reg_req(reg_req[1]),
    .reg_write,
    .reg_addr,
    .reg_wdata,
    .reg_ack(reg_ack[1]),
    .reg_rdata(reg_rdata[1]),
    .scan_en,
    .test_mode,
    .scan_in(scan_in[12+:4]),
    .scan_out(scan_out[12+:4])
  );

  // Port 2
  swc_port u_port2 (
    .core_clk,
    .core_rst_n(port_rst_n),
    .rx_clk(rx_clk_pin[2]),
    .rx_rst_n(rx_rst_n_pin[2]),
    .pcs_rx_d(rx_d_pin[2]),
    .pcs_rx_c(rx_c_pin[2]),
    .tx_clk,
    .tx_rst_n,
    .pcs_tx_d(tx_d_pin[2]),
    .pcs_tx_c(tx_c_pin[2]),
    .slot_bank(slot_bank[2]),
    .bw_valid(bw_valid[2]),
    .bw_addr(bw_addr[2]),
    .bw_data(bw_data[2]),
    .br_valid(br_valid[2]),
    .br_addr(br_addr[2]),
    .br_data(br_data[2]),
    .lkp_req(lkp_req[2]),
    .lkp_da(lkp_da[2]),
    .lkp_vid(lkp_vid[2]),
    .lkp_head(lkp_head[2]),
    .lkp_tag(lkp_tag[2]),
    .lkp_rsp(lkp_rsp[2]),
    .lkp_mask,
    .dq_valid(dq_valid[2]),
    .dq_head,
    .dq_src,
    .dq_tag,
    .dq_deq(dq_deq[2]),
    .seg_alloc_req(seg_alloc_req[2]),
    .seg_alloc_valid(seg_alloc_valid[2]),
    .seg_alloc_id,
    .seg_free_empty(seg_free_empty[2]),
    .seg_link_req(seg_link_req[2]),
    .seg_link_prev(seg_link_prev[2]),
    .seg_link_next(seg_link_next[2]),
    .seg_link_mask(seg_link_mask[2]),
    .seg_link_ack(seg_link_ack[2]),
    .seg_dec_req(seg_dec_req[2]),
    .seg_dec_id(seg_dec_id[2]),
    .seg_dec_head(seg_dec_head[2]),
    .seg_dec_ack(seg_dec_ack[2]),
    .seg_next_req(seg_next_req[2]),
    .seg_next_id(seg_next_id[2]),
    .seg_next_valid(seg_next_valid[2]),
    .seg_next_data,
    .fs_tag(fs_tag[2]),
    .fs_count(fs_count[2]),
    .fs_seg(fs_seg[2]),
    .fs_done(fs_done[2]),
    .fs_length(fs_length[2]),
    .fs_bad(fs_bad[2]),
    .fs_err(fs_err[2]),
    .fs_fcs(fs_fcs[2]),
    .fsi_tag(fs_tag),
    .fsi_count(fs_count),
    .fsi_seg(fs_seg),
    .fsi_done(fs_done),
    .fsi_length(fs_length),
    .fsi_bad(fs_bad),
    .fsi_err(fs_err),
    .fsi_fcs(fs_fcs),
    .reg_req(reg_req[2]),
    .reg_write,
    .reg_addr,
    .reg_wdata,
    .reg_ack(reg_ack[2]),
    .reg_rdata(reg_rdata[2]),
    .scan_en,
    .test_mode,
    .scan_in(scan_in[16+:4]),
    .scan_out(scan_out[16+:4])
  );

  // Port 3
  swc_port u_port3 (
    .core_clk,
    .core_rst_n(port_rst_n),
    .rx_clk(rx_clk_pin[3]),
    .rx_rst_n(rx_rst_n_pin[3]),
    .pcs_rx_d(rx_d_pin[3]),
    .pcs_rx_c(rx_c_pin[3]),
    .tx_clk,
    .tx_rst_n,
    .pcs_tx_d(tx_d_pin[3]),
    .pcs_tx_c(tx_c_pin[3]),
    .slot_bank(slot_bank[3]),
    .bw_valid(bw_valid[3]),
    .bw_addr(bw_addr[3]),
    .bw_data(bw_data[3]),
    .br_valid(br_valid[3]),
    .br_addr(br_addr[3]),
    .br_data(br_data[3]),
    .lkp_req(lkp_req[3]),
    .lkp_da(lkp_da[3]),
    .lkp_vid(lkp_vid[3]),
    .lkp_head(lkp_head[3]),
    .lkp_tag(lkp_tag[3]),
    .lkp_rsp(lkp_rsp[3]),
    .lkp_mask,
    .dq_valid(dq_valid[3]),
    .dq_head,
    .dq_src,
    .dq_tag,
    .dq_deq(dq_deq[3]),
    .seg_alloc_req(seg_alloc_req[3]),
    .seg_alloc_valid(seg_alloc_valid[3]),
    .seg_alloc_id,
    .seg_free_empty(seg_free_empty[3]),
    .seg_link_req(seg_link_req[3]),
    .seg_link_prev(seg_link_prev[3]),
    .seg_link_next(seg_link_next[3]),
    .seg_link_mask(seg_link_mask[3]),
    .seg_link_ack(seg_link_ack[3]),
    .seg_dec_req(seg_dec_req[3]),
    .seg_dec_id(seg_dec_id[3]),
    .seg_dec_head(seg_dec_head[3]),
    .seg_dec_ack(seg_dec_ack[3]),
    .seg_next_req(seg_next_req[3]),
    .seg_next_id(seg_next_id[3]),
    .seg_next_valid(seg_next_valid[3]),
    .seg_next_data,
    .fs_tag(fs_tag[3]),
    .fs_count(fs_count[3]),
    .fs_seg(fs_seg[3]),
    .fs_done(fs_done[3]),
    .fs_length(fs_length[3]),
    .fs_bad(fs_bad[3]),
    .fs_err(fs_err[3]),
    .fs_fcs(fs_fcs[3]),
    .fsi_tag(fs_tag),
    .fsi_count(fs_count),
    .fsi_seg(fs_seg),
    .fsi_done(fs_done),
    .fsi_length(fs_length),
    .fsi_bad(fs_bad),
    .fsi_err(fs_err),
    .fsi_fcs(fs_fcs),
    .reg_req(reg_req[3]),
    .reg_write,
    .reg_addr,
    .reg_wdata,
    .reg_ack(reg_ack[3]),
    .reg_rdata(reg_rdata[3]),
    .scan_en,
    .test_mode,
    .scan_in(scan_in[20+:4]),
    .scan_out(scan_out[20+:4])
  );

  // Bank crossbar and slot schedule
  // The schedule runs on the partitions' reset, one cycle ahead of the top, so that a
  // partition's first copy of slot_bank after reset already names the right bank.
  swc_bank_xbar u_xbar (
    .clk(core_clk),
    .rst_n(port_rst_n),
    .slot_bank,
    .bw_valid,
    .bw_addr,
    .bw_data,
    .br_valid,
    .br_addr,
    .br_data,
    .bank_enable,
    .bank_write,
    .bank_addr,
    .bank_wdata,
    .bank_rdata
  );

  swc_sram_1p512x64 u_bank0 (
    .clk(core_clk),
    .enable(bank_enable[0]),
    .write(bank_write[0]),
    .addr(bank_addr[0]),
    .wdata(bank_wdata[0]),
    .rdata(bank_rdata[0])
  );

  swc_sram_1p512x64 u_bank1 (
    .clk(core_clk),
    .enable(bank_enable[1]),
    .write(bank_write[1]),
    .addr(bank_addr[1]),
    .wdata(bank_wdata[1]),
    .rdata(bank_rdata[1])
  );

  swc_sram_1p512x64 u_bank2 (
    .clk(core_clk),
    .enable(bank_enable[2]),
    .write(bank_write[2]),
    .addr(bank_addr[2]),
    .wdata(bank_wdata[2]),
    .rdata(bank_rdata[2])
  );

  swc_sram_1p512x64 u_bank3 (
    .clk(core_clk),
    .enable(bank_enable[3]),
    .write(bank_write[3]),
    .addr(bank_addr[3]),
    .wdata(bank_wdata[3]),
    .rdata(bank_rdata[3])
  );

  swc_sram_1p512x64 u_bank4 (
    .clk(core_clk),
    .enable(bank_enable[4]),
    .write(bank_write[4]),
    .addr(bank_addr[4]),
    .wdata(bank_wdata[4]),
    .rdata(bank_rdata[4])
  );

  swc_sram_1p512x64 u_bank5 (
    .clk(core_clk),
    .enable(bank_enable[5]),
    .write(bank_write[5]),
    .addr(bank_addr[5]),
    .wdata(bank_wdata[5]),
    .rdata(bank_rdata[5])
  );

  swc_sram_1p512x64 u_bank6 (
    .clk(core_clk),
    .enable(bank_enable[6]),
    .write(bank_write[6]),
    .addr(bank_addr[6]),
    .wdata(bank_wdata[6]),
    .rdata(bank_rdata[6])
  );

  swc_sram_1p512x64 u_bank7 (
    .clk(core_clk),
    .enable(bank_enable[7]),
    .write(bank_write[7]),
    .addr(bank_addr[7]),
    .wdata(bank_wdata[7]),
    .rdata(bank_rdata[7])
  );

  // Lookup
  swc_lookup u_lookup (
    .clk(core_clk),
    .rst_n(top_rst_n),
    .lkp_req,
    .lkp_da,
    .lkp_vid,
    .lkp_head,
    .lkp_tag,
    .lkp_rsp,
    .lkp_mask,
    .dq_valid,
    .dq_head,
    .dq_src,
    .dq_tag,
    .dq_deq,
    .head_set_valid,
    .head_set_id,
    .head_set_count,
    .share_link,
    .share_release,
    .table_req,
    .table_write,
    .table_index,
    .table_wdata,
    .table_ack,
    .table_rdata,
    .table_enable,
    .table_sram_write,
    .table_addr,
    .table_sram_wdata,
    .table_sram_rdata,
    .flood_mask,
    .queue_level,
    .seg_held,
    .desc_drops,
    .desc_refused
  );

  swc_sram_1p512x64 u_addr_table (
    .clk(core_clk),
    .enable(table_enable),
    .write(table_sram_write),
    .addr(table_addr),
    .wdata(table_sram_wdata),
    .rdata(table_sram_rdata)
  );

  // Segment manager
  swc_seg_manager u_seg_manager (
    .clk(core_clk),
    .rst_n(top_rst_n),
    .seg_alloc_req,
    .seg_alloc_valid,
    .seg_alloc_id,
    .seg_free_empty,
    .seg_link_req,
    .seg_link_prev,
    .seg_link_next,
    .seg_link_mask,
    .seg_link_ack,
    .seg_dec_req,
    .seg_dec_id,
    .seg_dec_head,
    .seg_dec_ack,
    .seg_next_req,
    .seg_next_id,
    .seg_next_valid,
    .seg_next_data,
    .head_set_valid,
    .head_set_id,
    .head_set_count,
    .share_link,
    .share_release,
    .free_count,
    .fill_done,
    .free_write,
    .free_waddr,
    .free_wdata,
    .free_read,
    .free_raddr,
    .free_rdata,
    .link_write,
    .link_waddr,
    .link_wdata,
    .link_read,
    .link_raddr,
    .link_rdata
  );

  swc_sram_2p512x16 u_free_ram (
    .clk(core_clk),
    .write(free_write),
    .waddr(free_waddr),
    .wdata(free_wdata),
    .read(free_read),
    .raddr(free_raddr),
    .rdata(free_rdata)
  );

  swc_sram_2p512x16 u_link_ram (
    .clk(core_clk),
    .write(link_write),
    .waddr(link_waddr),
    .wdata(link_wdata),
    .read(link_read),
    .raddr(link_raddr),
    .rdata(link_rdata)
  );

  // AHB subordinate
  swc_ahb u_ahb (
    .hclk,
    .hresetn,
    .hsel,
    .haddr,
    .htrans,
    .hwrite,
    .hsize,
    .hready,
    .hwdata,
    .hreadyout,
    .hresp,
    .hrdata,
    .irq,
    .cmd_toggle,
    .cmd_live,
    .cmd_addr,
    .cmd_write,
    .cmd_wdata,
    .rsp_toggle,
    .rsp_data,
    .core_ready,
    .irq_level
  );

  // Core registers
  swc_core_regs u_regs (
    .clk(core_clk),
    .rst_n(top_rst_n),
    .cmd_toggle,
    .cmd_live,
    .cmd_addr,
    .cmd_write,
    .cmd_wdata,
    .rsp_toggle,
    .rsp_data,
    .core_ready,
    .irq_level,
    .reg_req,
    .reg_write,
    .reg_addr,
    .reg_wdata,
    .reg_ack,
    .reg_rdata,
    .table_req,
    .table_write,
    .table_index,
    .table_wdata,
    .table_ack,
    .table_rdata,
    .flood_mask,
    .free_count,
    .fill_done,
    .desc_refused,
    .desc_drops,
    .queue_level,
    .seg_held
  );

endmodule
