// Gate-level testbench of the switching core
`timescale 1ns/10ps

module swc_core_gates_tb;

  reg          core_clk = 1'b0;
  reg          hclk = 1'b0;
  reg          rx_clk = 1'b0;
  reg          tx_clk = 1'b0;
  reg          test_clk = 1'b0;
  reg          shift = 1'b0;
  reg          core_rst_n = 1'b0;
  reg          hresetn = 1'b0;
  reg          rx_rst_n = 1'b0;
  reg          tx_rst_n = 1'b0;
  reg  [23:0]  scan_in = 24'd0;
  reg          scan_en = 1'b0;
  reg          test_mode = 1'b0;

  wire         hreadyout;
  wire         hresp;
  wire [31:0]  hrdata;
  wire         irq;
  wire [31:0]  pcs0_tx_d;
  wire [3:0]   pcs0_tx_c;
  wire [31:0]  pcs1_tx_d;
  wire [3:0]   pcs1_tx_c;
  wire [31:0]  pcs2_tx_d;
  wire [3:0]   pcs2_tx_c;
  wire [31:0]  pcs3_tx_d;
  wire [3:0]   pcs3_tx_c;
  wire [23:0]  scan_out;

  // Functional clocks, hclk at half the core rate with rising edges aligned
  always #4.255 core_clk = ~core_clk;
  always @(posedge core_clk) hclk <= ~hclk;
  always #6.4 rx_clk = ~rx_clk;
  always #6.4 tx_clk = ~tx_clk;
  always #20.0 test_clk = ~test_clk;

  wire core_pin = shift ? test_clk : core_clk;
  wire hclk_pin = shift ? test_clk : hclk;
  wire rx_pin = shift ? test_clk : rx_clk;
  wire tx_pin = shift ? test_clk : tx_clk;

  // Idle inputs: no AHB transfer, idle columns on every receive interface
  swc_core dut (
    .core_clk(core_pin),
    .core_rst_n(core_rst_n),
    .hclk(hclk_pin),
    .hresetn(hresetn),
    .hsel(1'b0),
    .haddr(16'd0),
    .htrans(2'd0),
    .hwrite(1'b0),
    .hsize(3'd2),
    .hburst(3'd0),
    .hprot(4'd0),
    .hmastlock(1'b0),
    .hready(1'b1),
    .hwdata(32'd0),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .irq(irq),
    .rx_clk0(rx_pin),
    .rx_clk1(rx_pin),
    .rx_clk2(rx_pin),
    .rx_clk3(rx_pin),
    .pcs0_rx_rst_n(rx_rst_n),
    .pcs1_rx_rst_n(rx_rst_n),
    .pcs2_rx_rst_n(rx_rst_n),
    .pcs3_rx_rst_n(rx_rst_n),
    .pcs0_rx_d(32'h07070707),
    .pcs0_rx_c(4'hf),
    .pcs1_rx_d(32'h07070707),
    .pcs1_rx_c(4'hf),
    .pcs2_rx_d(32'h07070707),
    .pcs2_rx_c(4'hf),
    .pcs3_rx_d(32'h07070707),
    .pcs3_rx_c(4'hf),
    .tx_clk(tx_pin),
    .tx_rst_n(tx_rst_n),
    .pcs0_tx_d(pcs0_tx_d),
    .pcs0_tx_c(pcs0_tx_c),
    .pcs1_tx_d(pcs1_tx_d),
    .pcs1_tx_c(pcs1_tx_c),
    .pcs2_tx_d(pcs2_tx_d),
    .pcs2_tx_c(pcs2_tx_c),
    .pcs3_tx_d(pcs3_tx_d),
    .pcs3_tx_c(pcs3_tx_c),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  reg [8*256-1:0] mode;
  reg [8*256-1:0] file_name;
  reg [8*256-1:0] sdf_name;
  reg [23:0]      pattern [0:65535];
  integer         cycles;
  integer         trace;
  integer         n;

  // Annotate the top and each partition instance
  initial begin
    if (!$value$plusargs("mode=%s", mode)) begin
      $display("error: no +mode");
      $finish;
    end
    if ($value$plusargs("swc_core_sdf=%s", sdf_name)) begin
      $sdf_annotate(sdf_name, dut);
    end
    if ($value$plusargs("swc_port_sdf=%s", sdf_name)) begin
      $sdf_annotate(sdf_name, dut.u_port0);
      $sdf_annotate(sdf_name, dut.u_port1);
      $sdf_annotate(sdf_name, dut.u_port2);
      $sdf_annotate(sdf_name, dut.u_port3);
    end
    if (!$value$plusargs("trace=%s", file_name)) begin
      $display("error: no +trace");
      $finish;
    end
    trace = $fopen(file_name, "w");
    if (mode == "shift") begin
      run_shift;
    end
    else begin
      run_reset;
    end
    $fclose(trace);
    $finish;
  end

  // Shift the pattern in, one row per test clock cycle, and log scan_out
  // just before each rising edge
  task run_shift;
    begin
      if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("pattern=%s", file_name)) begin
        $display("error: no +cycles or +pattern");
        $finish;
      end
      $readmemb(file_name, pattern);
      shift = 1'b1;
      scan_en = 1'b1;
      test_mode = 1'b1;
      core_rst_n = 1'b1;
      hresetn = 1'b1;
      rx_rst_n = 1'b1;
      tx_rst_n = 1'b1;
      @(negedge test_clk);
      for (n = 0; n < cycles; n = n + 1) begin
        #10.0;
        $fdisplay(trace, "%b", scan_out);
        scan_in = pattern[n];
        @(negedge test_clk);
        if (n % 128 == 0) begin
          $display("shift cycle %0d of %0d", n, cycles);
        end
      end
      $display("shift done");
    end
  endtask

  // Hold every reset for 20 core cycles with the clocks running, release
  // hresetn after an hclk edge, and log the outputs before each core edge
  task run_reset;
    begin
      repeat (20) @(posedge hclk);
      #1.0;
      core_rst_n = 1'b1;
      hresetn = 1'b1;
      rx_rst_n = 1'b1;
      tx_rst_n = 1'b1;
      $display("reset released at %0t", $time);
      for (n = 0; n < 64; n = n + 1) begin
        @(negedge core_clk);
        $fdisplay(trace, "%0d hreadyout=%b hresp=%b hrdata=%b irq=%b pcs0_tx_d=%b pcs0_tx_c=%b pcs1_tx_d=%b pcs1_tx_c=%b pcs2_tx_d=%b pcs2_tx_c=%b pcs3_tx_d=%b pcs3_tx_c=%b scan_out=%b",
                  n, hreadyout, hresp, hrdata, irq, pcs0_tx_d, pcs0_tx_c, pcs1_tx_d, pcs1_tx_c, pcs2_tx_d, pcs2_tx_c, pcs3_tx_d, pcs3_tx_c, scan_out);
      end
      $display("reset done");
    end
  endtask

endmodule
