// Decrement merge and credits
module swc_dec_merge
  import swc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             ingress_valid,
  input  logic [SEG_W-1:0] ingress_id,
  output logic             ingress_ready,
  input  logic             egress_valid,
  input  logic [SEG_W-1:0] egress_id,
  output logic             egress_ready,

  output logic             seg_dec_req,
  output logic [SEG_W-1:0] seg_dec_id,
  output logic             seg_dec_head,
  input  logic             seg_dec_ack
);

  localparam int CREDITS = 4;

  logic       ack_q;
  logic [2:0] credits;
  logic       send;

  // Take ingress first, since it sends at most one per frame
  assign send = (credits != '0) && (ingress_valid || egress_valid);
  assign ingress_ready = (credits != '0);
  assign egress_ready = (credits != '0) && !ingress_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
      credits <= 3'(CREDITS);
      seg_dec_req <= 1'b0;
    end else begin
      ack_q <= seg_dec_ack;
      credits <= credits - 3'(send) + 3'(ack_q);
      seg_dec_req <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      seg_dec_id <= ingress_valid ? ingress_id : egress_id;
      seg_dec_head <= ingress_valid;
    end
  end

endmodule
