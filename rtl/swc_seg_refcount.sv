// Segment reference counts
module swc_seg_refcount
  import swc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // Head count of the forwarding decision
  input  logic                        head_set_valid,
  input  logic [SEG_W-1:0]            head_set_id,
  input  logic [REFCOUNT_W-1:0]       head_set_count,

  // Link messages waiting
  input  logic [PORTS-1:0]            link_valid,
  input  logic [PORTS-1:0][SEG_W-1:0] link_prev,
  input  logic [PORTS-1:0][SEG_W-1:0] link_next,
  input  logic [PORTS-1:0][PORTS-1:0] link_mask,
  output logic [PORTS-1:0]            link_take,
  output logic [PORTS-1:0]            link_ack,
  output logic [PORTS-1:0]            share_link,

  // Decrement queues
  input  logic [PORTS-1:0]            dec_valid,
  input  logic [PORTS-1:0][SEG_W-1:0] dec_id,
  output logic [PORTS-1:0]            dec_take,
  output logic [PORTS-1:0]            dec_ack,

  // Link RAM write
  output logic                        link_write,
  output logic [SEG_W-1:0]            link_waddr,
  output logic [SEG_W-1:0]            link_wdata,

  // Segments returned to the free list
  output logic                        free_push,
  output logic [SEG_W-1:0]            free_push_id
);

  localparam int SEGMENTS = 1 << SEG_W;

  logic [SEGMENTS-1:0][REFCOUNT_W-1:0] count;

  logic                        link_any;
  logic [1:0]                  link_port;
  logic                        dec_found;
  logic [PORTS-1:0]            dec_grant;
  logic [1:0]                  dec_port;
  logic                        take_link;
  logic                        take_dec;

  logic                        read_valid;
  logic                        read_set;
  logic                        read_link;
  logic [1:0]                  read_port;
  logic [SEG_W-1:0]            read_id;
  logic [REFCOUNT_W-1:0]       read_value;
  logic [SEG_W-1:0]            read_prev;
  logic [PORTS-1:0]            read_mask;
  logic [REFCOUNT_W-1:0]       read_count;

  logic                        write_valid;
  logic                        write_set;
  logic [SEG_W-1:0]            write_id;
  logic [REFCOUNT_W-1:0]       write_value;
  logic [REFCOUNT_W-1:0]       write_count;
  logic [REFCOUNT_W-1:0]       write_result;

  // Serve the head count first, then the lowest link, then decrements in turn
  always_comb begin
    link_any = 1'b0;
    link_port = '0;
    for (int n = PORTS - 1; n >= 0; n--) begin
      if (link_valid[n]) begin
        link_any = 1'b1;
        link_port = 2'(n);
      end
    end
  end

  swc_top_arbiter #(
    .WIDTH(PORTS)
  ) u_dec_arbiter (
    .clk,
    .rst_n,
    .request(dec_valid),
    .advance(take_dec),
    .found(dec_found),
    .grant(dec_grant),
    .index(dec_port)
  );

  assign take_link = !head_set_valid && link_any;
  assign take_dec = !head_set_valid && !link_any && dec_found;
  assign link_take = take_link ? (PORTS'(1) << link_port) : '0;
  assign dec_take = take_dec ? dec_grant : '0;

  // Read stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_link <= 1'b0;
      dec_ack <= '0;
    end else begin
      read_valid <= head_set_valid || take_link || take_dec;
      read_link <= take_link;
      dec_ack <= dec_take;
    end
  end

  always_ff @(posedge clk) begin
    if (head_set_valid) begin
      read_set <= 1'b1;
      read_id <= head_set_id;
      read_value <= head_set_count;
    end else if (take_link) begin
      read_set <= 1'b1;
      read_id <= link_next[link_port];
      read_value <= REFCOUNT_W'($countones(link_mask[link_port]));
    end else begin
      read_set <= 1'b0;
      read_id <= dec_id[dec_port];
      read_value <= '0;
    end
    read_port <= link_port;
    read_prev <= link_prev[link_port];
    read_mask <= link_mask[link_port];
  end

  // Forward the count being written to an operation on the same segment
  assign read_count = (write_valid && write_id == read_id) ? write_result : count[read_id];

  // Write the link with the count
  assign link_write = read_valid && read_link;
  assign link_waddr = read_prev;
  assign link_wdata = read_id;
  assign share_link = link_write ? read_mask : '0;

  // Write stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      link_ack <= '0;
    end else begin
      write_valid <= read_valid;
      link_ack <= link_write ? (PORTS'(1) << read_port) : '0;
    end
  end

  always_ff @(posedge clk) begin
    write_set <= read_set;
    write_id <= read_id;
    write_value <= read_value;
    write_count <= read_count;
  end

  assign write_result = write_set ? write_value : write_count - REFCOUNT_W'(1);

  for (genvar s = 0; s < SEGMENTS; s++) begin : g_count
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count[s] <= '0;
      end else if (write_valid && write_id == SEG_W'(s)) begin
        count[s] <= write_result;
      end
    end
  end

  // Return a segment whose last reference left
  assign free_push = write_valid && !write_set && (write_count == REFCOUNT_W'(1));
  assign free_push_id = write_id;

  // Check the count rules
  assert property (@(posedge clk) disable iff (!rst_n) !(write_valid && !write_set && write_count == '0));
  assert property (@(posedge clk) disable iff (!rst_n) !(write_valid && write_set && write_count != '0));
  assert property (@(posedge clk) disable iff (!rst_n) !(write_valid && write_set && write_value == '0));

  // Check that an operation right behind one on the same segment sees its result
  assert property (@(posedge clk) disable iff (!rst_n)
    !(write_valid && $past(write_valid) && write_id == $past(write_id)) || write_count == $past(write_result));
  assert property (@(posedge clk) disable iff (!rst_n)
    !$past(write_valid) || count[$past(write_id)] == $past(write_result));

endmodule
