// Reset state of hidden registers
package swc_tb_reset_state_pkg;
  int checks = 0;
  int misses = 0;
  bit reported = 1'b0;
endpackage

module swc_tb_reset_state
  import swc_tb_pkg::*;
  import swc_tb_reset_state_pkg::*;
#(
  parameter int WIDTH = 1
) (
  input logic             rst_n,
  input logic [WIDTH-1:0] value,
  input logic [WIDTH-1:0] expected
);

  // Judge 1 ps after the reset falls, before any clock edge can load the
  // group. The reset synchronizers hold the logic in reset for two edges or
  // more, so a register without its reset looks right from then on.
  always @(negedge rst_n) begin
    #(0.001);
    if (!rst_n) begin
      checks++;
      if (value !== expected) begin
        misses++;
        board.fail($sformatf("%m: %b with the reset asserted, reset value %b", value, expected));
      end
    end
  end

  // Report the total once
  final begin
    if (!reported) begin
      reported = 1'b1;
      $display("reset state: %0d checks at reset assertion, %0d misses", checks, misses);
    end
  end

endmodule

// Synchronizer stages
bind swc_sync swc_tb_reset_state #(.WIDTH(2)) u_reset_state (
  .rst_n(rst_n),
  .value({stage1, stage2}),
  .expected({2{RESET_VALUE}})
);

bind swc_reset_sync swc_tb_reset_state #(.WIDTH(2)) u_reset_state (
  .rst_n(rst_n),
  .value({stage1, stage2}),
  .expected(2'b00)
);

// FIFO pointers, each side on its own reset
bind swc_async_fifo swc_tb_reset_state #(.WIDTH(2 * (ADDR_W + 1))) u_write_reset_state (
  .rst_n(wside_rst_n),
  .value({wbin, wgray}),
  .expected('0)
);

bind swc_async_fifo swc_tb_reset_state #(.WIDTH(2 * (ADDR_W + 1))) u_read_reset_state (
  .rst_n(rside_rst_n),
  .value({rbin, rgray}),
  .expected('0)
);

// Partition input registers
bind swc_rx_path swc_tb_reset_state #(.WIDTH(5)) u_reset_state (
  .rst_n(core_rst_n),
  .value({rx_in_reset, lkp_rsp_q, seg_alloc_valid_q, seg_free_empty_q, seg_link_ack_q}),
  .expected(5'b10000)
);

bind swc_tx_path swc_tb_reset_state #(.WIDTH(21)) u_reset_state (
  .rst_n(core_rst_n),
  .value({seg_next_valid_q, fsi_done_q, underrun_toggle_seen, done_toggle_seen, frames_unsent, cut_stored, cut_coming,
          wreset_q, wreset_qq, discard_backlog, tx_discard_event}),
  .expected(21'b0_0000_0_0_0000_0_0_1_1_00000_0)
);
