// Free segment list
module swc_seg_free_list
  import swc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // Allocation
  input  logic [PORTS-1:0]            alloc_req,
  output logic [PORTS-1:0]            seg_alloc_valid,
  output logic [SEG_W-1:0]            seg_alloc_id,
  output logic [PORTS-1:0]            seg_free_empty,

  // Segments returned
  input  logic                        push,
  input  logic [SEG_W-1:0]            push_id,

  // Status
  output logic [SEG_W:0]              free_count,
  output logic                        fill_done,

  // Free RAM pins
  output logic                        ram_write,
  output logic [SEG_W-1:0]            ram_waddr,
  output logic [15:0]                 ram_wdata,
  output logic                        ram_read,
  output logic [SEG_W-1:0]            ram_raddr,
  input  logic [15:0]                 ram_rdata
);

  localparam int SEGMENTS = 1 << SEG_W;

  logic [PORTS-1:0][1:0]  pending;
  logic [PORTS-1:0]       waiting;
  logic [SEG_W-1:0]       fill_id;
  logic [SEG_W-1:0]       write_pointer;
  logic [SEG_W-1:0]       read_pointer;
  logic                   fill;
  logic                   found;
  logic [PORTS-1:0]       grant;
  logic                   pop;
  logic [PORTS-1:0]       in_flight;
  logic [SEG_W:0]         next_count;
  logic [SEG_W-1:0]       id_q;

  // Fill with every segment after reset, giving way to returned segments
  assign fill = !fill_done && !push;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_id <= '0;
      fill_done <= 1'b0;
    end else if (fill) begin
      fill_id <= fill_id + SEG_W'(1);
      if (fill_id == SEG_W'(SEGMENTS - 1)) begin
        fill_done <= 1'b1;
      end
    end
  end

  assign ram_write = push || fill;
  assign ram_waddr = write_pointer;
  assign ram_wdata = 16'(push ? push_id : fill_id);

  // Serve waiting allocations one per cycle in turn
  always_comb begin
    for (int n = 0; n < PORTS; n++) begin
      waiting[n] = (pending[n] != '0);
    end
  end

  swc_top_arbiter #(
    .WIDTH(PORTS)
  ) u_arbiter (
    .clk,
    .rst_n,
    .request(waiting),
    .advance(pop),
    .found,
    .grant,
    .index()
  );

  // Pop only entries written at an earlier edge
  assign pop = found && (free_count != '0);
  assign ram_read = pop;
  assign ram_raddr = read_pointer;

  assign next_count = free_count + (SEG_W + 1)'(ram_write) - (SEG_W + 1)'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      free_count <= '0;
      pending <= '0;
      in_flight <= '0;
      seg_alloc_valid <= '0;
      seg_free_empty <= '1;
    end else begin
      if (ram_write) begin
        write_pointer <= write_pointer + SEG_W'(1);
      end
      if (pop) begin
        read_pointer <= read_pointer + SEG_W'(1);
      end
      free_count <= next_count;
      for (int n = 0; n < PORTS; n++) begin
        pending[n] <= pending[n] + 2'(alloc_req[n]) - 2'(pop && grant[n]);
      end
      in_flight <= pop ? grant : '0;
      seg_alloc_valid <= in_flight;
      seg_free_empty <= (next_count == '0) ? ~(in_flight | (pop ? grant : '0)) : '0;
    end
  end

  // Register the RAM output at the macro
  always_ff @(posedge clk) begin
    id_q <= ram_rdata[SEG_W-1:0];
  end

  assign seg_alloc_id = id_q;

  // Check the list bounds and the RAM ports
  assert property (@(posedge clk) disable iff (!rst_n) free_count <= (SEG_W + 1)'(SEGMENTS));
  assert property (@(posedge clk) disable iff (!rst_n) !(ram_write && !pop && free_count == (SEG_W + 1)'(SEGMENTS)));
  assert property (@(posedge clk) disable iff (!rst_n) !(ram_write && ram_read && ram_waddr == ram_raddr));

  for (genvar n = 0; n < PORTS; n++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n) !(alloc_req[n] && pending[n] == 2'd3));
  end

endmodule
