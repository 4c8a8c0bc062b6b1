// Address lookup and forwarding decision
module swc_lookup
  import swc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // Lookup requests and responses
  input  logic [PORTS-1:0]            lkp_req,
  input  logic [PORTS-1:0][47:0]      lkp_da,
  input  logic [PORTS-1:0][11:0]      lkp_vid,
  input  logic [PORTS-1:0][SEG_W-1:0] lkp_head,
  input  logic [PORTS-1:0][TAG_W-1:0] lkp_tag,
  output logic [PORTS-1:0]            lkp_rsp,
  output logic [PORTS-1:0]            lkp_mask,

  // Descriptors
  output logic [PORTS-1:0]            dq_valid,
  output logic [SEG_W-1:0]            dq_head,
  output logic [1:0]                  dq_src,
  output logic [TAG_W-1:0]            dq_tag,
  input  logic [PORTS-1:0]            dq_deq,

  // Head segment count
  output logic                        head_set_valid,
  output logic [SEG_W-1:0]            head_set_id,
  output logic [REFCOUNT_W-1:0]       head_set_count,

  // Buffer share events of the segment manager
  input  logic [PORTS-1:0]            share_link,
  input  logic [PORTS-1:0]            share_release,

  // Table access of the registers
  input  logic                        table_req,
  input  logic                        table_write,
  input  logic [SEG_W-1:0]            table_index,
  input  logic [63:0]                 table_wdata,
  output logic                        table_ack,
  output logic [63:0]                 table_rdata,

  // Address table pins
  output logic                        table_enable,
  output logic                        table_sram_write,
  output logic [SEG_W-1:0]            table_addr,
  output logic [63:0]                 table_sram_wdata,
  input  logic [63:0]                 table_sram_rdata,

  // Configuration and status
  input  logic [PORTS-1:0]            flood_mask,
  output logic [PORTS-1:0][8:0]       queue_level,
  output logic [PORTS-1:0][9:0]       seg_held,
  output logic [31:0]                 desc_drops,
  output logic                        desc_refused
);

  localparam int SEG_LIMIT = 192;

  logic [PORTS-1:0]                 waiting;
  logic [PORTS-1:0][47:0]           da_q;
  logic [PORTS-1:0][11:0]           vid_q;
  logic [PORTS-1:0][SEG_W-1:0]      head_q;
  logic [PORTS-1:0][TAG_W-1:0]      tag_q;
  logic [PORTS-1:0][SEG_W-1:0]      index_q;

  logic [1:0]                       slot_port;
  logic                             lookup_issue;
  logic                             table_waiting;
  logic                             table_issue;

  logic                             read_lookup;
  logic                             read_table;
  logic [1:0]                       read_port;
  logic                             entry_lookup;
  logic                             entry_table;
  logic [1:0]                       entry_port;
  logic [63:0]                      entry_q;

  logic [47:0]                      entry_mac;
  logic [11:0]                      entry_vid;
  logic [PORTS-1:0]                 entry_mask;
  logic                             hit;
  logic                             group;
  logic [PORTS-1:0]                 wanted;
  logic [PORTS-1:0]                 room;
  logic [PORTS-1:0]                 granted;
  logic [PORTS-1:0]                 refused;
  logic [PORTS-1:0]                 deq_q;
  logic [1:0]                       refused_count;

  // Fold the key {3'b000, VID, DA} into nine bits
  function automatic logic [SEG_W-1:0] table_hash(input logic [47:0] da, input logic [11:0] vid);
    logic [62:0] key;
    logic [SEG_W-1:0] folded;
    key = {3'b000, vid, da};
    folded = '0;
    for (int s = 0; s < 7; s++) begin
      folded ^= key[SEG_W * s +: SEG_W];
    end
    return folded;
  endfunction

  // Take each request into its input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= '0;
    end else begin
      for (int n = 0; n < PORTS; n++) begin
        if (lkp_req[n]) begin
          waiting[n] <= 1'b1;
        end else if (lookup_issue && slot_port == 2'(n)) begin
          waiting[n] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < PORTS; n++) begin
      if (lkp_req[n]) begin
        da_q[n] <= lkp_da[n];
        vid_q[n] <= lkp_vid[n];
        head_q[n] <= lkp_head[n];
        tag_q[n] <= lkp_tag[n];
        index_q[n] <= table_hash(lkp_da[n], lkp_vid[n]);
      end
    end
  end

  // Give each port one table cycle in four, and spare ones to the registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_port <= '0;
      table_waiting <= 1'b0;
    end else begin
      slot_port <= slot_port + 2'd1;
      if (table_req) begin
        table_waiting <= 1'b1;
      end else if (table_issue) begin
        table_waiting <= 1'b0;
      end
    end
  end

  assign lookup_issue = waiting[slot_port];
  assign table_issue = table_waiting && !lookup_issue;

  // Drive the table pins
  assign table_enable = lookup_issue || table_issue;
  assign table_sram_write = table_issue && table_write;
  assign table_addr = lookup_issue ? index_q[slot_port] : table_index;
  assign table_sram_wdata = table_wdata;

  // Follow the access through the read and the output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_lookup <= 1'b0;
      read_table <= 1'b0;
      entry_lookup <= 1'b0;
      entry_table <= 1'b0;
    end else begin
      read_lookup <= lookup_issue;
      read_table <= table_issue;
      entry_lookup <= read_lookup;
      entry_table <= read_table;
    end
  end

  always_ff @(posedge clk) begin
    read_port <= slot_port;
    entry_port <= read_port;
  end

  // Register the table output at the macro
  always_ff @(posedge clk) begin
    entry_q <= table_sram_rdata;
  end

  assign table_ack = entry_table;
  assign table_rdata = entry_q;

  // Compare the entry with the frame
  assign entry_mac = entry_q[47:0];
  assign entry_vid = entry_q[59:48];
  assign entry_mask = entry_q[63:60];
  assign hit = (entry_mask != '0) && (entry_mac == da_q[entry_port]) && (entry_vid == vid_q[entry_port]);
  assign group = da_q[entry_port][40];

  // Decide the destinations
  always_comb begin
    wanted = (hit && !group) ? entry_mask : flood_mask;
    wanted[entry_port] = 1'b0;
    for (int e = 0; e < PORTS; e++) begin
      room[e] = !queue_level[e][8] && (seg_held[e] < 10'(SEG_LIMIT));
    end
    granted = entry_lookup ? (wanted & room) : '0;
    refused = entry_lookup ? (wanted & ~room) : '0;
  end

  // Send the descriptors, the head count and the response together
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dq_valid <= '0;
      lkp_rsp <= '0;
      head_set_valid <= 1'b0;
      desc_refused <= 1'b0;
      refused_count <= '0;
    end else begin
      dq_valid <= granted;
      lkp_rsp <= entry_lookup ? (PORTS'(1) << entry_port) : '0;
      head_set_valid <= (granted != '0);
      desc_refused <= (refused != '0);
      refused_count <= 2'($countones(refused));
    end
  end

  always_ff @(posedge clk) begin
    if (entry_lookup) begin
      dq_head <= head_q[entry_port];
      dq_src <= entry_port;
      dq_tag <= tag_q[entry_port];
      lkp_mask <= granted;
      head_set_id <= head_q[entry_port];
      head_set_count <= REFCOUNT_W'($countones(granted)) + REFCOUNT_W'(1);
    end
  end

  // Count descriptors queued and segments held per destination. The counts
  // take a grant one cycle late, from dq_valid, to keep the compare off this
  // path. A decision in the next cycle can then pass the share limit by one
  // segment, which the limit's margin to the queue depth covers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      deq_q <= '0;
      queue_level <= '0;
      seg_held <= '0;
      desc_drops <= '0;
    end else begin
      deq_q <= dq_deq;
      for (int e = 0; e < PORTS; e++) begin
        queue_level[e] <= queue_level[e] + 9'(dq_valid[e]) - 9'(deq_q[e]);
        seg_held[e] <= seg_held[e] + 10'(dq_valid[e]) + 10'(share_link[e]) - 10'(share_release[e]);
      end
      desc_drops <= desc_drops + 32'(refused_count);
    end
  end

  // Check the queue and share bounds
  for (genvar e = 0; e < PORTS; e++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n) queue_level[e] <= 9'(QUEUE_DEPTH));
    assert property (@(posedge clk) disable iff (!rst_n) !(deq_q[e] && queue_level[e] == '0 && !dq_valid[e]));
    assert property (@(posedge clk) disable iff (!rst_n) !(share_release[e] && seg_held[e] == '0 && !dq_valid[e] && !share_link[e]));
    assert property (@(posedge clk) disable iff (!rst_n) seg_held[e] <= 10'(512));
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(lookup_issue && lkp_req[slot_port]));

endmodule
