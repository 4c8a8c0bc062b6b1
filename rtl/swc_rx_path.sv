// Receive path
module swc_rx_path
  import swc_pkg::*;
  import swc_rx_pkg::*;
(
  input  logic                core_clk,
  input  logic                core_rst_n,
  input  logic                core_reset_next_n,
  input  logic                test_mode,
  input  logic                scan_en,

  input  logic                rx_clk,
  input  logic                rx_rst_n,
  input  logic [31:0]         pcs_rx_d,
  input  logic [3:0]          pcs_rx_c,

  input  logic [2:0]          slot_bank,

  output logic                bw_valid,
  output logic [SEG_W-1:0]    bw_addr,
  output logic [63:0]         bw_data,

  output logic                lkp_req,
  output logic [47:0]         lkp_da,
  output logic [11:0]         lkp_vid,
  output logic [SEG_W-1:0]    lkp_head,
  output logic [TAG_W-1:0]    lkp_tag,
  input  logic                lkp_rsp,
  input  logic [3:0]          lkp_mask,

  output logic                seg_alloc_req,
  input  logic                seg_alloc_valid,
  input  logic [SEG_W-1:0]    seg_alloc_id,
  input  logic                seg_free_empty,
  output logic                seg_link_req,
  output logic [SEG_W-1:0]    seg_link_prev,
  output logic [SEG_W-1:0]    seg_link_next,
  output logic [3:0]          seg_link_mask,
  input  logic                seg_link_ack,

  output logic                dec_valid,
  output logic [SEG_W-1:0]    dec_id,
  input  logic                dec_ready,

  output logic [TAG_W-1:0]    fs_tag,
  output logic [COUNT_W-1:0]  fs_count,
  output logic [SEG_W-1:0]    fs_seg,
  output logic                fs_done,
  output logic [LENGTH_W-1:0] fs_length,
  output logic                fs_bad,
  output logic                fs_err,
  output logic [31:0]         fs_fcs,

  input  logic                rx_enable,
  input  logic                drop_untagged,
  input  logic [11:0]         pvid,

  output logic                rx_in_reset,
  output logic                rx_frame_event,
  output logic                rx_drop_event,
  output logic                rx_error_event,
  output logic [LENGTH_W-1:0] rx_frame_length
);

  logic                rx_sync_rst_n;
  logic                decoder_hold;
  logic                decoder_rst_n;
  logic                decoder_valid;
  rx_word_t            decoder_word;
  logic                fifo_full;
  logic                fifo_read;
  logic                fifo_empty;
  rx_word_t            fifo_word;
  logic                fifo_read_reset;

  logic [2:0]          slot_bank_q;
  logic                lkp_rsp_q;
  logic [3:0]          lkp_mask_q;
  logic                seg_alloc_valid_q;
  logic [SEG_W-1:0]    seg_alloc_id_q;
  logic                seg_free_empty_q;
  logic                seg_link_ack_q;

  // Release the receive reset in the receive clock domain
  swc_reset_sync u_rx_reset_sync (
    .clk(rx_clk),
    .rst_n(rx_rst_n),
    .test_mode,
    .rst_n_out(rx_sync_rst_n)
  );

  // The decoder runs once the write side of the FIFO has done its reset
  // handshake. In test mode the reset pins control it, as they do the
  // FIFO's pointers.
  assign decoder_rst_n = test_mode ? (rx_sync_rst_n && core_rst_n) : (rx_sync_rst_n && !decoder_hold);

  swc_rx_decoder u_decoder (
    .clk(rx_clk),
    .rst_n(decoder_rst_n),
    .pcs_d(pcs_rx_d),
    .pcs_c(pcs_rx_c),
    .word_valid(decoder_valid),
    .word(decoder_word),
    .fifo_full
  );

  swc_async_fifo #(
    .WIDTH(RX_WORD_W),
    .ADDR_W(3)
  ) u_fifo (
    .test_mode,
    .wclk(rx_clk),
    .wrst_n(rx_sync_rst_n),
    .winc(decoder_valid),
    .wdata(decoder_word),
    .wfull(fifo_full),
    .wlevel(),
    .wreset(),
    .whold(decoder_hold),
    .wclear(),
    .rclk(core_clk),
    .rrst_n(core_reset_next_n),
    .rinc(fifo_read),
    .rdata(fifo_word),
    .rempty(fifo_empty),
    .rlevel(),
    .rreset(fifo_read_reset),
    .rhold(),
    .rclear()
  );

  // Register the partition inputs
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rx_in_reset <= 1'b1;
      lkp_rsp_q <= 1'b0;
      seg_alloc_valid_q <= 1'b0;
      seg_free_empty_q <= 1'b0;
      seg_link_ack_q <= 1'b0;
    end else begin
      rx_in_reset <= fifo_read_reset;
      lkp_rsp_q <= lkp_rsp;
      seg_alloc_valid_q <= seg_alloc_valid;
      seg_free_empty_q <= seg_free_empty;
      seg_link_ack_q <= seg_link_ack;
    end
  end

  always_ff @(posedge core_clk) begin
    slot_bank_q <= slot_bank;
    lkp_mask_q <= lkp_mask;
    seg_alloc_id_q <= seg_alloc_id;
  end

  swc_ingress u_ingress (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .fifo_empty,
    .fifo_word,
    .fifo_read,
    .rx_in_reset,
    .rx_enable,
    .drop_untagged,
    .pvid,
    .slot_bank(slot_bank_q),
    .lkp_rsp(lkp_rsp_q),
    .lkp_mask(lkp_mask_q),
    .seg_alloc_valid(seg_alloc_valid_q),
    .seg_alloc_id(seg_alloc_id_q),
    .seg_free_empty(seg_free_empty_q),
    .seg_link_ack(seg_link_ack_q),
    .bw_valid,
    .bw_addr,
    .bw_data,
    .lkp_req,
    .lkp_da,
    .lkp_vid,
    .lkp_head,
    .lkp_tag,
    .seg_alloc_req,
    .seg_link_req,
    .seg_link_prev,
    .seg_link_next,
    .seg_link_mask,
    .dec_valid,
    .dec_id,
    .dec_ready,
    .fs_tag,
    .fs_count,
    .fs_seg,
    .fs_done,
    .fs_length,
    .fs_bad,
    .fs_err,
    .fs_fcs,
    .rx_frame_event,
    .rx_drop_event,
    .rx_error_event,
    .rx_frame_length
  );

endmodule
