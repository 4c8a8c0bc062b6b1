// Ingress
module swc_ingress
  import swc_pkg::*;
  import swc_rx_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // Receive FIFO read side
  input  logic                fifo_empty,
  input  rx_word_t            fifo_word,
  output logic                fifo_read,
  input  logic                rx_in_reset,

  // Port configuration
  input  logic                rx_enable,
  input  logic                drop_untagged,
  input  logic [11:0]         pvid,

  // Registered partition inputs
  input  logic [2:0]          slot_bank,
  input  logic                lkp_rsp,
  input  logic [3:0]          lkp_mask,
  input  logic                seg_alloc_valid,
  input  logic [SEG_W-1:0]    seg_alloc_id,
  input  logic                seg_free_empty,
  input  logic                seg_link_ack,

  // Bank write
  output logic                bw_valid,
  output logic [SEG_W-1:0]    bw_addr,
  output logic [63:0]         bw_data,

  // Lookup request
  output logic                lkp_req,
  output logic [47:0]         lkp_da,
  output logic [11:0]         lkp_vid,
  output logic [SEG_W-1:0]    lkp_head,
  output logic [TAG_W-1:0]    lkp_tag,

  // Segment manager
  output logic                seg_alloc_req,
  output logic                seg_link_req,
  output logic [SEG_W-1:0]    seg_link_prev,
  output logic [SEG_W-1:0]    seg_link_next,
  output logic [3:0]          seg_link_mask,
  output logic                dec_valid,
  output logic [SEG_W-1:0]    dec_id,
  input  logic                dec_ready,

  // Frame status
  output logic [TAG_W-1:0]    fs_tag,
  output logic [COUNT_W-1:0]  fs_count,
  output logic [SEG_W-1:0]    fs_seg,
  output logic                fs_done,
  output logic [LENGTH_W-1:0] fs_length,
  output logic                fs_bad,
  output logic                fs_err,
  output logic [31:0]         fs_fcs,

  // Counter events
  output logic                rx_frame_event,
  output logic                rx_drop_event,
  output logic                rx_error_event,
  output logic [LENGTH_W-1:0] rx_frame_length
);

  localparam int STAGE_DEPTH = 4;
  localparam int MAX_WORDS = MAX_FRAME_BYTES / 8;
  localparam int TIMEOUT_CYCLES = 64;

  // Word leaving the FIFO
  logic                word_valid;
  rx_word_t            word;
  logic                word_take;

  // Frame being received
  logic                frame_open;
  logic                pending_frame;
  logic [COUNT_W-1:0]  word_index;
  logic [COUNT_W-1:0]  position;
  logic [SEG_W-1:0]    frame_head;
  logic [SEG_W-1:0]    current_seg;
  logic                lookup_sent;
  logic                lookup_done;
  logic [3:0]          dest_mask;
  logic                link_wait;
  logic [COUNT_W-1:0]  link_position;
  logic [6:0]          idle_count;
  logic                idle_cycle;
  logic                timeout;

  // Segments in hand
  logic                hand_valid;
  logic [SEG_W-1:0]    hand_id;
  logic                alloc_wait;
  logic                alloc_send;
  logic                spare_valid;
  logic [SEG_W-1:0]    spare_id;
  logic                head_available;
  logic [SEG_W-1:0]    head_id;

  // Stage decisions
  logic                cut_request;
  logic                start_frame;
  logic                sof_drop;
  logic                push;
  logic [SEG_W-1:0]    push_seg;
  logic                lookup_send;
  logic                link_send;
  logic                close_normal;
  logic                close_cut;
  logic                early_drop;
  logic                mask_drop;
  logic                frame_drop;

  // Closed frame waiting to publish
  logic                close_valid;
  logic                close_ready;
  logic                close_is_cut;
  logic [COUNT_W-1:0]  close_words;
  logic [LENGTH_W-1:0] close_length;
  logic                close_err;
  logic                close_bad;
  logic [31:0]         close_fcs;
  logic                verdict_capture;
  logic                publish;
  logic                all_written;
  logic [TAG_W-1:0]    open_tag;

  // Staging buffer
  logic [63:0]         stage_data [STAGE_DEPTH];
  logic [SEG_W-1:0]    stage_seg [STAGE_DEPTH];
  logic [COUNT_W-1:0]  stage_position [STAGE_DEPTH];
  logic                stage_last [STAGE_DEPTH];
  logic [1:0]          stage_read;
  logic [1:0]          stage_write;
  logic [2:0]          stage_count;
  logic                stage_room;
  logic [63:0]         head_data;
  logic [SEG_W-1:0]    head_seg;
  logic [COUNT_W-1:0]  head_position;
  logic                head_last;
  logic                stage_pop;

  // Bank writer
  logic                bw_end_record;
  logic                bw_last;
  logic [COUNT_W-1:0]  bw_position;
  logic                end_record_load;
  logic                end_record_done;
  logic                data_written;
  logic [SEG_W-1:0]    end_record_head;
  logic [COUNT_W-1:0]  written;
  logic [COUNT_W-1:0]  written_next;
  logic                last_written;
  logic                last_written_next;
  logic [COUNT_W-1:0]  last_position;
  logic [COUNT_W-1:0]  last_position_next;
  logic [SEG_W-1:0]    write_seg;
  logic [SEG_W-1:0]    write_seg_next;
  logic [SEG_W-1:0]    prev_seg;
  logic [SEG_W-1:0]    prev_seg_next;
  logic                link_blocked;
  logic [COUNT_W-1:0]  commit_count;
  logic [SEG_W-1:0]    commit_seg;
  logic                dec_pending;

  // Check sequence and parser
  logic [31:0]         fcs;
  logic [31:0]         fcs_cut;
  logic                fcs_match;
  logic [47:0]         parsed_da;
  logic [11:0]         parsed_vid;
  logic                parsed_drop;

  // Take words out of the FIFO
  assign fifo_read = !fifo_empty && !rx_in_reset && (!word_valid || word_take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else if (rx_in_reset) begin
      word_valid <= 1'b0;
    end else if (fifo_read) begin
      word_valid <= 1'b1;
    end else if (word_take) begin
      word_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_read) begin
      word <= fifo_word;
    end
  end

  swc_crc u_crc (
    .clk,
    .update(push),
    .first(start_frame),
    .last(word.eof),
    .data(word.data),
    .nbytes(word.nbytes),
    .dbytes(word.dbytes),
    .fcs,
    .fcs_cut,
    .fcs_match
  );

  swc_parser u_parser (
    .clk,
    .capture(start_frame),
    .data(word.data),
    .rx_enable,
    .drop_untagged,
    .pvid,
    .da(parsed_da),
    .vid(parsed_vid),
    .drop(parsed_drop)
  );

  // Count cycles without input while a frame is open
  assign idle_cycle = frame_open && !word_valid && fifo_empty;
  assign timeout = frame_open && (idle_count == 7'(TIMEOUT_CYCLES));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_count <= '0;
    end else if (!idle_cycle) begin
      idle_count <= '0;
    end else if (!timeout) begin
      idle_count <= idle_count + 7'd1;
    end
  end

  // Decide what to do with the word
  assign position = frame_open ? word_index + 8'd1 : 8'd1;
  assign head_available = spare_valid || hand_valid;
  assign head_id = spare_valid ? spare_id : hand_id;
  assign stage_room = (stage_count != 3'(STAGE_DEPTH));
  assign cut_request = frame_open && (timeout || rx_in_reset || (word_valid && word.sof));

  always_comb begin
    word_take = 1'b0;
    start_frame = 1'b0;
    sof_drop = 1'b0;
    push = 1'b0;
    push_seg = current_seg;
    lookup_send = 1'b0;
    link_send = 1'b0;
    close_normal = 1'b0;
    close_cut = 1'b0;
    early_drop = 1'b0;

    if (!frame_open) begin
      if (word_valid && !word.sof) begin
        word_take = 1'b1;
      end else if (word_valid && !pending_frame) begin
        // Wait for a grant in flight rather than drop the frame
        if (word.eof || word.err || (!head_available && seg_free_empty)) begin
          word_take = 1'b1;
          sof_drop = 1'b1;
        end else if (head_available && stage_room) begin
          word_take = 1'b1;
          start_frame = 1'b1;
          push = 1'b1;
          push_seg = head_id;
        end
      end
    end else if (cut_request) begin
      close_cut = lookup_sent;
      early_drop = !lookup_sent;
    end else if (word_valid) begin
      if (!lookup_sent) begin
        if (parsed_drop || word.err || word.eof) begin
          word_take = 1'b1;
          early_drop = 1'b1;
        end else if (stage_room) begin
          word_take = 1'b1;
          push = 1'b1;
          lookup_send = 1'b1;
        end
      end else if (position[2:0] == 3'd0) begin
        // The first word of a segment needs the mask and a free segment
        if (lookup_done && !link_wait) begin
          if (hand_valid) begin
            if (stage_room) begin
              word_take = 1'b1;
              push = 1'b1;
              push_seg = hand_id;
              link_send = 1'b1;
              close_normal = word.eof;
            end
          end else if (seg_free_empty) begin
            word_take = 1'b1;
            close_cut = 1'b1;
          end
        end
      end else if (stage_room) begin
        word_take = 1'b1;
        push = 1'b1;
        close_normal = word.eof;
      end
    end
  end

  // A response with no destination drops the frame and keeps its head
  assign mask_drop = lkp_rsp && lookup_sent && !lookup_done && (lkp_mask == 4'd0);
  assign frame_drop = early_drop || mask_drop;

  // Track the frame being received
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      pending_frame <= 1'b0;
      word_index <= '0;
      lookup_sent <= 1'b0;
      lookup_done <= 1'b0;
      link_wait <= 1'b0;
      hand_valid <= 1'b0;
      alloc_wait <= 1'b0;
      spare_valid <= 1'b0;
      close_valid <= 1'b0;
      close_ready <= 1'b0;
      verdict_capture <= 1'b0;
    end else begin
      verdict_capture <= (close_normal || close_cut) && !frame_drop;

      if (start_frame) begin
        frame_open <= 1'b1;
        pending_frame <= 1'b1;
        word_index <= 8'd1;
      end else if (push) begin
        word_index <= word_index + 8'd1;
      end

      if (start_frame && spare_valid) begin
        spare_valid <= 1'b0;
      end

      // Keep one segment in hand
      if (seg_alloc_valid) begin
        hand_valid <= 1'b1;
        alloc_wait <= 1'b0;
      end else if (alloc_send) begin
        alloc_wait <= 1'b1;
      end
      if ((start_frame && !spare_valid) || link_send) begin
        hand_valid <= 1'b0;
      end

      if (lookup_send) begin
        lookup_sent <= 1'b1;
      end
      if (lkp_rsp && lookup_sent && !lookup_done) begin
        lookup_done <= 1'b1;
      end

      if (link_send) begin
        link_wait <= 1'b1;
      end else if (seg_link_ack) begin
        link_wait <= 1'b0;
      end

      if (close_normal || close_cut) begin
        frame_open <= 1'b0;
        close_valid <= 1'b1;
        close_ready <= 1'b0;
      end
      if (verdict_capture) begin
        close_ready <= close_valid;
      end

      if (publish) begin
        pending_frame <= 1'b0;
        lookup_sent <= 1'b0;
        lookup_done <= 1'b0;
        close_valid <= 1'b0;
        close_ready <= 1'b0;
      end

      if (frame_drop) begin
        frame_open <= 1'b0;
        pending_frame <= 1'b0;
        lookup_sent <= 1'b0;
        lookup_done <= 1'b0;
        close_valid <= 1'b0;
        close_ready <= 1'b0;
        spare_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_frame) begin
      frame_head <= head_id;
      current_seg <= head_id;
    end
    if (link_send) begin
      current_seg <= hand_id;
      link_position <= position;
    end
    if (seg_alloc_valid) begin
      hand_id <= seg_alloc_id;
    end
    if (frame_drop) begin
      spare_id <= frame_head;
    end
    if (lkp_rsp && lookup_sent && !lookup_done) begin
      dest_mask <= lkp_mask;
    end
    if (close_normal || close_cut) begin
      close_is_cut <= close_cut;
      close_words <= close_cut ? word_index : position;
      close_length <= close_cut ? {word_index, 3'b000} : {word_index, 3'b000} + LENGTH_W'(word.nbytes);
      close_err <= close_cut || word.err;
    end
    // Take the verdict once the last word has passed the check
    if (verdict_capture) begin
      close_fcs <= close_is_cut ? fcs_cut : fcs;
      close_bad <= close_err || !fcs_match;
    end
  end

  // Request a segment whenever the hand is empty
  assign alloc_send = !hand_valid && !alloc_wait;

  // Register the outgoing requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_alloc_req <= 1'b0;
      seg_link_req <= 1'b0;
      lkp_req <= 1'b0;
    end else begin
      seg_alloc_req <= alloc_send;
      seg_link_req <= link_send;
      lkp_req <= lookup_send;
    end
  end

  always_ff @(posedge clk) begin
    if (link_send) begin
      seg_link_prev <= current_seg;
      seg_link_next <= hand_id;
      seg_link_mask <= dest_mask;
    end
    if (lookup_send) begin
      lkp_da <= parsed_da;
      lkp_vid <= parsed_vid;
      lkp_head <= frame_head;
      lkp_tag <= open_tag;
    end
  end

  // Staging buffer
  assign head_data = stage_data[stage_read];
  assign head_seg = stage_seg[stage_read];
  assign head_position = stage_position[stage_read];
  assign head_last = stage_last[stage_read];
  assign end_record_load = fs_done && !dec_pending && (slot_bank == 3'd0);
  assign stage_pop = (stage_count != '0)
                  && (head_position[2:0] == slot_bank)
                  && !(head_position == 8'd1 && fs_done)
                  && !end_record_load
                  && !frame_drop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_read <= '0;
      stage_write <= '0;
      stage_count <= '0;
    end else if (frame_drop) begin
      stage_read <= '0;
      stage_write <= '0;
      stage_count <= '0;
    end else begin
      if (push) begin
        stage_write <= stage_write + 2'd1;
      end
      if (stage_pop) begin
        stage_read <= stage_read + 2'd1;
      end
      stage_count <= stage_count + 3'(push) - 3'(stage_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      stage_data[stage_write] <= word.data;
      stage_seg[stage_write] <= push_seg;
      stage_position[stage_write] <= position;
      stage_last[stage_write] <= word.eof;
    end
  end

  // Load the bank write for the slot that starts at the next edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bw_valid <= 1'b0;
    end else begin
      bw_valid <= end_record_load || stage_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (end_record_load) begin
      bw_addr <= end_record_head;
      bw_data <= {fs_fcs, 19'd0, fs_err, fs_bad, fs_length};
      bw_end_record <= 1'b1;
    end else if (stage_pop) begin
      bw_addr <= head_seg;
      bw_data <= head_data;
      bw_end_record <= 1'b0;
      bw_last <= head_last;
      bw_position <= head_position;
    end
  end

  // Count the writes that complete at the next edge
  assign data_written = bw_valid && !bw_end_record;
  assign end_record_done = bw_valid && bw_end_record;
  assign written_next = written + 8'(data_written && !bw_last);
  assign last_written_next = last_written || (data_written && bw_last);
  assign last_position_next = data_written ? bw_position : last_position;

  always_comb begin
    write_seg_next = write_seg;
    prev_seg_next = prev_seg;
    if (data_written && (bw_position == 8'd1 || bw_position[2:0] == 3'd0)) begin
      write_seg_next = bw_addr;
      prev_seg_next = write_seg;
    end
  end

  // Commit written words, holding the first word of a segment until its link is done
  assign link_blocked = link_wait && !seg_link_ack && (written_next >= link_position);
  assign commit_count = link_blocked ? link_position - 8'd1 : written_next;

  always_comb begin
    if (commit_count == '0) begin
      commit_seg = frame_head;
    end else if (commit_count[7:3] == last_position_next[7:3]) begin
      commit_seg = write_seg_next;
    end else begin
      commit_seg = prev_seg_next;
    end
  end

  assign all_written = close_is_cut ? (written_next == close_words) : last_written_next;
  assign publish = close_valid && close_ready && lookup_done
                && !(link_wait && !seg_link_ack)
                && !fs_done && all_written && !mask_drop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= '0;
      last_written <= 1'b0;
      last_position <= '0;
      write_seg <= '0;
      prev_seg <= '0;
      fs_tag <= '0;
      fs_count <= '0;
      fs_seg <= '0;
      fs_done <= 1'b0;
      fs_length <= '0;
      fs_bad <= 1'b0;
      fs_err <= 1'b0;
      fs_fcs <= '0;
      open_tag <= '0;
      dec_pending <= 1'b0;
    end else begin
      written <= written_next;
      last_written <= last_written_next;
      last_position <= last_position_next;
      write_seg <= write_seg_next;
      prev_seg <= prev_seg_next;

      if (!fs_done) begin
        fs_count <= commit_count;
        fs_seg <= commit_seg;
      end

      if (publish) begin
        fs_done <= 1'b1;
        fs_count <= close_words;
        fs_seg <= write_seg_next;
        fs_length <= close_length;
        fs_bad <= close_bad;
        fs_err <= close_err;
        fs_fcs <= close_fcs;
        open_tag <= open_tag + 1'b1;
      end

      // Close the frame once its end record is in the head
      if (end_record_done) begin
        fs_tag <= fs_tag + 1'b1;
        fs_done <= 1'b0;
        fs_count <= '0;
        fs_seg <= frame_head;
        written <= '0;
        last_written <= 1'b0;
        last_position <= '0;
        dec_pending <= 1'b1;
      end else if (dec_pending && dec_ready) begin
        dec_pending <= 1'b0;
      end

      if (frame_drop && !fs_done) begin
        written <= '0;
        last_written <= 1'b0;
        last_position <= '0;
        fs_count <= '0;
        fs_seg <= frame_head;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (publish) begin
      end_record_head <= frame_head;
    end
    if (end_record_done) begin
      dec_id <= end_record_head;
    end
  end

  assign dec_valid = dec_pending;

  // Pulse the counter events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_frame_event <= 1'b0;
      rx_drop_event <= 1'b0;
      rx_error_event <= 1'b0;
    end else begin
      rx_frame_event <= publish;
      rx_drop_event <= frame_drop || sof_drop;
      rx_error_event <= publish && close_bad;
    end
  end

  // The length is published with the frame
  assign rx_frame_length = fs_length;

  // Check the protocol rules
  always_ff @(posedge clk) begin
    if (rst_n) begin
      link_single: assert (!link_send || !link_wait);
      link_ack_expected: assert (!seg_link_ack || link_wait);
      lookup_single: assert (!lookup_send || (!lookup_sent && !lookup_done));
      lookup_response_expected: assert (!lkp_rsp || (lookup_sent && !lookup_done));
      grant_expected: assert (!seg_alloc_valid || (alloc_wait && !hand_valid));
      spare_free: assert (!frame_drop || !spare_valid);
      stage_no_overrun: assert (!push || (stage_room && position <= 8'(MAX_WORDS)));
      close_single: assert (!(close_normal || close_cut) || !close_valid);
      done_before_tag: assert (!end_record_done || fs_done);
      publish_or_advance: assert (!(publish && end_record_done));
    end
  end

endmodule
