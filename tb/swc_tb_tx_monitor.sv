// Transmit PCS monitor
module swc_tb_tx_monitor
  import swc_model_pkg::*;
  import swc_tb_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic        tx_clk,
  input  logic [31:0] tx_d,
  input  logic [3:0]  tx_c
);

  localparam realtime SAMPLE_DELAY = 1.0;
  localparam int MIN_GAP_BYTES = 8;
  localparam int LONGEST_FRAME = 1600;

  typedef enum int {
    IDLE,
    PREAMBLE,
    DATA
  } state_t;

  state_t state;
  rx_frame current;
  int gap;
  bit gap_valid;

  initial begin
    state = IDLE;
    current = null;
    gap = 0;
    gap_valid = 1'b0;
  end

  function automatic void protocol_error(string message);
    board.fail($sformatf("port %0d transmit: %s", PORT, message));
  endfunction

  function automatic void deliver();
    rx_frame done;
    done = current;
    current = null;
    state = IDLE;
    board.receive(PORT, done);
  endfunction

  function automatic void begin_frame(realtime start_time);
    if (gap_valid && gap < MIN_GAP_BYTES) begin
      protocol_error($sformatf("gap of %0d bytes before a Start", gap));
    end
    current = new();
    current.start_time = start_time;
    state = PREAMBLE;
    gap_valid = 1'b0;
  endfunction

  // Decode one column, sampled just after the edge that launched it
  always @(posedge tx_clk) begin
    realtime edge_time;
    logic [31:0] column_d;
    logic [3:0] column_c;
    byte unsigned value;
    bit control;

    edge_time = $realtime;
    #(SAMPLE_DELAY);
    column_d = tx_d;
    column_c = tx_c;

    if (!tx_check[PORT]) begin
      state = IDLE;
      current = null;
      gap_valid = 1'b0;
    end
    else begin
      case (state)
        IDLE: begin
          if (column_c[0] && column_d[7:0] == 8'hFB) begin
            begin_frame(edge_time);
            if (column_c[3:1] != 3'b000 || column_d[31:8] != 24'h55_5555) begin
              protocol_error($sformatf("Start column %08x/%01x", column_d, column_c));
            end
          end
          else begin
            for (int k = 0; k < 4; k++) begin
              value = column_d[8*k +: 8];
              control = column_c[k];
              if (control && value == 8'h07) begin
                gap++;
              end
              else if (!(k == 0 && control && value == 8'h9C)) begin
                protocol_error($sformatf("column %08x/%01x between frames", column_d, column_c));
                break;
              end
            end
          end
        end

        PREAMBLE: begin
          if (column_c != 4'h0 || column_d != 32'hD555_5555) begin
            current.wire_error = 1'b1;
            current.error_at = 0;
            if (column_c != 4'h0 && board.allow_fragments) begin
              // A reset may cut the frame right after its Start
              current.end_time = edge_time;
              deliver();
            end
            else begin
              protocol_error($sformatf("preamble column %08x/%01x", column_d, column_c));
              state = DATA;
            end
          end
          else begin
            state = DATA;
          end
        end

        DATA: begin
          for (int k = 0; k < 4; k++) begin
            value = column_d[8*k +: 8];
            control = column_c[k];
            if (state != DATA) begin
              // Lanes after the terminate must be idle
              if (!(control && value == 8'h07)) begin
                protocol_error($sformatf("lane %0d after a terminate holds %02x/%01x", k, value, control));
              end
              gap++;
            end
            else if (!control) begin
              current.data.push_back(value);
            end
            else if (value == 8'hFD) begin
              current.end_time = edge_time;
              deliver();
              gap = 1;
              gap_valid = 1'b1;
            end
            else if (value == 8'hFE) begin
              if (!current.wire_error) begin
                current.wire_error = 1'b1;
                current.error_at = current.data.size();
                tx_error_time[PORT] = edge_time;
              end
            end
            else begin
              // Any other control character ends the frame as errored
              if (!current.wire_error) begin
                current.wire_error = 1'b1;
                current.error_at = current.data.size();
              end
              current.end_time = edge_time;
              deliver();
              gap_valid = 1'b0;
              break;
            end
          end
          if (state == DATA) begin
            if (current.data.size() > LONGEST_FRAME) begin
              protocol_error($sformatf("frame longer than %0d bytes", LONGEST_FRAME));
              current.wire_error = 1'b1;
              current.end_time = edge_time;
              deliver();
            end
          end
        end

        default: begin
          state = IDLE;
        end
      endcase
    end

    tx_in_frame[PORT] = (state != IDLE);
    if (state != IDLE) begin
      tx_last_activity[PORT] = $realtime;
    end
  end

endmodule
