// FIFO side reset handshake
module swc_fifo_reset (
  input  logic clk,

  // This side's reset, sampled on its edges. The core side gives the level
  // that its registers take at the next edge, so that it answers on the
  // edge on which they leave reset.
  input  logic rst_n,

  // Other side of the FIFO
  input  logic far_request,
  input  logic far_clear,

  output logic request,
  output logic clear,
  output logic hold,
  output logic busy
);

  logic far_request_seen;
  logic far_clear_seen;
  logic asked;
  logic answered;
  logic waiting;
  logic request_next;
  logic clear_next;

  // The handshake runs through this side's own reset, so that a reset of
  // some length ends with both sides cleared. Its registers have no reset
  // and follow the reset level on each edge.
  swc_sync u_request_sync (
    .clk,
    .rst_n(1'b1),
    .d(far_request),
    .q(far_request_seen)
  );

  swc_sync u_clear_sync (
    .clk,
    .rst_n(1'b1),
    .d(far_clear),
    .q(far_clear_seen)
  );

  // Take the other side's clear as the answer only from the second cycle of
  // the request, by when a clear left over from its own reset has been seen
  // to end
  assign answered = far_clear_seen && asked;

  // Request through the reset and until this side has cleared its pointers
  // under the answer. Clear them through the reset once answered, or for one
  // cycle after a release that came first. While the other side requests,
  // this side stays cleared.
  assign request_next = !rst_n || (request && !(far_clear_seen && clear));
  assign clear_next = far_request_seen || (answered && (!rst_n || (request && !clear)));

  always_ff @(posedge clk) begin
    asked <= request;
    request <= request_next;
    clear <= clear_next;
    waiting <= request_next && !(far_clear_seen && clear_next);
  end

  // Hold this side's logic until its own handshake is done and while the
  // other side requests. The logic may start one cycle before the pointers
  // leave their clear, since it writes or reads no earlier. The flags are
  // held from the moment the reset asserts until the pointers leave their
  // clear, so that logic in reset moves no pointer.
  assign hold = waiting || far_request_seen;
  assign busy = !rst_n || request || clear || far_request_seen;

endmodule
