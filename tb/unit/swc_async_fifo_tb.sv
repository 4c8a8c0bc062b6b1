// Asynchronous FIFO resets
`timescale 1ps / 1ps

module swc_async_fifo_tb;

  localparam int WIDTH = 16;
  localparam int ADDR_W = 3;
  localparam int WRITE_PERIOD = 8510;
  localparam int READ_PERIOD = 12798;
  localparam int READ_OFFSET = 3217;

  logic              wclk_free = 1'b0;
  logic              rclk_free = 1'b0;
  logic              wclk_run = 1'b1;
  logic              rclk_run = 1'b1;
  logic              wclk;
  logic              rclk;
  logic              wpin_n = 1'b0;
  logic              rpin_n = 1'b0;
  logic              wrst_n;
  logic              rrst_n;
  logic              winc = 1'b0;
  logic [WIDTH-1:0]  wdata = '0;
  logic              wfull;
  logic [ADDR_W:0]   wlevel;
  logic              wreset;
  logic              wclear;
  logic              rinc = 1'b0;
  logic [WIDTH-1:0]  rdata;
  logic              rempty;
  logic [ADDR_W:0]   rlevel;
  logic              rreset;
  logic              rclear;

  int unsigned       seed = 1;
  int                errors = 0;
  int                words_read = 0;
  int                resets = 0;
  int                edge_checks = 0;
  logic [WIDTH-1:0]  next_word = 1;
  logic [WIDTH-1:0]  epoch_start = 1;
  logic [WIDTH-1:0]  last_read = 0;
  logic              read_reset_seen = 1'b0;
  logic              write_epoch_open = 1'b0;
  longint            wpin_fall = -1;
  longint            rpin_fall = -1;

  always #(WRITE_PERIOD / 2) wclk_free = !wclk_free;

  // Gate each clock while it is low, so that it stops and resumes in phase
  assign wclk = wclk_free && wclk_run;
  assign rclk = rclk_free && rclk_run;

  initial begin
    #(READ_OFFSET);
    forever #(READ_PERIOD / 2) rclk_free = !rclk_free;
  end

  // Own resets as the design has them: asserted at any time, released by a
  // synchronizer of their own clock
  swc_reset_sync u_wreset_sync (
    .clk(wclk),
    .rst_n(wpin_n),
    .test_mode(1'b0),
    .rst_n_out(wrst_n)
  );

  swc_reset_sync u_rreset_sync (
    .clk(rclk),
    .rst_n(rpin_n),
    .test_mode(1'b0),
    .rst_n_out(rrst_n)
  );

  swc_async_fifo #(
    .WIDTH(WIDTH),
    .ADDR_W(ADDR_W)
  ) dut (
    .test_mode(1'b0),
    .wclk,
    .wrst_n,
    .winc,
    .wdata,
    .wfull,
    .wlevel,
    .wreset,
    .wclear,
    .rclk,
    .rrst_n,
    .rinc,
    .rdata,
    .rempty,
    .rlevel,
    .rreset,
    .rclear
  );

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("swc_async_fifo_tb: ERROR at %0t ps: %s", $time, text);
    end
  endfunction

  // Check that a side's outputs change only on its clock's rising edge or
  // as its own reset asserts
  function automatic bit on_edge(longint period, longint offset, longint pin_fall);
    longint now;
    now = $time;
    return ((now - offset) % period == period / 2) || (now == pin_fall);
  endfunction

  always @(wfull or wlevel or wreset or wclear) begin
    if ($time > 0) begin
      edge_checks++;
      if (!on_edge(WRITE_PERIOD, 0, wpin_fall)) begin
        fail($sformatf("write side changed between write clock edges (full %0b level %0d reset %0b clear %0b)",
                       wfull, wlevel, wreset, wclear));
      end
    end
  end

  always @(rempty or rlevel or rreset or rclear) begin
    if ($time > 0) begin
      edge_checks++;
      if (!on_edge(READ_PERIOD, READ_OFFSET, rpin_fall)) begin
        fail($sformatf("read side changed between read clock edges (empty %0b level %0d reset %0b clear %0b)",
                       rempty, rlevel, rreset, rclear));
      end
    end
  end

  // Write a counting sequence at random
  always @(posedge wclk) begin
    if (winc && !wfull) begin
      if (wreset) begin
        write_epoch_open <= 1'b0;
      end else begin
        if (!write_epoch_open) begin
          epoch_start <= wdata;
          write_epoch_open <= 1'b1;
        end
        next_word <= next_word + 1'b1;
      end
    end
    if (wreset) begin
      write_epoch_open <= 1'b0;
    end
  end

  always @(negedge wclk) begin
    winc <= ($urandom(seed) % 4) != 0;
    seed = seed + 1;
    wdata <= next_word;
  end

  // Read at random; words come in order, and after a reset only words
  // written since the write side left it
  always @(posedge rclk) begin
    if (rreset) begin
      read_reset_seen <= 1'b1;
    end
    if (rinc && !rempty) begin
      words_read++;
      if (rdata <= last_read) begin
        fail($sformatf("read %0d after %0d", rdata, last_read));
      end else if (!read_reset_seen && rdata != last_read + 1'b1) begin
        fail($sformatf("read %0d after %0d with no reset between", rdata, last_read));
      end else if (read_reset_seen && rdata < epoch_start) begin
        fail($sformatf("read %0d after a reset, older than the write side's first word %0d", rdata, epoch_start));
      end
      last_read <= rdata;
      read_reset_seen <= 1'b0;
    end
  end

  always @(negedge rclk) begin
    rinc <= ($urandom(seed) % 3) != 0;
  end

  // Assert one side's reset between two edges of the other side's clock
  task automatic pulse(bit write_side, int width);
    if (write_side) begin
      wpin_n = 1'b0;
      wpin_fall = $time;
      #(width);
      wpin_n = 1'b1;
    end else begin
      rpin_n = 1'b0;
      rpin_fall = $time;
      #(width);
      rpin_n = 1'b1;
    end
    resets++;
  endtask

  initial begin
    int width;
    int gap;
    int words_before;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    #(20 * READ_PERIOD + 1234);
    wpin_n = 1'b1;
    rpin_n = 1'b1;
    $display("swc_async_fifo_tb: resets released, traffic running");
    #(2000 * 1000);

    // Pulses of every width, from a fraction of a cycle to many cycles
    for (int i = 0; i < 400; i++) begin
      width = 1 + ($urandom(seed) % (i % 4 == 0 ? 6000 : 300000));
      gap = 100000 + ($urandom(seed) % 700000);
      pulse(($urandom(seed) % 2) == 1, width);
      #(gap);
      if (i % 100 == 99) begin
        $display("swc_async_fifo_tb: %0d resets, %0d words read, %0d errors", resets, words_read, errors);
      end
    end

    // Resets of both sides close together
    for (int i = 0; i < 100; i++) begin
      fork
        pulse(1'b1, 1 + ($urandom(seed) % 200000));
        begin
          #($urandom(seed) % 60000);
          pulse(1'b0, 1 + ($urandom(seed) % 200000));
        end
      join
      #(100000 + ($urandom(seed) % 500000));
    end

    // A side whose reset ends before the other side has answered stays in
    // reset until the other side's clock runs again
    for (int i = 0; i < 20; i++) begin
      bit write_side;
      write_side = ($urandom(seed) % 2) == 1;
      if (write_side) begin
        @(negedge rclk_free) rclk_run = 1'b0;
      end else begin
        @(negedge wclk_free) wclk_run = 1'b0;
      end
      #(50000);
      pulse(write_side, 20000 + ($urandom(seed) % 200000));
      #(300000);
      if (write_side ? !wreset : !rreset) begin
        fail($sformatf("%s side left its reset with the other side's clock stopped", write_side ? "write" : "read"));
      end
      if (write_side) begin
        @(negedge rclk_free) rclk_run = 1'b1;
      end else begin
        @(negedge wclk_free) wclk_run = 1'b1;
      end
      #(500000);
      if (wreset || rreset) begin
        fail($sformatf("a side stays in reset after the other side's clock resumed (write %0b, read %0b)", wreset, rreset));
      end
    end
    $display("swc_async_fifo_tb: 20 resets with the other side's clock stopped, %0d errors", errors);

    // Traffic must still flow after the last reset
    words_before = words_read;
    #(1000 * 1000);
    if (words_read - words_before < 20) begin
      fail($sformatf("only %0d words read in the last microsecond", words_read - words_before));
    end

    $display("swc_async_fifo_tb: %0d resets, %0d words read, %0d output changes checked", resets, words_read, edge_checks);
    if (errors == 0) begin
      $display("swc_async_fifo_tb: PASS");
    end else begin
      $display("swc_async_fifo_tb: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
