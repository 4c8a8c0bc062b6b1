// Link RAM reads
module swc_seg_link_read
  import swc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // Reads waiting
  input  logic [PORTS-1:0]            next_valid,
  input  logic [PORTS-1:0][SEG_W-1:0] next_id,
  output logic [PORTS-1:0]            next_take,

  // Link RAM write of this cycle
  input  logic                        link_write,
  input  logic [SEG_W-1:0]            link_waddr,

  // Link RAM read pins
  output logic                        ram_read,
  output logic [SEG_W-1:0]            ram_raddr,
  input  logic [15:0]                 ram_rdata,

  // Responses
  output logic [PORTS-1:0]            seg_next_valid,
  output logic [SEG_W-1:0]            seg_next_data
);

  logic             found;
  logic [PORTS-1:0] grant;
  logic [1:0]       grant_port;
  logic             collision;
  logic [PORTS-1:0] in_flight;
  logic [SEG_W-1:0] data_q;

  swc_top_arbiter #(
    .WIDTH(PORTS)
  ) u_arbiter (
    .clk,
    .rst_n,
    .request(next_valid),
    .advance(ram_read),
    .found,
    .grant,
    .index(grant_port)
  );

  // Hold a read of the entry being written until the next cycle
  assign collision = link_write && (link_waddr == next_id[grant_port]);
  assign ram_read = found && !collision;
  assign ram_raddr = next_id[grant_port];
  assign next_take = ram_read ? grant : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= '0;
      seg_next_valid <= '0;
    end else begin
      in_flight <= next_take;
      seg_next_valid <= in_flight;
    end
  end

  // Register the RAM output at the macro
  always_ff @(posedge clk) begin
    data_q <= ram_rdata[SEG_W-1:0];
  end

  assign seg_next_data = data_q;

  // Check the RAM ports
  assert property (@(posedge clk) disable iff (!rst_n) !(link_write && ram_read && link_waddr == ram_raddr));

endmodule
