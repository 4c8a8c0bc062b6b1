// Core reset synchronizer
module swc_top_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic port_rst_n,
  output logic top_rst_n
);

  logic synced;
  logic delayed;

  // Synchronize both edges, so the reset asserts on a clock edge too
  swc_sync #(
    .RESET_VALUE(1'b0)
  ) u_sync (
    .clk,
    .rst_n(1'b1),
    .d(rst_n),
    .q(synced)
  );

  // Delay the top's own copy by the partitions' input register
  always_ff @(posedge clk) begin
    delayed <= synced;
  end

  // Pass the raw reset in test mode so that scan controls it from the pin
  assign port_rst_n = test_mode ? rst_n : synced;
  assign top_rst_n = test_mode ? rst_n : delayed;

endmodule
