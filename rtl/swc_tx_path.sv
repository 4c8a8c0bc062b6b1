// Transmit path
module swc_tx_path
  import swc_pkg::*;
#(
  parameter int PREFETCH_DEPTH = swc_pkg::PREFETCH_DEPTH
) (
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    core_reset_next_n,
  input  logic                    test_mode,
  input  logic                    scan_en,

  // PCS transmit
  input  logic                    tx_clk,
  input  logic                    tx_rst_n,
  output logic [31:0]             pcs_tx_d,
  output logic [3:0]              pcs_tx_c,

  // Slot schedule
  input  logic [2:0]              slot_bank,

  // Bank read
  output logic                    br_valid,
  output logic [SEG_W-1:0]        br_addr,
  input  logic [63:0]             br_data,

  // Descriptor enqueue
  input  logic                    dq_valid,
  input  logic [SEG_W-1:0]        dq_head,
  input  logic [1:0]              dq_src,
  input  logic [TAG_W-1:0]        dq_tag,
  output logic                    dq_deq,

  // Descriptor queue memory
  output logic                    queue_write,
  output logic [7:0]              queue_waddr,
  output logic [31:0]             queue_wdata,
  output logic                    queue_read,
  output logic [7:0]              queue_raddr,
  input  logic [31:0]             queue_rdata,

  // Link RAM read
  output logic                    seg_next_req,
  output logic [SEG_W-1:0]        seg_next_id,
  input  logic                    seg_next_valid,
  input  logic [SEG_W-1:0]        seg_next_data,

  // Segment decrement
  output logic                    dec_valid,
  output logic [SEG_W-1:0]        dec_id,
  input  logic                    dec_ready,

  // Frame status of all four ingresses
  input  logic [4*TAG_W-1:0]      fsi_tag,
  input  logic [4*COUNT_W-1:0]    fsi_count,
  input  logic [4*SEG_W-1:0]      fsi_seg,
  input  logic [3:0]              fsi_done,
  input  logic [4*LENGTH_W-1:0]   fsi_length,
  input  logic [3:0]              fsi_bad,
  input  logic [3:0]              fsi_err,
  input  logic [4*32-1:0]         fsi_fcs,

  // Status and counter events
  output logic                    tx_in_reset,
  output logic                    tx_frame_event,
  output logic                    tx_stomp_event,
  output logic                    tx_discard_event,
  output logic [LENGTH_W-1:0]     tx_frame_length
);

  localparam int FIFO_W = 64 + 4 + 1 + 1;

  // Input registers
  logic [2:0]              slot_bank_q;
  logic [63:0]             br_data_q;
  logic                    seg_next_valid_q;
  logic [SEG_W-1:0]        seg_next_data_q;
  logic [4*TAG_W-1:0]      fsi_tag_q;
  logic [4*COUNT_W-1:0]    fsi_count_q;
  logic [4*SEG_W-1:0]      fsi_seg_q;
  logic [3:0]              fsi_done_q;
  logic [4*LENGTH_W-1:0]   fsi_length_q;
  logic [3:0]              fsi_bad_q;
  logic [3:0]              fsi_err_q;
  logic [4*32-1:0]         fsi_fcs_q;

  logic                    head_valid;
  logic [SEG_W-1:0]        head_segment;
  logic [1:0]              head_src;
  logic [TAG_W-1:0]        head_tag;
  logic                    take;

  logic                    push;
  logic                    pop;
  logic                    prefetch_valid;
  logic [63:0]             prefetch_data;

  logic                    frame_end_known;
  logic [COUNT_W-1:0]      frame_words;
  logic [LENGTH_W-1:0]     frame_length;
  logic                    frame_stomp;
  logic [31:0]             frame_fcs;
  logic                    frame_live;
  logic [COUNT_W-1:0]      frame_live_count;
  logic                    handover;
  logic                    stomp_busy;

  logic                    fifo_write;
  logic [FIFO_W-1:0]       fifo_wdata;
  logic                    fifo_full;
  logic                    fifo_wreset;
  logic                    fifo_wclear;
  logic                    fifo_read;
  logic [FIFO_W-1:0]       fifo_rdata;
  logic                    fifo_empty;
  logic [3:0]              fifo_rlevel;
  logic                    fifo_rreset;
  logic                    fifo_rclear;
  logic                    frame_ready;
  logic                    stored_eof;
  logic                    dropped_eof;

  logic                    tx_reset_n;
  logic                    core_reset_in_tx_n;
  logic                    stomp_discard_event;
  logic                    underrun_toggle;
  logic                    underrun_toggle_in_core;
  logic                    underrun_toggle_seen;
  logic                    underrun_event;
  logic                    done_toggle;
  logic                    done_toggle_in_core;
  logic                    done_toggle_seen;
  logic                    done_event;
  logic [3:0]              frames_unsent;
  logic                    cut_stored;
  logic                    cut_coming;
  logic                    cut_eof;
  logic                    cut_counted;
  logic                    wreset_q;
  logic                    wreset_qq;
  logic                    flush;
  logic [4:0]              discard_backlog;
  logic [4:0]              discard_total;

  // Register the partition inputs
  always_ff @(posedge core_clk) begin
    slot_bank_q <= slot_bank;
    br_data_q <= br_data;
    seg_next_data_q <= seg_next_data;
    fsi_tag_q <= fsi_tag;
    fsi_count_q <= fsi_count;
    fsi_seg_q <= fsi_seg;
    fsi_length_q <= fsi_length;
    fsi_bad_q <= fsi_bad;
    fsi_err_q <= fsi_err;
    fsi_fcs_q <= fsi_fcs;
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      seg_next_valid_q <= 1'b0;
      fsi_done_q <= '0;
    end else begin
      seg_next_valid_q <= seg_next_valid;
      fsi_done_q <= fsi_done;
    end
  end

  // Descriptor queue
  swc_desc_queue u_desc_queue (
    .clk(core_clk),
    .rst_n(core_rst_n),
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
    .head_valid,
    .head_segment,
    .head_src,
    .head_tag,
    .take
  );

  // Reads, segment walk and decrements
  swc_egress #(
    .PREFETCH_DEPTH(PREFETCH_DEPTH)
  ) u_egress (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .slot_bank(slot_bank_q),
    .head_valid,
    .head_segment,
    .head_src,
    .head_tag,
    .take,
    .fsi_tag(fsi_tag_q),
    .fsi_count(fsi_count_q),
    .fsi_seg(fsi_seg_q),
    .fsi_done(fsi_done_q),
    .fsi_length(fsi_length_q),
    .fsi_bad(fsi_bad_q),
    .fsi_err(fsi_err_q),
    .fsi_fcs(fsi_fcs_q),
    .br_valid,
    .br_addr,
    .br_data(br_data_q),
    .seg_next_req,
    .seg_next_id,
    .seg_next_valid(seg_next_valid_q),
    .seg_next_data(seg_next_data_q),
    .dec_valid,
    .dec_id,
    .dec_ready,
    .push,
    .pop,
    .frame_end_known,
    .frame_words,
    .frame_length,
    .frame_stomp,
    .frame_fcs,
    .frame_live,
    .frame_live_count,
    .handover,
    .stomp_busy
  );

  swc_prefetch #(
    .DEPTH(PREFETCH_DEPTH)
  ) u_prefetch (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .push,
    .push_data(br_data_q),
    .head_valid(prefetch_valid),
    .head_data(prefetch_data),
    .pop
  );

  swc_stomp u_stomp (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .head_valid(prefetch_valid),
    .head_data(prefetch_data),
    .pop,
    .frame_end_known,
    .frame_words,
    .frame_length,
    .frame_stomp,
    .frame_fcs,
    .frame_live,
    .frame_live_count,
    .handover,
    .busy(stomp_busy),
    .tx_in_reset,
    .fifo_write,
    .fifo_data(fifo_wdata),
    .fifo_full,
    .frame_event(tx_frame_event),
    .stomp_event(tx_stomp_event),
    .discard_event(stomp_discard_event),
    .event_length(tx_frame_length)
  );

  // Transmit reset, and the core reset seen in tx_clk
  swc_reset_sync u_tx_reset_sync (
    .clk(tx_clk),
    .rst_n(tx_rst_n),
    .test_mode,
    .rst_n_out(tx_reset_n)
  );

  swc_reset_sync u_core_reset_sync (
    .clk(tx_clk),
    .rst_n(core_rst_n),
    .test_mode,
    .rst_n_out(core_reset_in_tx_n)
  );

  // Transmit FIFO
  swc_async_fifo #(
    .WIDTH(FIFO_W),
    .ADDR_W(3)
  ) u_tx_fifo (
    .test_mode,
    .wclk(core_clk),
    .wrst_n(core_reset_next_n),
    .winc(fifo_write),
    .wdata(fifo_wdata),
    .wfull(fifo_full),
    .wlevel(),
    .wreset(fifo_wreset),
    .whold(),
    .wclear(fifo_wclear),
    .rclk(tx_clk),
    .rrst_n(tx_reset_n),
    .rinc(fifo_read),
    .rdata(fifo_rdata),
    .rempty(fifo_empty),
    .rlevel(fifo_rlevel),
    .rreset(fifo_rreset),
    .rhold(),
    .rclear(fifo_rclear)
  );

  // Last words that the FIFO stores, and those that it drops in reset
  assign stored_eof = fifo_write && !fifo_full && fifo_wdata[69] && !fifo_wreset;
  assign dropped_eof = fifo_write && !fifo_full && fifo_wdata[69] && fifo_wreset;

  swc_tx_frame_count u_frame_count (
    .wclk(core_clk),
    .wrst_n(!fifo_wclear),
    .eof_write(stored_eof),
    .rclk(tx_clk),
    .rrst_n(!fifo_rclear),
    .eof_read(fifo_read && fifo_rdata[69]),
    .frame_ready
  );

  swc_tx_encoder u_encoder (
    .clk(tx_clk),
    .rst_n(tx_reset_n),
    .core_rst_n(core_reset_in_tx_n),
    .fifo_data(fifo_rdata),
    .fifo_empty,
    .fifo_level(fifo_rlevel),
    .fifo_reset(fifo_rreset),
    .frame_ready,
    .fifo_read,
    .pcs_tx_d,
    .pcs_tx_c,
    .discard_toggle(underrun_toggle),
    .done_toggle
  );

  // The FIFO's write side is in core_clk
  assign tx_in_reset = fifo_wreset;

  // Bring the underruns and the finished frames across
  swc_sync u_underrun_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(underrun_toggle),
    .q(underrun_toggle_in_core)
  );

  swc_sync u_done_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(done_toggle),
    .q(done_toggle_in_core)
  );

  assign underrun_event = underrun_toggle_in_core != underrun_toggle_seen;
  assign done_event = done_toggle_in_core != done_toggle_seen;

  // Count the frames whose last word the FIFO holds or the encoder has not
  // yet sent. The transmit reset removes them, so they are counted as
  // discards one cycle after the write side enters its reset, when the
  // last finished frame before the reset has crossed.
  assign flush = wreset_q && !wreset_qq;

  // Count a frame that underran once. Its last word is either in the FIFO
  // already, when a frame is unsent as the underrun crosses, or still to
  // come, and it must then not count again when the transmit reset removes
  // it from the FIFO, the write side drops it or the stomp stage discards it.
  assign cut_eof = cut_coming || (underrun_event && frames_unsent == '0);
  assign cut_counted = cut_eof && (dropped_eof || stomp_discard_event);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      underrun_toggle_seen <= 1'b0;
      done_toggle_seen <= 1'b0;
      frames_unsent <= '0;
      cut_stored <= 1'b0;
      cut_coming <= 1'b0;
      wreset_q <= 1'b1;
      wreset_qq <= 1'b1;
    end else begin
      underrun_toggle_seen <= underrun_toggle_in_core;
      done_toggle_seen <= done_toggle_in_core;
      wreset_q <= fifo_wreset;
      wreset_qq <= wreset_q;
      if (flush) begin
        frames_unsent <= '0;
      end else begin
        frames_unsent <= frames_unsent + 4'(stored_eof) - 4'(done_event);
      end

      // Follow the last word of the frame that underran
      if (cut_eof && (stored_eof || dropped_eof || stomp_discard_event)) begin
        cut_coming <= 1'b0;
      end else if (underrun_event && frames_unsent == '0) begin
        cut_coming <= 1'b1;
      end
      if (flush || (cut_stored && done_event)) begin
        cut_stored <= 1'b0;
      end else if ((underrun_event && frames_unsent != '0) || (cut_eof && stored_eof)) begin
        cut_stored <= 1'b1;
      end
    end
  end

  // Merge the discards, which can come several in one cycle, into one
  // event per cycle
  assign discard_total = discard_backlog + 5'(stomp_discard_event) + 5'(underrun_event) + 5'(dropped_eof)
    - 5'(cut_counted) + (flush ? 5'(frames_unsent - 4'(cut_stored)) : 5'd0);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      discard_backlog <= '0;
      tx_discard_event <= 1'b0;
    end else begin
      discard_backlog <= discard_total - 5'(discard_total != '0);
      tx_discard_event <= (discard_total != '0);
    end
  end

endmodule
