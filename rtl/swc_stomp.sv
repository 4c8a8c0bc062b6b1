// Stomp stage
module swc_stomp
  import swc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Prefetch buffer head
  input  logic                  head_valid,
  input  logic [63:0]           head_data,
  output logic                  pop,

  // Frame under read
  input  logic                  frame_end_known,
  input  logic [COUNT_W-1:0]    frame_words,
  input  logic [LENGTH_W-1:0]   frame_length,
  input  logic                  frame_stomp,
  input  logic [31:0]           frame_fcs,
  input  logic                  frame_live,
  input  logic [COUNT_W-1:0]    frame_live_count,
  input  logic                  handover,
  output logic                  busy,

  // Transmit FIFO write side
  input  logic                  tx_in_reset,
  output logic                  fifo_write,
  output logic [69:0]           fifo_data,
  input  logic                  fifo_full,

  // Counter events
  output logic                  frame_event,
  output logic                  stomp_event,
  output logic                  discard_event,
  output logic [LENGTH_W-1:0]   event_length
);

  // Frame handed over by the read side
  logic [COUNT_W-1:0]   held_words;
  logic [LENGTH_W-1:0]  held_length;
  logic                 held_stomp;
  logic [31:0]          held_fcs;

  logic [COUNT_W-1:0]   word_index;
  logic                 frame_discard;
  logic                 read_frame_sent;

  // Output register
  logic                 out_valid;
  logic [63:0]          out_data;
  logic [3:0]           out_bytes;
  logic                 out_sof;
  logic                 out_eof;
  logic                 out_discard;
  logic                 out_stomped;
  logic [LENGTH_W-1:0]  out_length;

  logic                 known;
  logic [COUNT_W-1:0]   words;
  logic [LENGTH_W-1:0]  length;
  logic                 stomp;
  logic [31:0]          fcs;
  logic                 committed;
  logic                 is_last;
  logic                 is_second;
  logic [3:0]           last_bytes;
  logic [3:0]           fcs_start;
  logic                 out_accept;
  logic                 release_word;
  logic                 discard_word;
  logic [63:0]          word_data;

  // Select the frame of the head word
  assign known = busy || frame_end_known;
  assign words = busy ? held_words : frame_words;
  assign length = busy ? held_length : frame_length;
  assign stomp = busy ? held_stomp : frame_stomp;
  assign fcs = busy ? held_fcs : frame_fcs;

  // Word i leaves once word i + 2 is committed or the end record is known
  assign committed = frame_live && (9'(frame_live_count) >= 9'(word_index) + 9'd3);
  assign is_last = known && (9'(word_index) + 9'd1 == 9'(words));
  assign is_second = known && (9'(word_index) + 9'd2 == 9'(words));

  assign out_accept = out_valid && (out_discard || !fifo_full);
  assign release_word = head_valid && (known || committed) && (!out_valid || out_accept);
  assign pop = release_word;
  assign discard_word = tx_in_reset || ((word_index != '0) && frame_discard);

  // Replace the last four frame bytes with the complement of F. Window byte
  // q counts from lane 0 of the second to last word, and F starts at byte
  // last_bytes + 4 of that window.
  assign last_bytes = (length[2:0] == 3'd0) ? 4'd8 : {1'b0, length[2:0]};
  assign fcs_start = last_bytes + 4'd4;

  always_comb begin
    word_data = head_data;
    for (int lane = 0; lane < 8; lane++) begin
      logic [3:0] window_byte;
      logic [3:0] fcs_byte;
      window_byte = {is_last, 3'(lane)};
      fcs_byte = window_byte - fcs_start;
      if (stomp && (is_last || is_second) && (window_byte >= fcs_start) && (fcs_byte < 4'd4)) begin
        word_data[lane*8 +: 8] = ~fcs[fcs_byte[1:0]*8 +: 8];
      end
    end
  end

  // Word position and transmit reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_index <= '0;
      frame_discard <= 1'b0;
    end else begin
      if (release_word) begin
        word_index <= is_last ? '0 : word_index + 1'b1;
        frame_discard <= discard_word;
      end else if (word_index != '0) begin
        frame_discard <= frame_discard || tx_in_reset;
      end
    end
  end

  // Hold the frame info once the read side moves on. The last word can
  // leave before the handover while the read side still waits for reads
  // past the end of a stored frame, and such a frame is not held.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      read_frame_sent <= 1'b0;
    end else begin
      if (handover) begin
        busy <= !(read_frame_sent || (release_word && is_last));
      end else if (busy && release_word && is_last) begin
        busy <= 1'b0;
      end
      if (handover) begin
        read_frame_sent <= 1'b0;
      end else if (!busy && release_word && is_last) begin
        read_frame_sent <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (handover) begin
      held_words <= frame_words;
      held_length <= frame_length;
      held_stomp <= frame_stomp;
      held_fcs <= frame_fcs;
    end
  end

  // Output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (release_word) begin
      out_valid <= 1'b1;
    end else if (out_accept) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (release_word) begin
      out_data <= word_data;
      out_bytes <= is_last ? last_bytes : 4'd8;
      out_sof <= (word_index == '0);
      out_eof <= is_last;
      out_discard <= discard_word;
      out_stomped <= stomp;
      out_length <= length;
    end
  end

  assign fifo_write = out_valid && !out_discard;
  assign fifo_data = {out_eof, out_sof, out_bytes, out_data};

  // Counter events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_event <= 1'b0;
      stomp_event <= 1'b0;
      discard_event <= 1'b0;
    end else begin
      frame_event <= out_accept && out_eof && !out_discard;
      stomp_event <= out_accept && out_eof && !out_discard && out_stomped;
      discard_event <= out_accept && out_eof && out_discard;
    end
  end

  always_ff @(posedge clk) begin
    if (out_accept && out_eof) begin
      event_length <= out_length;
    end
  end

  // Never release a word that may be the last one without the end record
  assert property (@(posedge clk) disable iff (!rst_n)
    !(release_word && !known && !committed));

  assert property (@(posedge clk) disable iff (!rst_n)
    !(release_word && known && (word_index >= words)));

  assert property (@(posedge clk) disable iff (!rst_n)
    !(handover && busy));

endmodule
