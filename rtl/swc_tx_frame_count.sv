// Complete frames in the transmit FIFO
module swc_tx_frame_count (
  // Write side
  input  logic wclk,
  input  logic wrst_n,
  input  logic eof_write,

  // Read side
  input  logic rclk,
  input  logic rrst_n,
  input  logic eof_read,
  output logic frame_ready
);

  localparam int WIDTH = 5;

  logic             write_delay1;
  logic             write_delay2;
  logic [WIDTH-1:0] written;
  logic [WIDTH-1:0] written_gray;
  logic [WIDTH-1:0] gray_in_r;
  logic [WIDTH-1:0] written_in_r;
  logic [WIDTH-1:0] read_count;
  logic [WIDTH-1:0] waiting;

  // Count each last word two write clocks after it enters the FIFO. The
  // delay is longer than one read clock, so the count never reaches the
  // read side ahead of the FIFO's write pointer.
  always_ff @(posedge wclk or negedge wrst_n) begin
    if (!wrst_n) begin
      write_delay1 <= 1'b0;
      write_delay2 <= 1'b0;
      written <= '0;
      written_gray <= '0;
    end else begin
      write_delay1 <= eof_write;
      write_delay2 <= write_delay1;
      if (write_delay2) begin
        written <= written + 1'b1;
        written_gray <= (written + 1'b1) ^ ((written + 1'b1) >> 1);
      end
    end
  end

  // Bring the Gray count across
  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_sync
    swc_sync u_sync (
      .clk(rclk),
      .rst_n(rrst_n),
      .d(written_gray[bit_index]),
      .q(gray_in_r[bit_index])
    );
  end

  always_comb begin
    written_in_r[WIDTH-1] = gray_in_r[WIDTH-1];
    for (int i = WIDTH - 2; i >= 0; i--) begin
      written_in_r[i] = written_in_r[i+1] ^ gray_in_r[i];
    end
  end

  // Last words read, which can run one ahead of the crossed count
  always_ff @(posedge rclk or negedge rrst_n) begin
    if (!rrst_n) begin
      read_count <= '0;
    end else if (eof_read) begin
      read_count <= read_count + 1'b1;
    end
  end

  assign waiting = written_in_r - read_count;
  assign frame_ready = (waiting != '0) && !waiting[WIDTH-1];

endmodule
