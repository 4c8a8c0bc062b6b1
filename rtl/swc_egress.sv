// Egress read side
module swc_egress
  import swc_pkg::*;
#(
  parameter int PREFETCH_DEPTH = swc_pkg::PREFETCH_DEPTH
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // Registered slot schedule
  input  logic [2:0]             slot_bank,

  // Oldest descriptor
  input  logic                   head_valid,
  input  logic [SEG_W-1:0]       head_segment,
  input  logic [1:0]             head_src,
  input  logic [TAG_W-1:0]       head_tag,
  output logic                   take,

  // Registered frame status of the four ingresses
  input  logic [4*TAG_W-1:0]     fsi_tag,
  input  logic [4*COUNT_W-1:0]   fsi_count,
  input  logic [4*SEG_W-1:0]     fsi_seg,
  input  logic [3:0]             fsi_done,
  input  logic [4*LENGTH_W-1:0]  fsi_length,
  input  logic [3:0]             fsi_bad,
  input  logic [3:0]             fsi_err,
  input  logic [4*32-1:0]        fsi_fcs,

  // Bank read, data registered at the partition input
  output logic                   br_valid,
  output logic [SEG_W-1:0]       br_addr,
  input  logic [63:0]            br_data,

  // Link RAM read, response registered at the partition input
  output logic                   seg_next_req,
  output logic [SEG_W-1:0]       seg_next_id,
  input  logic                   seg_next_valid,
  input  logic [SEG_W-1:0]       seg_next_data,

  // Segment decrement
  output logic                   dec_valid,
  output logic [SEG_W-1:0]       dec_id,
  input  logic                   dec_ready,

  // Prefetch buffer
  output logic                   push,
  input  logic                   pop,

  // Frame under read, for the stomp stage
  output logic                   frame_end_known,
  output logic [COUNT_W-1:0]     frame_words,
  output logic [LENGTH_W-1:0]    frame_length,
  output logic                   frame_stomp,
  output logic [31:0]            frame_fcs,
  output logic                   frame_live,
  output logic [COUNT_W-1:0]     frame_live_count,
  output logic                   handover,
  input  logic                   stomp_busy
);

  localparam int INDEX_W = COUNT_W - 3;
  localparam int RESERVE_W = $clog2(PREFETCH_DEPTH + 1);
  localparam int DEC_DEPTH = 4;

  // Frame context
  logic                  active;
  logic [1:0]            src;
  logic [TAG_W-1:0]      tag;
  logic [COUNT_W-1:0]    position;
  logic                  end_known;
  logic [COUNT_W-1:0]    word_count;
  logic [LENGTH_W-1:0]   length;
  logic                  stomp;
  logic [31:0]           fcs;

  // Segment window
  logic [INDEX_W-1:0]    seg_index;
  logic [SEG_W-1:0]      current_seg;
  logic [SEG_W-1:0]      next_seg;
  logic                  next_valid;
  logic                  link_pending;

  // Read pipeline, stage 3 lines up with br_data
  logic                  stage0_record;
  logic                  stage0_leave;
  logic [COUNT_W-1:0]    stage0_position;
  logic                  stage1_valid;
  logic                  stage1_record;
  logic                  stage1_leave;
  logic [SEG_W-1:0]      stage1_addr;
  logic [COUNT_W-1:0]    stage1_position;
  logic                  stage2_valid;
  logic                  stage2_record;
  logic                  stage2_leave;
  logic [SEG_W-1:0]      stage2_addr;
  logic [COUNT_W-1:0]    stage2_position;
  logic                  stage3_valid;
  logic                  stage3_record;
  logic                  stage3_leave;
  logic [SEG_W-1:0]      stage3_addr;
  logic [COUNT_W-1:0]    stage3_position;

  // Credits
  logic [RESERVE_W-1:0]  reserved;
  logic [2:0]            dec_pending;
  logic [SEG_W-1:0]      dec_store [DEC_DEPTH];
  logic [1:0]            dec_write_pointer;
  logic [1:0]            dec_read_pointer;
  logic [2:0]            dec_count;

  // Effective context, the head descriptor while idle
  logic                  run;
  logic [1:0]            run_src;
  logic [TAG_W-1:0]      run_tag;
  logic [SEG_W-1:0]      run_current_seg;

  logic [3:0]            tag_equal;
  logic [3:0]            tag_ahead;
  logic                  live;
  logic                  ahead;
  logic                  stored;
  logic [COUNT_W-1:0]    live_count;
  logic [SEG_W-1:0]      live_seg;
  logic                  live_done;

  logic                  first;
  logic [COUNT_W-1:0]    data_position;
  logic                  record_read;
  logic                  within_words;
  logic                  within_count;
  logic                  within_head;
  logic                  data_allowed;
  logic [2:0]            read_bank;
  logic [INDEX_W-1:0]    next_index;
  logic                  in_current;
  logic                  in_next;
  logic                  seg_ready;
  logic [SEG_W-1:0]      read_seg;
  logic                  leave_read;
  logic                  ends_in_current;
  logic                  leave_allowed;
  logic                  room;
  logic                  credit;
  logic                  issue_record;
  logic                  issue_data;
  logic                  issue;
  logic                  issue_word;
  logic                  issue_leave;
  logic [RESERVE_W-1:0]  reserved_kept;
  logic [2:0]            dec_pending_kept;
  logic                  finish;
  logic                  finish_leave;
  logic                  fetch;
  logic                  fetch_direct;
  logic                  fetch_link;
  logic                  capture_status;
  logic                  capture_record;
  logic                  drop;
  logic                  dec_push;
  logic                  dec_pop;
  logic [LENGTH_W-1:0]   record_length;
  logic [COUNT_W-1:0]    record_words;

  assign run = active || head_valid;
  assign take = !active && head_valid;
  assign run_src = active ? src : head_src;
  assign run_tag = active ? tag : head_tag;
  assign run_current_seg = active ? current_seg : head_segment;

  // Compare the tag with every source, then select
  for (genvar port = 0; port < 4; port++) begin : g_compare
    assign tag_equal[port] = (run_tag == fsi_tag[port*TAG_W +: TAG_W]);
    assign tag_ahead[port] = (run_tag == fsi_tag[port*TAG_W +: TAG_W] + 1'b1);
  end

  assign live = tag_equal[run_src];
  assign ahead = tag_ahead[run_src];
  assign live_count = fsi_count[run_src*COUNT_W +: COUNT_W];
  assign live_seg = fsi_seg[run_src*SEG_W +: SEG_W];
  assign live_done = fsi_done[run_src];
  assign stored = !live && !ahead && !end_known;

  // Next position. A stored frame reads position 0 first for the end record.
  assign first = (position == '0);
  assign data_position = first ? COUNT_W'(1) : position;
  assign record_read = first && stored;

  // Bound the data position, compared in parallel with the tag. A stored
  // frame reads its head segment before the end record is back and drops
  // the words past the end.
  assign within_words = (data_position <= word_count);
  assign within_count = (data_position <= live_count);
  assign within_head = (data_position[COUNT_W-1:3] == '0);

  always_comb begin
    if (end_known) begin
      data_allowed = within_words;
    end else if (live) begin
      data_allowed = within_count;
    end else begin
      data_allowed = !ahead && !first && within_head;
    end
  end

  // Segment of the position
  assign next_index = seg_index + 1'b1;
  assign in_current = (data_position[COUNT_W-1:3] == seg_index);
  assign in_next = (data_position[COUNT_W-1:3] == next_index);
  assign seg_ready = in_current || (in_next && next_valid);
  assign read_seg = in_current ? run_current_seg : next_seg;

  // Leave a segment only with the next one in hand or at the frame's end,
  // because a freed segment can be linked again before its link entry is read
  assign ends_in_current = end_known && (word_count[COUNT_W-1:3] == seg_index);
  assign leave_allowed = !leave_read || next_valid || ends_in_current;

  // Issue one read in the slot of the position's bank
  assign read_bank = slot_bank ^ 3'b100;
  assign leave_read = (data_position[2:0] == 3'd7);
  assign room = (reserved < RESERVE_W'(PREFETCH_DEPTH));
  assign credit = leave_read ? (dec_pending <= 3'd2) : (dec_pending <= 3'd3);
  assign issue_record = record_read && (read_bank == 3'd0);
  assign issue_data = !record_read && data_allowed && (data_position[2:0] == read_bank) && room && leave_allowed;
  assign issue = run && seg_ready && credit && (issue_record || issue_data);
  assign issue_word = issue && !record_read;
  assign issue_leave = issue && leave_read;

  // Finish once every read has returned, then hand the frame over
  assign finish = active && end_known && !within_words && !br_valid && !stage1_valid && !stage2_valid && !stomp_busy;
  assign finish_leave = finish && (data_position[2:0] != 3'd0);
  assign handover = finish;

  // Next segment, from the live status or the link RAM
  assign fetch = run && !next_valid && !link_pending;
  assign fetch_direct = fetch && live && (live_count[COUNT_W-1:3] == next_index);
  assign fetch_link = fetch && !fetch_direct && ((end_known && (word_count[COUNT_W-1:3] >= next_index)) || (live && (live_count[COUNT_W-1:3] > next_index)));

  // End record, from the live status or from position 0
  assign capture_status = run && !end_known && live && live_done;
  assign capture_record = stage3_valid && stage3_record;
  assign record_length = br_data[ER_LENGTH_LSB +: LENGTH_W];
  assign record_words = COUNT_W'((12'(record_length) + 12'd7) >> 3);

  // Returned words
  assign drop = stage3_valid && !stage3_record && end_known && (stage3_position > word_count);
  assign push = stage3_valid && !stage3_record && !drop;

  // Frame context
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      position <= '0;
      end_known <= 1'b0;
    end else begin
      if (take) begin
        active <= 1'b1;
      end else if (finish) begin
        active <= 1'b0;
      end
      if (finish) begin
        position <= '0;
      end else if (issue) begin
        position <= record_read ? COUNT_W'(1) : data_position + 1'b1;
      end
      if (finish) begin
        end_known <= 1'b0;
      end else if (capture_status || capture_record) begin
        end_known <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      src <= head_src;
      tag <= head_tag;
    end
    if (capture_record) begin
      word_count <= record_words;
      length <= record_length;
      stomp <= br_data[ER_BAD_BIT] || br_data[ER_ERR_BIT];
      fcs <= br_data[ER_FCS_LSB +: 32];
    end else if (capture_status) begin
      word_count <= live_count;
      length <= fsi_length[run_src*LENGTH_W +: LENGTH_W];
      stomp <= fsi_bad[run_src] || fsi_err[run_src];
      fcs <= fsi_fcs[run_src*32 +: 32];
    end
  end

  // Segment window
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_index <= '0;
      next_valid <= 1'b0;
      link_pending <= 1'b0;
      seg_next_req <= 1'b0;
    end else begin
      seg_next_req <= fetch_link;
      if (finish) begin
        seg_index <= '0;
        next_valid <= 1'b0;
      end else if (issue && !in_current) begin
        seg_index <= next_index;
        next_valid <= 1'b0;
      end else if (fetch_direct || seg_next_valid) begin
        next_valid <= 1'b1;
      end
      if (fetch_link) begin
        link_pending <= 1'b1;
      end else if (seg_next_valid) begin
        link_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      current_seg <= head_segment;
    end else if (issue && !in_current) begin
      current_seg <= next_seg;
    end
    if (fetch_direct) begin
      next_seg <= live_seg;
    end else if (seg_next_valid) begin
      next_seg <= seg_next_data;
    end
    if (fetch_link) begin
      seg_next_id <= run_current_seg;
    end
  end

  // Read pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      br_valid <= 1'b0;
      stage0_leave <= 1'b0;
      stage1_valid <= 1'b0;
      stage1_leave <= 1'b0;
      stage2_valid <= 1'b0;
      stage2_leave <= 1'b0;
      stage3_valid <= 1'b0;
      stage3_leave <= 1'b0;
    end else begin
      br_valid <= issue;
      stage0_leave <= issue_leave || finish_leave;
      stage1_valid <= br_valid;
      stage1_leave <= stage0_leave;
      stage2_valid <= stage1_valid;
      stage2_leave <= stage1_leave;
      stage3_valid <= stage2_valid;
      stage3_leave <= stage2_leave;
    end
  end

  // The finish of a frame sends the segment to leave on the address lines
  // with br_valid low, so the decrement follows the last read through the
  // same stages.
  always_ff @(posedge clk) begin
    if (issue) begin
      br_addr <= read_seg;
    end else if (finish_leave) begin
      br_addr <= run_current_seg;
    end
    stage0_record <= record_read;
    stage0_position <= data_position;
    stage1_record <= stage0_record;
    stage1_addr <= br_addr;
    stage1_position <= stage0_position;
    stage2_record <= stage1_record;
    stage2_addr <= stage1_addr;
    stage2_position <= stage1_position;
    stage3_record <= stage2_record;
    stage3_addr <= stage2_addr;
    stage3_position <= stage2_position;
  end

  // Prefetch room, reserved at issue. The late issue and pop only select
  // between precomputed counts.
  assign reserved_kept = reserved - RESERVE_W'(drop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= '0;
    end else if (issue_word && !pop) begin
      reserved <= reserved_kept + 1'b1;
    end else if (pop && !issue_word) begin
      reserved <= reserved_kept - 1'b1;
    end else begin
      reserved <= reserved_kept;
    end
  end

  // Decrements, one credit per segment left and not yet passed on
  assign dec_push = stage3_leave;
  assign dec_pending_kept = dec_pending + 3'(finish_leave) - 3'(dec_pop);
  assign dec_pop = dec_valid && dec_ready;
  assign dec_valid = (dec_count != '0);
  assign dec_id = dec_store[dec_read_pointer];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_pending <= '0;
      dec_count <= '0;
      dec_write_pointer <= '0;
      dec_read_pointer <= '0;
    end else begin
      dec_pending <= issue_leave ? dec_pending_kept + 1'b1 : dec_pending_kept;
      dec_count <= dec_count + 3'(dec_push) - 3'(dec_pop);
      if (dec_push) begin
        dec_write_pointer <= dec_write_pointer + 1'b1;
      end
      if (dec_pop) begin
        dec_read_pointer <= dec_read_pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dec_push) begin
      dec_store[dec_write_pointer] <= stage3_addr;
    end
  end

  // Frame under read
  assign frame_end_known = end_known;
  assign frame_words = word_count;
  assign frame_length = length;
  assign frame_stomp = stomp;
  assign frame_fcs = fcs;
  assign frame_live = run && live;
  assign frame_live_count = live_count;

  // Rules the read side relies on
  assert property (@(posedge clk) disable iff (!rst_n)
    !(seg_next_valid && !link_pending));

  assert property (@(posedge clk) disable iff (!rst_n)
    !(finish && link_pending));

  assert property (@(posedge clk) disable iff (!rst_n)
    !(dec_push && (dec_count == 3'(DEC_DEPTH)) && !dec_pop));

  assert property (@(posedge clk) disable iff (!rst_n)
    !(finish_leave && (dec_pending > 3'd3)));

  assert property (@(posedge clk) disable iff (!rst_n)
    reserved <= RESERVE_W'(PREFETCH_DEPTH));

  assert property (@(posedge clk) disable iff (!rst_n)
    !(capture_record && capture_status));

  assert property (@(posedge clk) disable iff (!rst_n)
    !(push && !end_known && !live));

  assert property (@(posedge clk) disable iff (!rst_n)
    !(active && end_known && live && live_done && (live_count != word_count)));

endmodule
