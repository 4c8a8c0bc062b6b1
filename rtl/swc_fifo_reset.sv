// FIFO side reset handshake
module swc_fifo_reset (
  input  logic clk,
  input  logic rst_n,

  // Other side of the FIFO
  input  logic far_request,
  input  logic far_clear,

  output logic request,
  output logic clear,
  output logic busy
);

  logic far_request_seen;
  logic far_clear_seen;
  logic request_next;
  logic clear_next;

  // Both crossings assert on an edge of this side's clock
  swc_sync u_request_sync (
    .clk,
    .rst_n,
    .d(far_request),
    .q(far_request_seen)
  );

  // The acknowledge is reset with this side, so a reset that follows a
  // release closely waits for a fresh acknowledge from the other side
  swc_sync u_clear_sync (
    .clk,
    .rst_n,
    .d(far_clear),
    .q(far_clear_seen)
  );

  // Hold the request until the other side shows its pointers cleared, then
  // clear this side's pointers for one cycle. While the other side
  // requests, this side stays cleared.
  assign request_next = request && !far_clear_seen;
  assign clear_next = far_request_seen || (request && far_clear_seen);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b1;
      busy <= 1'b1;
    end else begin
      request <= request_next;
      busy <= request_next || clear_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear <= 1'b0;
    end else begin
      clear <= clear_next;
    end
  end

endmodule
