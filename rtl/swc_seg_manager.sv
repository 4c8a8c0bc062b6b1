// Segment manager
module swc_seg_manager
  import swc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // Allocation
  input  logic [PORTS-1:0]            seg_alloc_req,
  output logic [PORTS-1:0]            seg_alloc_valid,
  output logic [SEG_W-1:0]            seg_alloc_id,
  output logic [PORTS-1:0]            seg_free_empty,

  // Link messages
  input  logic [PORTS-1:0]            seg_link_req,
  input  logic [PORTS-1:0][SEG_W-1:0] seg_link_prev,
  input  logic [PORTS-1:0][SEG_W-1:0] seg_link_next,
  input  logic [PORTS-1:0][PORTS-1:0] seg_link_mask,
  output logic [PORTS-1:0]            seg_link_ack,

  // Decrements
  input  logic [PORTS-1:0]            seg_dec_req,
  input  logic [PORTS-1:0][SEG_W-1:0] seg_dec_id,
  input  logic [PORTS-1:0]            seg_dec_head,
  output logic [PORTS-1:0]            seg_dec_ack,

  // Link RAM reads
  input  logic [PORTS-1:0]            seg_next_req,
  input  logic [PORTS-1:0][SEG_W-1:0] seg_next_id,
  output logic [PORTS-1:0]            seg_next_valid,
  output logic [SEG_W-1:0]            seg_next_data,

  // Head count of the forwarding decision
  input  logic                        head_set_valid,
  input  logic [SEG_W-1:0]            head_set_id,
  input  logic [REFCOUNT_W-1:0]       head_set_count,

  // Buffer share events
  output logic [PORTS-1:0]            share_link,
  output logic [PORTS-1:0]            share_release,

  // Status
  output logic [SEG_W:0]              free_count,
  output logic                        fill_done,

  // Free RAM pins
  output logic                        free_write,
  output logic [SEG_W-1:0]            free_waddr,
  output logic [15:0]                 free_wdata,
  output logic                        free_read,
  output logic [SEG_W-1:0]            free_raddr,
  input  logic [15:0]                 free_rdata,

  // Link RAM pins
  output logic                        link_write,
  output logic [SEG_W-1:0]            link_waddr,
  output logic [15:0]                 link_wdata,
  output logic                        link_read,
  output logic [SEG_W-1:0]            link_raddr,
  input  logic [15:0]                 link_rdata
);

  logic [PORTS-1:0]            alloc_req_q;

  logic [PORTS-1:0]            link_valid;
  logic [PORTS-1:0][SEG_W-1:0] link_prev_q;
  logic [PORTS-1:0][SEG_W-1:0] link_next_q;
  logic [PORTS-1:0][PORTS-1:0] link_mask_q;
  logic [PORTS-1:0]            link_take;

  logic [PORTS-1:0]            dec_req_q;
  logic [PORTS-1:0][SEG_W-1:0] dec_id_q;
  logic [PORTS-1:0]            dec_valid;
  logic [PORTS-1:0][SEG_W-1:0] dec_head_id;
  logic [PORTS-1:0]            dec_take;

  logic [PORTS-1:0]            next_valid;
  logic [PORTS-1:0][SEG_W-1:0] next_id_q;
  logic [PORTS-1:0]            next_take;

  logic                        free_push;
  logic [SEG_W-1:0]            free_push_id;
  logic [SEG_W-1:0]            link_next_write;

  // Register the partition requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_req_q <= '0;
      link_valid <= '0;
      dec_req_q <= '0;
      share_release <= '0;
      next_valid <= '0;
    end else begin
      alloc_req_q <= seg_alloc_req;
      dec_req_q <= seg_dec_req;
      share_release <= seg_dec_req & ~seg_dec_head;
      for (int n = 0; n < PORTS; n++) begin
        if (seg_link_req[n]) begin
          link_valid[n] <= 1'b1;
        end else if (link_take[n]) begin
          link_valid[n] <= 1'b0;
        end
        if (seg_next_req[n]) begin
          next_valid[n] <= 1'b1;
        end else if (next_take[n]) begin
          next_valid[n] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < PORTS; n++) begin
      if (seg_link_req[n]) begin
        link_prev_q[n] <= seg_link_prev[n];
        link_next_q[n] <= seg_link_next[n];
        link_mask_q[n] <= seg_link_mask[n];
      end
      if (seg_dec_req[n]) begin
        dec_id_q[n] <= seg_dec_id[n];
      end
      if (seg_next_req[n]) begin
        next_id_q[n] <= seg_next_id[n];
      end
    end
  end

  // Queue the decrements of each partition
  for (genvar n = 0; n < PORTS; n++) begin : g_dec_queue
    swc_seg_dec_queue u_queue (
      .clk,
      .rst_n,
      .push(dec_req_q[n]),
      .push_id(dec_id_q[n]),
      .pop(dec_take[n]),
      .ready(dec_valid[n]),
      .head_id(dec_head_id[n])
    );
  end

  // Reference counts and link writes
  swc_seg_refcount u_refcount (
    .clk,
    .rst_n,
    .head_set_valid,
    .head_set_id,
    .head_set_count,
    .link_valid,
    .link_prev(link_prev_q),
    .link_next(link_next_q),
    .link_mask(link_mask_q),
    .link_take,
    .link_ack(seg_link_ack),
    .share_link,
    .dec_valid,
    .dec_id(dec_head_id),
    .dec_take,
    .dec_ack(seg_dec_ack),
    .link_write,
    .link_waddr,
    .link_wdata(link_next_write),
    .free_push,
    .free_push_id
  );

  assign link_wdata = 16'(link_next_write);

  // Free list
  swc_seg_free_list u_free_list (
    .clk,
    .rst_n,
    .alloc_req(alloc_req_q),
    .seg_alloc_valid,
    .seg_alloc_id,
    .seg_free_empty,
    .push(free_push),
    .push_id(free_push_id),
    .free_count,
    .fill_done,
    .ram_write(free_write),
    .ram_waddr(free_waddr),
    .ram_wdata(free_wdata),
    .ram_read(free_read),
    .ram_raddr(free_raddr),
    .ram_rdata(free_rdata)
  );

  // Link RAM reads
  swc_seg_link_read u_link_read (
    .clk,
    .rst_n,
    .next_valid,
    .next_id(next_id_q),
    .next_take,
    .link_write,
    .link_waddr,
    .ram_read(link_read),
    .ram_raddr(link_raddr),
    .ram_rdata(link_rdata),
    .seg_next_valid,
    .seg_next_data
  );

  // Check the one-outstanding rules
  for (genvar n = 0; n < PORTS; n++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n) !(seg_link_req[n] && link_valid[n]));
    assert property (@(posedge clk) disable iff (!rst_n) !(seg_next_req[n] && next_valid[n]));
  end

endmodule
