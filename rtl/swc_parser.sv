// Early drop and lookup key
module swc_parser (
  input  logic        clk,

  input  logic        capture,
  input  logic [63:0] data,

  input  logic        rx_enable,
  input  logic        drop_untagged,
  input  logic [11:0] pvid,

  output logic [47:0] da,
  output logic [11:0] vid,
  output logic        drop
);

  localparam logic [43:0] LINK_LOCAL_PREFIX = 44'h0180C200000;

  logic        sa_group;
  logic        vlan_tagged;
  logic [11:0] tag_vid;

  // Keep the addresses of word 0
  always_ff @(posedge clk) begin
    if (capture) begin
      da <= {data[7:0], data[15:8], data[23:16], data[31:24], data[39:32], data[47:40]};
      sa_group <= data[48];
    end
  end

  // Decide on word 1
  assign vlan_tagged = (data[39:32] == 8'h81) && (data[47:40] == 8'h00);
  assign tag_vid = {data[51:48], data[63:56]};
  assign vid = vlan_tagged ? tag_vid : pvid;

  assign drop = !rx_enable
             || (da[47:4] == LINK_LOCAL_PREFIX)
             || sa_group
             || (vlan_tagged && tag_vid == 12'hFFF)
             || (!vlan_tagged && drop_untagged);

endmodule
