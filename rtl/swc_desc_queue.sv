// Descriptor queue
module swc_desc_queue
  import swc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // Descriptor enqueue pins
  input  logic              dq_valid,
  input  logic [SEG_W-1:0]  dq_head,
  input  logic [1:0]        dq_src,
  input  logic [TAG_W-1:0]  dq_tag,
  output logic              dq_deq,

  // Queue memory
  output logic              queue_write,
  output logic [7:0]        queue_waddr,
  output logic [31:0]       queue_wdata,
  output logic              queue_read,
  output logic [7:0]        queue_raddr,
  input  logic [31:0]       queue_rdata,

  // Oldest descriptor
  output logic              head_valid,
  output logic [SEG_W-1:0]  head_segment,
  output logic [1:0]        head_src,
  output logic [TAG_W-1:0]  head_tag,
  input  logic              take
);

  localparam int DESC_W = SEG_W + 2 + TAG_W;

  logic              input_valid;
  logic [DESC_W-1:0] input_desc;
  logic              front_valid;
  logic [DESC_W-1:0] front_desc;
  logic              read_pending;
  logic              rdata_valid;
  logic [31:0]       rdata_q;
  logic [7:0]        write_pointer;
  logic [7:0]        read_pointer;
  logic [8:0]        stored_count;

  logic              in_flight;
  logic              behind_empty;
  logic              bypass;
  logic              store;
  logic              start_read;
  logic [DESC_W-1:0] head_desc;

  // Register the enqueue pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= dq_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_desc <= {dq_tag, dq_src, dq_head};
  end

  // Register the read data at the macro
  always_ff @(posedge clk) begin
    rdata_q <= queue_rdata;
  end

  // Pick the oldest descriptor
  assign in_flight = queue_read || read_pending || rdata_valid;
  assign behind_empty = (stored_count == '0) && !queue_write && !in_flight;

  always_comb begin
    if (front_valid) begin
      head_desc = front_desc;
    end else if (rdata_valid) begin
      head_desc = rdata_q[DESC_W-1:0];
    end else begin
      head_desc = input_desc;
    end
  end

  assign head_valid = front_valid || rdata_valid || (input_valid && behind_empty);
  assign head_segment = head_desc[SEG_W-1:0];
  assign head_src = head_desc[SEG_W +: 2];
  assign head_tag = head_desc[SEG_W+2 +: TAG_W];

  // A new descriptor skips the memory while nothing older waits behind the front
  assign bypass = input_valid && behind_empty && (!front_valid || take);
  assign store = input_valid && !bypass;
  assign start_read = (stored_count != '0) && !in_flight && (!front_valid || take);

  // Front register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front_valid <= 1'b0;
    end else if (front_valid && !take) begin
      front_valid <= 1'b1;
    end else if (rdata_valid) begin
      front_valid <= !take;
    end else if (bypass) begin
      front_valid <= front_valid || !take;
    end else begin
      front_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!front_valid || take) begin
      if (rdata_valid) begin
        front_desc <= rdata_q[DESC_W-1:0];
      end else begin
        front_desc <= input_desc;
      end
    end
  end

  // Memory write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= 1'b0;
      write_pointer <= '0;
    end else begin
      queue_write <= store;
      if (store) begin
        write_pointer <= write_pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (store) begin
      queue_waddr <= write_pointer;
      queue_wdata <= {{(32 - DESC_W){1'b0}}, input_desc};
    end
  end

  // Memory read, one in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_read <= 1'b0;
      read_pending <= 1'b0;
      rdata_valid <= 1'b0;
      read_pointer <= '0;
    end else begin
      queue_read <= start_read;
      read_pending <= queue_read;
      rdata_valid <= read_pending;
      if (start_read) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_read) begin
      queue_raddr <= read_pointer;
    end
  end

  // Count entries that are written and not yet read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored_count <= '0;
    end else begin
      stored_count <= stored_count + 9'(queue_write) - 9'(start_read);
    end
  end

  // Report each descriptor taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dq_deq <= 1'b0;
    end else begin
      dq_deq <= take && head_valid;
    end
  end

  // Rules the queue relies on
  assert property (@(posedge clk) disable iff (!rst_n)
    !(store && (stored_count + 9'(queue_write) >= 9'd256)));

  assert property (@(posedge clk) disable iff (!rst_n)
    !(queue_read && queue_write && (queue_raddr == queue_waddr)));

  assert property (@(posedge clk) disable iff (!rst_n)
    !(rdata_valid && front_valid));

  assert property (@(posedge clk) disable iff (!rst_n)
    !(take && !head_valid));

endmodule
