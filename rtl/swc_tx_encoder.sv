// Transmit encoder
module swc_tx_encoder
  import swc_pkg::*;
#(
  parameter int START_LEVEL = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,

  // Transmit FIFO read side
  input  logic [69:0] fifo_data,
  input  logic        fifo_empty,
  input  logic [3:0]  fifo_level,
  input  logic        frame_ready,
  input  logic        fifo_reset,
  output logic        fifo_read,

  // Client interface
  output logic [31:0] pcs_tx_d,
  output logic [3:0]  pcs_tx_c,

  // Flip once per frame cut by an underrun, and once per frame finished
  output logic        discard_toggle,
  output logic        done_toggle
);

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_PREAMBLE,
    PHASE_LOW,
    PHASE_HIGH,
    PHASE_TERMINATE,
    PHASE_ERROR
  } phase_t;

  localparam logic [31:0] COLUMN_IDLE = {4{CHAR_IDLE}};
  localparam logic [31:0] COLUMN_START = {CHAR_PREAMBLE, CHAR_PREAMBLE, CHAR_PREAMBLE, CHAR_START};
  localparam logic [31:0] COLUMN_PREAMBLE = {CHAR_SFD, CHAR_PREAMBLE, CHAR_PREAMBLE, CHAR_PREAMBLE};
  localparam logic [31:0] COLUMN_TERMINATE = {CHAR_IDLE, CHAR_IDLE, CHAR_IDLE, CHAR_TERMINATE};
  localparam logic [31:0] COLUMN_ERROR = {4{CHAR_ERROR}};
  localparam logic [4:0]  GAP_FULL = 5'd16;

  phase_t      phase;
  logic        cut;
  logic [63:0] word;
  logic [3:0]  word_bytes;
  logic        word_last;

  // Gap since the last terminate, and the deficit idle count
  logic [4:0]  gap;
  logic [1:0]  deficit;
  logic [1:0]  excess;
  logic [4:0]  gap_target;

  logic [63:0] head_data;
  logic [3:0]  head_bytes;
  logic        head_sof;
  logic        head_eof;

  phase_t      phase_next;
  logic [31:0] column_d;
  logic [3:0]  column_c;
  logic        load;
  logic        underrun;
  logic        terminate;
  logic [2:0]  terminate_gap;
  logic [1:0]  terminate_excess;
  logic        ready;
  logic        level_ready;
  logic        start_normal;
  logic        start_short;
  logic [1:0]  end_bytes;
  logic [31:0] end_half;
  logic        frame_done;

  assign head_data = fifo_data[63:0];
  assign head_bytes = fifo_data[67:64];
  assign head_sof = fifo_data[68];
  assign head_eof = fifo_data[69];

  // Start only with START_LEVEL words or the whole frame in the FIFO
  assign level_ready = (fifo_level >= 4'(START_LEVEL));
  assign ready = !fifo_empty && head_sof && (level_ready || frame_ready);
  assign start_normal = ready && (gap >= gap_target);
  assign start_short = ready && level_ready && (gap >= 5'd8 + 5'(excess));

  // Build the last column of a frame
  function automatic logic [35:0] end_column(input logic [31:0] half, input logic [1:0] bytes);
    logic [31:0] d;
    logic [3:0]  c;
    for (int lane = 0; lane < 4; lane++) begin
      if (lane < int'(bytes)) begin
        d[lane*8 +: 8] = half[lane*8 +: 8];
        c[lane] = 1'b0;
      end else if (lane == int'(bytes)) begin
        d[lane*8 +: 8] = CHAR_TERMINATE;
        c[lane] = 1'b1;
      end else begin
        d[lane*8 +: 8] = CHAR_IDLE;
        c[lane] = 1'b1;
      end
    end
    return {c, d};
  endfunction

  assign terminate_excess = terminate_gap[1:0];

  assign end_bytes = (phase == PHASE_LOW) ? word_bytes[1:0] : 2'(word_bytes - 4'd4);
  assign end_half = (phase == PHASE_LOW) ? word[31:0] : word[63:32];

  // Column sequence
  always_comb begin
    phase_next = phase;
    column_d = COLUMN_IDLE;
    column_c = 4'hF;
    load = 1'b0;
    fifo_read = 1'b0;
    underrun = 1'b0;
    terminate = 1'b0;
    terminate_gap = 3'd4;
    case (phase)
      PHASE_IDLE: begin
        if (!fifo_empty && !head_sof) begin
          // Drop the rest of a frame cut by an underrun
          fifo_read = 1'b1;
        end else if (start_normal || start_short) begin
          column_d = COLUMN_START;
          column_c = 4'b0001;
          phase_next = PHASE_PREAMBLE;
        end
      end
      PHASE_PREAMBLE: begin
        column_d = COLUMN_PREAMBLE;
        column_c = 4'b0000;
        if (fifo_empty) begin
          underrun = 1'b1;
          phase_next = PHASE_ERROR;
        end else begin
          fifo_read = 1'b1;
          load = 1'b1;
          phase_next = PHASE_LOW;
        end
      end
      PHASE_LOW: begin
        column_d = word[31:0];
        column_c = 4'b0000;
        if (word_last && word_bytes < 4'd4) begin
          {column_c, column_d} = end_column(end_half, end_bytes);
          terminate = 1'b1;
          terminate_gap = 3'd4 - 3'(end_bytes);
          phase_next = PHASE_IDLE;
        end else if (word_last && word_bytes == 4'd4) begin
          phase_next = PHASE_TERMINATE;
        end else begin
          phase_next = PHASE_HIGH;
        end
      end
      PHASE_HIGH: begin
        column_d = word[63:32];
        column_c = 4'b0000;
        if (word_last && word_bytes < 4'd8) begin
          {column_c, column_d} = end_column(end_half, end_bytes);
          terminate = 1'b1;
          terminate_gap = 3'd4 - 3'(end_bytes);
          phase_next = PHASE_IDLE;
        end else if (word_last) begin
          phase_next = PHASE_TERMINATE;
        end else if (fifo_empty) begin
          underrun = 1'b1;
          phase_next = PHASE_ERROR;
        end else begin
          fifo_read = 1'b1;
          load = 1'b1;
          phase_next = PHASE_LOW;
        end
      end
      PHASE_TERMINATE: begin
        column_d = COLUMN_TERMINATE;
        terminate = 1'b1;
        phase_next = PHASE_IDLE;
      end
      PHASE_ERROR: begin
        column_d = COLUMN_ERROR;
        phase_next = PHASE_TERMINATE;
      end
      default: begin
        phase_next = PHASE_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      pcs_tx_d <= COLUMN_IDLE;
      pcs_tx_c <= 4'hF;
    end else begin
      phase <= phase_next;
      pcs_tx_d <= column_d;
      pcs_tx_c <= column_c;
    end
  end

  // Mark a frame cut by an underrun until the next start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cut <= 1'b0;
    end else if (underrun) begin
      cut <= 1'b1;
    end else if (phase == PHASE_IDLE && phase_next == PHASE_PREAMBLE) begin
      cut <= 1'b0;
    end
  end

  // A frame is finished at its terminate, or, when an underrun cut it, as
  // its last word is dropped from the FIFO
  assign frame_done = (terminate && (phase != PHASE_TERMINATE || !cut))
    || (phase == PHASE_IDLE && fifo_read && head_eof);

  always_ff @(posedge clk) begin
    if (load) begin
      word <= head_data;
      word_bytes <= head_bytes;
      word_last <= head_eof;
    end
  end

  // Choose the gap at each terminate. The long gap is the shortest of at
  // least 12 bytes that ends on a column, 12 + excess. The short one is 4
  // bytes less and is taken while the deficit stays at most 3.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap <= GAP_FULL;
      deficit <= '0;
      excess <= '0;
      gap_target <= 5'd12;
    end else if (terminate) begin
      gap <= 5'(terminate_gap);
      excess <= terminate_excess;
      if (terminate_excess != 2'd0 && deficit < terminate_excess) begin
        gap_target <= 5'd8 + 5'(terminate_excess);
        deficit <= 2'(3'(deficit) + 3'd4 - 3'(terminate_excess));
      end else begin
        gap_target <= 5'd12 + 5'(terminate_excess);
        deficit <= deficit - terminate_excess;
      end
    end else if (phase == PHASE_IDLE) begin
      if (start_normal || start_short) begin
        if (!start_normal) begin
          deficit <= '0;
        end
      end else if (gap < GAP_FULL) begin
        gap <= gap + 5'd4;
      end
    end
  end

  // Underruns and finished frames, crossed to the core clock as toggles.
  // They are reset only with the core, so a transmit reset never reads as
  // an event, and they hold while the FIFO side is reset, since the empty
  // FIFO then cuts the frame for the reset and not for a late source.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      discard_toggle <= 1'b0;
      done_toggle <= 1'b0;
    end else if (!fifo_reset) begin
      if (underrun) begin
        discard_toggle <= !discard_toggle;
      end
      if (frame_done) begin
        done_toggle <= !done_toggle;
      end
    end
  end

endmodule
