// Receive PCS driver
module swc_tb_rx_driver
  import swc_model_pkg::*;
  import swc_tb_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic        rx_clk,
  output logic [31:0] rx_d,
  output logic [3:0]  rx_c
);

  localparam realtime DRIVE_DELAY = 1.0;
  localparam int MIN_GAP_BYTES = 12;
  localparam logic [31:0] IDLE_D = 32'h0707_0707;
  localparam logic [31:0] FAULT_D = 32'h0100_009C;

  byte unsigned lane_data [$];
  bit lane_control [$];
  int lane_index [$];
  tb_frame current;

  initial begin
    rx_d = IDLE_D;
    rx_c = 4'hF;
    current = null;
  end

  function automatic void add_lane(byte unsigned value, bit control, int index);
    lane_data.push_back(value);
    lane_control.push_back(control);
    lane_index.push_back(index);
  endfunction

  function automatic void add_column(logic [31:0] value, logic [3:0] control);
    for (int k = 0; k < 4; k++) begin
      add_lane(value[8*k +: 8], control[k], -1);
    end
  endfunction

  // Lay out one frame as lane characters, Start always in lane 0
  function automatic void expand(tb_frame f);
    int gap;
    add_lane(8'hFB, 1'b1, -1);
    add_lane(f.bad_preamble ? 8'h5D : 8'h55, 1'b0, -1);
    for (int k = 0; k < 5; k++) begin
      add_lane(8'h55, 1'b0, -1);
    end
    add_lane(8'hD5, 1'b0, -1);

    foreach (f.data[i]) begin
      if (f.stop_at >= 0 && i >= f.stop_at) begin
        break;
      end
      if (i == f.error_at) begin
        add_lane(8'hFE, 1'b1, i);
      end
      else begin
        add_lane(f.data[i], 1'b0, i);
      end
    end

    // Close the frame, or go silent without a terminate
    if (f.stop_at < 0) begin
      add_lane(8'hFD, 1'b1, -2);
      gap = 1;
      while (lane_data.size() % 4 != 0) begin
        add_lane(8'h07, 1'b1, -1);
        gap++;
      end
      while (gap < MIN_GAP_BYTES) begin
        add_column(IDLE_D, 4'hF);
        gap += 4;
      end
    end
    else begin
      while (lane_data.size() % 4 != 0) begin
        add_lane(8'h07, 1'b1, -1);
      end
      for (int k = 0; k < f.silence_columns; k++) begin
        if (f.fault_columns) begin
          add_column(FAULT_D, 4'h1);
        end
        else begin
          add_column(IDLE_D, 4'hF);
        end
      end
      // The next frame's Start may follow at once
      if (!f.next_follows) begin
        for (int k = 0; k < 3; k++) begin
          add_column(IDLE_D, 4'hF);
        end
      end
    end
  endfunction

  // Count the edges after a release, then hold later frames to the model
  always @(posedge rx_clk) begin
    if (rx_lossy_edges[PORT] > 0) begin
      rx_lossy_edges[PORT]--;
      if (rx_lossy_edges[PORT] == 0) begin
        rx_lossy[PORT] = 1'b0;
      end
    end
  end

  // Drive one column per clock, shortly after the edge
  always @(posedge rx_clk) begin
    logic [31:0] column_d;
    logic [3:0] column_c;
    bit ends;
    int last_index;

    #(DRIVE_DELAY);

    // Abandon the frame in progress
    if (rx_abort[PORT]) begin
      rx_abort[PORT] = 1'b0;
      if (current != null) begin
        if (!current.finished) begin
          current.cut = 1'b1;
          current.finished = 1'b1;
          current.end_time = $realtime;
        end
      end
      lane_data.delete();
      lane_control.delete();
      lane_index.delete();
      current = null;
    end

    // Start the next frame on a column boundary
    if (lane_data.size() == 0 && !rx_hold[PORT] && rx_queue[PORT].size() > 0) begin
      current = rx_queue[PORT].pop_front();
      expand(current);
      current.started = 1'b1;
      current.known_bytes = 0;
      current.epoch = board.epoch;
      if (rx_lossy[PORT]) begin
        current.may_lose = 1'b1;
        current.uncertain = 1'b1;
        current.presented = 1'b0;
      end
    end

    column_d = IDLE_D;
    column_c = 4'hF;
    ends = 1'b0;
    last_index = -1;
    if (lane_data.size() >= 4) begin
      for (int k = 0; k < 4; k++) begin
        column_d[8*k +: 8] = lane_data.pop_front();
        column_c[k] = lane_control.pop_front();
        if (lane_index[0] == 0 && current != null) begin
          current.first_data_time = $realtime;
        end
        if (lane_index[0] >= 0) begin
          last_index = lane_index[0];
        end
        if (lane_index[0] == -2) begin
          ends = 1'b1;
        end
        void'(lane_index.pop_front());
      end
    end

    // Nested tests, since a coverage build evaluates both sides of &&
    if (current != null) begin
      if (!current.finished) begin
        if (last_index >= 0) begin
          current.known_bytes = last_index + 1;
        end
        if (ends || (current.stop_at >= 0 && current.known_bytes >= current.stop_at)) begin
          current.finished = 1'b1;
          current.end_time = $realtime;
        end
      end
    end

    rx_d <= column_d;
    rx_c <= column_c;
    rx_busy[PORT] = lane_data.size() > 0 || rx_queue[PORT].size() > 0;
  end

endmodule
