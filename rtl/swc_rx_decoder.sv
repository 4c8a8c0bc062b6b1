// Receive decoder
module swc_rx_decoder
  import swc_pkg::*;
  import swc_rx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] pcs_d,
  input  logic [3:0]  pcs_c,

  output logic        word_valid,
  output rx_word_t    word,
  input  logic        fifo_full
);

  localparam int MAX_WORDS = MAX_FRAME_BYTES / 8;
  localparam int MIN_WORDS = 8;

  typedef enum logic [1:0] {
    IDLE,
    PREAMBLE,
    DATA
  } state_t;

  logic [31:0] column_d;
  logic [3:0]  column_c;

  state_t      state;
  state_t      state_next;
  logic        low_filled;
  logic        low_filled_next;
  logic        high_filled;
  logic        high_filled_next;
  logic        first_word;
  logic        first_word_next;
  logic        frame_err;
  logic        frame_err_next;
  logic [7:0]  frame_words;
  logic [7:0]  frame_words_next;
  logic [63:0] buffer;
  logic [63:0] buffer_next;
  logic        tail_valid;
  logic        tail_valid_next;
  logic [3:0]  tail_nbytes;
  logic [3:0]  tail_nbytes_next;
  logic        tail_err;
  logic        tail_err_next;

  logic        release_word;
  rx_word_t    released;

  logic [3:0]  lane_terminate;
  logic [2:0]  terminate_lane;
  logic        has_terminate;
  logic        is_start;
  logic        start_bad;
  logic        sfd_bad;
  logic        column_err;
  logic        idle_or_fault;
  logic        runt;
  logic        at_limit;
  logic        word_waiting;
  logic        start_lost;
  logic        lost_load;
  logic        overflow;

  // Register the client interface
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_c <= '0;
    end else begin
      column_c <= pcs_c;
    end
  end

  always_ff @(posedge clk) begin
    column_d <= pcs_d;
  end

  // Classify the column
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign lane_terminate[lane] = column_c[lane] && (column_d[8*lane +: 8] == CHAR_TERMINATE);
  end

  always_comb begin
    terminate_lane = 3'd4;
    for (int lane = 3; lane >= 0; lane--) begin
      if (lane_terminate[lane]) begin
        terminate_lane = 3'(lane);
      end
    end
  end

  assign has_terminate = |lane_terminate;
  assign is_start = column_c[0] && (column_d[7:0] == CHAR_START);
  assign start_bad = (column_c != 4'b0001) || (column_d[31:8] != {3{CHAR_PREAMBLE}});
  assign sfd_bad = (column_c != 4'b0000) || (column_d != {CHAR_SFD, {3{CHAR_PREAMBLE}}});

  // Idle or ordered set in lane 0
  assign idle_or_fault = column_c[0] && ((column_d[7:0] == CHAR_IDLE) || (column_d[7:0] == CHAR_SEQUENCE));

  // Flag control characters ahead of the terminate
  always_comb begin
    column_err = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      if (3'(lane) < terminate_lane && column_c[lane]) begin
        column_err = 1'b1;
      end
    end
  end

  assign runt = (frame_words < 8'(MIN_WORDS));
  assign at_limit = (frame_words == 8'(MAX_WORDS));

  // Pack columns into words one column behind the input
  always_comb begin
    state_next = state;
    low_filled_next = low_filled;
    high_filled_next = high_filled;
    first_word_next = first_word;
    frame_err_next = frame_err;
    frame_words_next = frame_words;
    buffer_next = buffer;
    tail_valid_next = 1'b0;
    tail_nbytes_next = tail_nbytes;
    tail_err_next = tail_err;

    release_word = 1'b0;
    released.data = buffer;
    released.nbytes = 4'd8;
    released.dbytes = 4'd8;
    released.sof = first_word;
    released.eof = 1'b0;
    released.err = frame_err;

    // Send the short last word one column after the terminate
    if (tail_valid) begin
      release_word = 1'b1;
      released.nbytes = tail_nbytes;
      released.dbytes = 4'd0;
      released.sof = 1'b0;
      released.eof = 1'b1;
      released.err = tail_err;
    end

    case (state)
      IDLE: begin
        if (is_start) begin
          state_next = PREAMBLE;
          frame_err_next = start_bad;
        end
      end

      PREAMBLE: begin
        if (is_start) begin
          frame_err_next = start_bad;
        end else if (has_terminate) begin
          state_next = IDLE;
        end else begin
          state_next = DATA;
          frame_err_next = frame_err || sfd_bad;
          first_word_next = 1'b1;
          low_filled_next = 1'b0;
          high_filled_next = 1'b0;
          frame_words_next = '0;
        end
      end

      default: begin
        if (is_start) begin
          // End the open frame as errored and begin the next
          release_word = low_filled || high_filled;
          released.nbytes = high_filled ? 4'd8 : 4'd4;
          released.dbytes = high_filled ? 4'd4 : 4'd0;
          released.eof = 1'b1;
          released.err = 1'b1;
          state_next = PREAMBLE;
          frame_err_next = start_bad;
        end else if (idle_or_fault && !has_terminate) begin
          // End the frame as errored at an idle or fault column, so that a
          // link lost in mid-frame does not hold its destinations
          release_word = low_filled || high_filled;
          released.nbytes = high_filled ? 4'd8 : 4'd4;
          released.dbytes = high_filled ? 4'd4 : 4'd0;
          released.eof = 1'b1;
          released.err = 1'b1;
          state_next = IDLE;
          low_filled_next = 1'b0;
          high_filled_next = 1'b0;
        end else if (!has_terminate) begin
          frame_err_next = frame_err || column_err;
          if (high_filled) begin
            release_word = 1'b1;
            if (at_limit) begin
              // Cut the frame after the length limit
              released.dbytes = 4'd4;
              released.eof = 1'b1;
              released.err = 1'b1;
              state_next = IDLE;
              high_filled_next = 1'b0;
            end else begin
              buffer_next[31:0] = column_d;
              low_filled_next = 1'b1;
              high_filled_next = 1'b0;
              first_word_next = 1'b0;
            end
          end else if (low_filled) begin
            buffer_next[63:32] = column_d;
            low_filled_next = 1'b0;
            high_filled_next = 1'b1;
            frame_words_next = frame_words + 8'd1;
          end else begin
            buffer_next[31:0] = column_d;
            low_filled_next = 1'b1;
          end
        end else begin
          state_next = IDLE;
          if (high_filled) begin
            release_word = 1'b1;
            if (at_limit && terminate_lane != 3'd0) begin
              released.dbytes = 4'd4;
              released.eof = 1'b1;
              released.err = 1'b1;
            end else begin
              released.dbytes = 4'd4 + 4'(terminate_lane);
              released.eof = (terminate_lane == 3'd0);
              released.err = frame_err || (runt && terminate_lane == 3'd0);
              buffer_next[31:0] = column_d;
              tail_valid_next = (terminate_lane != 3'd0);
              tail_nbytes_next = 4'(terminate_lane);
              tail_err_next = frame_err || column_err || runt;
            end
          end else if (low_filled) begin
            release_word = 1'b1;
            released.data = {column_d, buffer[31:0]};
            released.nbytes = 4'd4 + 4'(terminate_lane);
            released.dbytes = 4'(terminate_lane);
            released.eof = 1'b1;
            released.err = frame_err || column_err || runt;
          end else if (terminate_lane != 3'd0) begin
            release_word = 1'b1;
            released.data = {32'd0, column_d};
            released.nbytes = 4'(terminate_lane);
            released.dbytes = 4'd0;
            released.eof = 1'b1;
            released.err = 1'b1;
          end
          low_filled_next = 1'b0;
          high_filled_next = 1'b0;
        end
      end
    endcase
  end

  // A word that finds the previous one still waiting for room ends the frame
  assign word_waiting = word_valid && fifo_full;
  assign overflow = release_word && (word_waiting || start_lost);

  // A first word that finds the last word of the previous frame waiting is
  // replaced by a one-word errored frame once that word is written, so the
  // ingress drops and counts the frame
  assign lost_load = start_lost && !word_waiting;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_lost <= 1'b0;
    end else if (overflow && word.eof) begin
      start_lost <= 1'b1;
    end else if (!word_waiting) begin
      start_lost <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      low_filled <= 1'b0;
      high_filled <= 1'b0;
      first_word <= 1'b0;
      frame_err <= 1'b0;
      frame_words <= '0;
      tail_valid <= 1'b0;
      tail_nbytes <= '0;
      tail_err <= 1'b0;
    end else if (overflow) begin
      // A Start in the overflow cycle still opens the next frame
      state <= is_start ? PREAMBLE : IDLE;
      frame_err <= frame_err_next;
      low_filled <= 1'b0;
      high_filled <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      state <= state_next;
      low_filled <= low_filled_next;
      high_filled <= high_filled_next;
      first_word <= first_word_next;
      frame_err <= frame_err_next;
      frame_words <= frame_words_next;
      tail_valid <= tail_valid_next;
      tail_nbytes <= tail_nbytes_next;
      tail_err <= tail_err_next;
    end
  end

  always_ff @(posedge clk) begin
    buffer <= buffer_next;
  end

  // Hold the word until the FIFO has room
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else if ((release_word && !overflow) || lost_load) begin
      word_valid <= 1'b1;
    end else if (!fifo_full) begin
      word_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (lost_load) begin
      word.sof <= 1'b1;
      word.eof <= 1'b1;
      word.err <= 1'b1;
    end else if (overflow) begin
      if (!word.eof) begin
        word.dbytes <= 4'd4;
        word.eof <= 1'b1;
        word.err <= 1'b1;
      end
    end else if (release_word) begin
      word <= released;
    end
  end

  // Check the protocol rules
  always_ff @(posedge clk) begin
    if (rst_n) begin
      lost_behind_last: assert (!start_lost || word.eof);
    end
  end

endmodule
