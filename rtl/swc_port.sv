// Port partition
module swc_port
  import swc_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    core_rst_n,

  // PCS receive
  input  logic                    rx_clk,
  input  logic                    rx_rst_n,
  input  logic [31:0]             pcs_rx_d,
  input  logic [3:0]              pcs_rx_c,

  // PCS transmit
  input  logic                    tx_clk,
  input  logic                    tx_rst_n,
  output logic [31:0]             pcs_tx_d,
  output logic [3:0]              pcs_tx_c,

  // Slot schedule
  input  logic [2:0]              slot_bank,

  // Bank write and read
  output logic                    bw_valid,
  output logic [SEG_W-1:0]        bw_addr,
  output logic [63:0]             bw_data,
  output logic                    br_valid,
  output logic [SEG_W-1:0]        br_addr,
  input  logic [63:0]             br_data,

  // Lookup
  output logic                    lkp_req,
  output logic [47:0]             lkp_da,
  output logic [11:0]             lkp_vid,
  output logic [SEG_W-1:0]        lkp_head,
  output logic [TAG_W-1:0]        lkp_tag,
  input  logic                    lkp_rsp,
  input  logic [3:0]              lkp_mask,

  // Descriptor enqueue
  input  logic                    dq_valid,
  input  logic [SEG_W-1:0]        dq_head,
  input  logic [1:0]              dq_src,
  input  logic [TAG_W-1:0]        dq_tag,
  output logic                    dq_deq,

  // Segment manager
  output logic                    seg_alloc_req,
  input  logic                    seg_alloc_valid,
  input  logic [SEG_W-1:0]        seg_alloc_id,
  input  logic                    seg_free_empty,
  output logic                    seg_link_req,
  output logic [SEG_W-1:0]        seg_link_prev,
  output logic [SEG_W-1:0]        seg_link_next,
  output logic [3:0]              seg_link_mask,
  input  logic                    seg_link_ack,
  output logic                    seg_dec_req,
  output logic [SEG_W-1:0]        seg_dec_id,
  output logic                    seg_dec_head,
  input  logic                    seg_dec_ack,
  output logic                    seg_next_req,
  output logic [SEG_W-1:0]        seg_next_id,
  input  logic                    seg_next_valid,
  input  logic [SEG_W-1:0]        seg_next_data,

  // Frame status of this ingress
  output logic [TAG_W-1:0]        fs_tag,
  output logic [COUNT_W-1:0]      fs_count,
  output logic [SEG_W-1:0]        fs_seg,
  output logic                    fs_done,
  output logic [LENGTH_W-1:0]     fs_length,
  output logic                    fs_bad,
  output logic                    fs_err,
  output logic [31:0]             fs_fcs,

  // Frame status of all four ingresses
  input  logic [4*TAG_W-1:0]      fsi_tag,
  input  logic [4*COUNT_W-1:0]    fsi_count,
  input  logic [4*SEG_W-1:0]      fsi_seg,
  input  logic [3:0]              fsi_done,
  input  logic [4*LENGTH_W-1:0]   fsi_length,
  input  logic [3:0]              fsi_bad,
  input  logic [3:0]              fsi_err,
  input  logic [4*32-1:0]         fsi_fcs,

  // Register bus
  input  logic                    reg_req,
  input  logic                    reg_write,
  input  logic [5:0]              reg_addr,
  input  logic [31:0]             reg_wdata,
  output logic                    reg_ack,
  output logic [31:0]             reg_rdata,

  // Scan
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [3:0]              scan_in,
  output logic [3:0]              scan_out
);

  logic                    core_reset_q_n;
  logic                    core_reset_n;

  logic                    rx_enable;
  logic                    drop_untagged;
  logic [11:0]             pvid;
  logic                    rx_in_reset;
  logic                    tx_in_reset;

  logic                    rx_frame_event;
  logic                    rx_drop_event;
  logic                    rx_error_event;
  logic [LENGTH_W-1:0]     rx_frame_length;
  logic                    tx_frame_event;
  logic                    tx_stomp_event;
  logic                    tx_discard_event;
  logic [LENGTH_W-1:0]     tx_frame_length;

  logic                    ingress_dec_valid;
  logic [SEG_W-1:0]        ingress_dec_id;
  logic                    ingress_dec_ready;
  logic                    egress_dec_valid;
  logic [SEG_W-1:0]        egress_dec_id;
  logic                    egress_dec_ready;

  logic                    queue_write;
  logic [7:0]              queue_waddr;
  logic [31:0]             queue_wdata;
  logic                    queue_read;
  logic [7:0]              queue_raddr;
  logic [31:0]             queue_rdata;

  // Register the core reset like every other input, so that partition and
  // top registers leave reset in the same cycle
  always_ff @(posedge core_clk) begin
    core_reset_q_n <= core_rst_n;
  end

  assign core_reset_n = test_mode ? core_rst_n : core_reset_q_n;

  // Receive path
  swc_rx_path u_rx_path (
    .core_clk,
    .core_rst_n(core_reset_n),
    .core_reset_next_n(core_rst_n),
    .test_mode,
    .scan_en,
    .rx_clk,
    .rx_rst_n,
    .pcs_rx_d,
    .pcs_rx_c,
    .slot_bank,
    .bw_valid,
    .bw_addr,
    .bw_data,
    .lkp_req,
    .lkp_da,
    .lkp_vid,
    .lkp_head,
    .lkp_tag,
    .lkp_rsp,
    .lkp_mask,
    .seg_alloc_req,
    .seg_alloc_valid,
    .seg_alloc_id,
    .seg_free_empty,
    .seg_link_req,
    .seg_link_prev,
    .seg_link_next,
    .seg_link_mask,
    .seg_link_ack,
    .dec_valid(ingress_dec_valid),
    .dec_id(ingress_dec_id),
    .dec_ready(ingress_dec_ready),
    .fs_tag,
    .fs_count,
    .fs_seg,
    .fs_done,
    .fs_length,
    .fs_bad,
    .fs_err,
    .fs_fcs,
    .rx_enable,
    .drop_untagged,
    .pvid,
    .rx_in_reset,
    .rx_frame_event,
    .rx_drop_event,
    .rx_error_event,
    .rx_frame_length
  );

  // Transmit path
  swc_tx_path u_tx_path (
    .core_clk,
    .core_rst_n(core_reset_n),
    .core_reset_next_n(core_rst_n),
    .test_mode,
    .scan_en,
    .tx_clk,
    .tx_rst_n,
    .pcs_tx_d,
    .pcs_tx_c,
    .slot_bank,
    .br_valid,
    .br_addr,
    .br_data,
    .dq_valid,
    .dq_head,
    .dq_src,
    .dq_tag,
    .dq_deq,
    .queue_write,
    .queue_waddr,
    .queue_wdata,
    .queue_read,
    .queue_raddr,
    .queue_rdata,
    .seg_next_req,
    .seg_next_id,
    .seg_next_valid,
    .seg_next_data,
    .dec_valid(egress_dec_valid),
    .dec_id(egress_dec_id),
    .dec_ready(egress_dec_ready),
    .fsi_tag,
    .fsi_count,
    .fsi_seg,
    .fsi_done,
    .fsi_length,
    .fsi_bad,
    .fsi_err,
    .fsi_fcs,
    .tx_in_reset,
    .tx_frame_event,
    .tx_stomp_event,
    .tx_discard_event,
    .tx_frame_length
  );

  // Descriptor queue memory
  swc_sram_2p256x32 u_desc_queue (
    .clk(core_clk),
    .write(queue_write),
    .waddr(queue_waddr),
    .wdata(queue_wdata),
    .read(queue_read),
    .raddr(queue_raddr),
    .rdata(queue_rdata)
  );

  // Decrements of both paths
  swc_dec_merge u_dec_merge (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .ingress_valid(ingress_dec_valid),
    .ingress_id(ingress_dec_id),
    .ingress_ready(ingress_dec_ready),
    .egress_valid(egress_dec_valid),
    .egress_id(egress_dec_id),
    .egress_ready(egress_dec_ready),
    .seg_dec_req,
    .seg_dec_id,
    .seg_dec_head,
    .seg_dec_ack
  );

  // Port registers and counters
  swc_port_regs u_regs (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .reg_req,
    .reg_write,
    .reg_addr,
    .reg_wdata,
    .reg_ack,
    .reg_rdata,
    .rx_enable,
    .drop_untagged,
    .pvid,
    .rx_in_reset,
    .tx_in_reset,
    .rx_frame_event,
    .rx_drop_event,
    .rx_error_event,
    .rx_frame_length,
    .tx_frame_event,
    .tx_stomp_event,
    .tx_discard_event,
    .tx_frame_length
  );

  // Chains are stitched in the flow
  assign scan_out = '0;

endmodule
