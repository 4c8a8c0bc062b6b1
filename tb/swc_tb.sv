// Switching core testbench
module swc_tb;

  import swc_model_pkg::*;
  import swc_tb_pkg::*;

  // Register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_FLOOD_MASK = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_IRQ_STATUS = 16'h000C;
  localparam logic [15:0] ADDR_IRQ_ENABLE = 16'h0010;
  localparam logic [15:0] ADDR_DESC_DROPS = 16'h0014;
  localparam logic [15:0] ADDR_QUEUE_LEVEL = 16'h0020;
  localparam logic [15:0] ADDR_SEG_HELD = 16'h0030;
  localparam logic [15:0] ADDR_PORT_BLOCK = 16'h1000;
  localparam logic [15:0] ADDR_TABLE = 16'h8000;

  localparam int OFFSET_PORT_CTRL = 'h00;
  localparam int OFFSET_PORT_STATUS = 'h04;
  localparam int OFFSET_RX_FRAMES = 'h10;
  localparam int OFFSET_RX_BYTES = 'h14;
  localparam int OFFSET_RX_DROPS = 'h18;
  localparam int OFFSET_RX_ERRORS = 'h1C;
  localparam int OFFSET_TX_FRAMES = 'h20;
  localparam int OFFSET_TX_BYTES = 'h24;
  localparam int OFFSET_TX_STOMPS = 'h28;
  localparam int OFFSET_TX_DISCARDS = 'h2C;

  localparam logic [31:0] ID_VALUE = 32'h5357_4301;
  localparam logic [31:0] PORT_CTRL_BITS = 32'h0FFF_0003;
  localparam int SEGMENTS = 512;
  localparam int SEG_LIMIT = 192;
  localparam int SEG_HELD_LIMIT = 288;

  // Clocks and bench timing
  localparam realtime LINE_PERIOD_NS = 12.798;
  localparam realtime DRIVE_DELAY = 1.0;
  localparam realtime RESET_DELAY = 0.5;
  localparam int AHB_TIMEOUT_CYCLES = 64;
  localparam realtime QUIET_NS = 600.0;

  // Cut-through latency from the first data column at the receive pins to
  // the Start column at the transmit pins:
  //   receive input register, two columns of word 0, one column of
  //   terminate look-ahead and the FIFO write register: 5 x 12.8 = 64.0 ns
  //   FIFO pointer synchronizer into core_clk: 3 x 8.51 = 25.5 ns
  //   core, FIFO read of word 0 to its transmit FIFO write: 32 x 8.51 = 272.3 ns
  //   START_LEVEL = 6 words, five more at the source pace: 5 x 25.6 = 128.0 ns
  //   FIFO pointer synchronizer into tx_clk, encoder read and output
  //   registers: 5 x 12.8 = 64.0 ns
  //   phase of the three clocks, one period each: 12.8 + 8.5 + 12.8 = 34.1 ns
  localparam realtime LATENCY_BOUND_NS = 588.0;

  // Frame end at the transmit pins behind its end at the receive pins, with
  // one source per output; one frame of backlog adds at least 269 ns
  localparam realtime LAG_BOUND_NS = 900.0;

  // A frame whose source goes silent is cut within the larger of the receive
  // timeout (64 x 8.51 = 545 ns) and the length limit counted over the silent
  // columns ((1536 - 1200) x 3.2 = 1075 ns); its last bytes then follow within
  // LATENCY_BOUND_NS, and one 128-byte frame may be ahead of it at the output
  localparam int UNPLUG_STOP_AT = 1200;
  localparam realtime UNPLUG_BOUND_NS = 1075.0 + LATENCY_BOUND_NS + 480.0;

  // An idle or fault column ends the frame at the decoder, so its last
  // bytes follow within LATENCY_BOUND_NS, behind at most one 128-byte frame
  // where the output is busy
  localparam realtime UNPLUG_LINK_BOUND_NS = LATENCY_BOUND_NS + 480.0;

  // Core clock hold with the receive FIFO full: the filler takes the eight
  // entries and is cut, and the clock resumes in steps around the second
  // Start, two columns after the first
  localparam int FULL_FILLER_BYTES = 100;
  localparam int FULL_STEPS = 8;
  localparam realtime FULL_FIRST_NS = 14.0;
  localparam realtime FULL_STEP_NS = 2.5;
  localparam realtime FULL_SETTLE_NS = 2000.0;

  // Core clock hold with a Start inside an open frame: the filler's ninth
  // word waits behind eight in the receive FIFO, and the Start column comes
  // with half or all of its tenth. A resume this soon after the Start frees
  // an entry before the next frame's first word is complete.
  localparam int OPEN_STOP_BYTES = 76;
  localparam realtime OPEN_RESUME_NS [4] = '{2.0, 8.0, 14.0, 20.0};
  localparam int OPEN_HELD_STEP = 8;
  localparam int OPEN_STEPS = 10;

  // Core clock hold: frames of 65 to 72 bytes take nine words, so eight fill
  // the receive FIFO and the ninth waits for room
  localparam int NINE_WORD_BYTES = 65;

  // Core clock hold: a dropped frame of four words and the first three words
  // of the next one fit the eight-entry receive FIFO
  localparam int QUEUED_DROP_BYTES = 27;
  localparam int QUEUED_HOLD_BYTES = 24;

  // Transmit clock pause: frame size, idle columns before the pause, and the
  // tx_clk edges from the resume to the Start column
  localparam int PAUSE_FRAME_BYTES = 256;
  localparam int PAUSE_IDLE_COLUMNS = 64;
  localparam int RESUME_COLUMNS = 3;

  // Old frames may still start on a transmit port this long after the core
  // reset asserts, while the reset crosses into tx_clk
  localparam realtime STALE_WINDOW_NS = 100.0;

  // Fragments cut by a reset may still leave this long after its release,
  // and frames starting this soon after a transmit reset may be dropped whole
  localparam realtime GRACE_NS = 1000.0;

  // A frame whose Start column is sampled at this rx_clk edge after the
  // release of pcsN_rx_rst_n or core_rst_n, or at a later one, is received
  localparam int RX_RELEASE_EDGE = 3;
  localparam int CORE_RELEASE_EDGE = 5;

  // Release windows on an idle switch: the shortest reset and a long one,
  // released at drawn phases, each followed by one frame whose Start is
  // sampled at an edge from the first kept one up to the last swept one
  localparam realtime RX_RESET_MIN_NS = 100.0;
  localparam realtime RX_RESET_LONG_NS [2] = '{1000.0, 4000.0};
  localparam int RX_SWEEP_LAST_EDGE = 8;
  localparam int CORE_RESET_MIN_CYCLES = 12;
  localparam int CORE_RESET_LONG_CYCLES [2] = '{12, 20};
  localparam int CORE_SWEEP_LAST_EDGE = 9;
  localparam int RELEASE_PHASES = 3;
  localparam int WINDOW_FRAME_BYTES [2] = '{64, 300};

  // Transmit reset in a frame on an idle switch, after its Start and 1 to
  // (length / 4 - 1) more columns, so that the terminate is never sent
  localparam int CUT_FRAMES = 20;
  localparam int FLUSH_FRAMES = 2;
  localparam realtime CUT_HOLD_NS = 200.0;

  // The reset is asserted after the monitor has sampled the column that the
  // edge launched, because the encoder's output register resets at once
  localparam realtime CUT_DELAY = 2.0;

  // A 64-byte frame is eight words and fits the eight-entry transmit FIFO,
  // so with tx_clk held it waits there whole before its Start
  localparam int FLUSH_FRAME_BYTES = 64;
  localparam realtime FLUSH_RESUME_NS = 100.0;

  // Source clock stopped in a long frame that its destination already sends,
  // so that the encoder runs empty, then a transmit reset soon after the
  // Error column. The ingress cuts the frame 64 core cycles (545 ns) after
  // its last word and the stomped tail follows at once, so a reset from
  // 1200 ns after the Error column comes after the encoder has dropped the
  // frame's last word.
  localparam int UNDERRUN_FRAMES = 12;
  localparam int UNDERRUN_LATE_FRAMES = 3;
  localparam int UNDERRUN_FRAME_BYTES [2] = '{1000, 1536};
  localparam int UNDERRUN_STOP_BYTES [2] = '{400, 900};
  localparam realtime UNDERRUN_STOP_NS = 3000.0;
  localparam realtime UNDERRUN_DELAY_NS [2] = '{20.0, 240.0};
  localparam realtime UNDERRUN_LATE_DELAY_NS [2] = '{1200.0, 1800.0};
  localparam realtime UNDERRUN_HOLD_NS [2] = '{100.0, 800.0};
  localparam realtime UNDERRUN_ERROR_LIMIT_NS = 2000.0;

  localparam logic [47:0] BROADCAST = 48'hFFFF_FFFF_FFFF;
  localparam int MIXED_SIZES [16] = '{64, 65, 127, 1000, 1518, 71, 256, 519, 128, 1023, 66, 300, 1517, 72, 600, 99};

  // Pins
  logic        core_clk;
  logic        core_rst_n;
  logic        hclk;
  logic        hresetn;
  logic        hsel;
  logic [15:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [2:0]  hburst;
  logic [3:0]  hprot;
  logic        hmastlock;
  logic [31:0] hwdata;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        irq;
  logic        rx_clk0;
  logic        rx_clk1;
  logic        rx_clk2;
  logic        rx_clk3;
  logic [3:0]  rx_rst_n;
  logic [3:0][31:0] rx_d;
  logic [3:0][3:0]  rx_c;
  logic        tx_clk;
  logic        tx_rst_n;
  logic [3:0][31:0] tx_d;
  logic [3:0][3:0]  tx_c;
  logic [23:0] scan_out;

  swc_core dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hburst(hburst),
    .hprot(hprot),
    .hmastlock(hmastlock),
    .hready(hreadyout),
    .hwdata(hwdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .irq(irq),
    .rx_clk0(rx_clk0),
    .rx_clk1(rx_clk1),
    .rx_clk2(rx_clk2),
    .rx_clk3(rx_clk3),
    .pcs0_rx_rst_n(rx_rst_n[0]),
    .pcs1_rx_rst_n(rx_rst_n[1]),
    .pcs2_rx_rst_n(rx_rst_n[2]),
    .pcs3_rx_rst_n(rx_rst_n[3]),
    .pcs0_rx_d(rx_d[0]),
    .pcs0_rx_c(rx_c[0]),
    .pcs1_rx_d(rx_d[1]),
    .pcs1_rx_c(rx_c[1]),
    .pcs2_rx_d(rx_d[2]),
    .pcs2_rx_c(rx_c[2]),
    .pcs3_rx_d(rx_d[3]),
    .pcs3_rx_c(rx_c[3]),
    .tx_clk(tx_clk),
    .tx_rst_n(tx_rst_n),
    .pcs0_tx_d(tx_d[0]),
    .pcs0_tx_c(tx_c[0]),
    .pcs1_tx_d(tx_d[1]),
    .pcs1_tx_c(tx_c[1]),
    .pcs2_tx_d(tx_d[2]),
    .pcs2_tx_c(tx_c[2]),
    .pcs3_tx_d(tx_d[3]),
    .pcs3_tx_c(tx_c[3]),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(24'd0),
    .scan_out(scan_out)
  );

  // Receive and transmit clocks
  swc_tb_clock #(.INDEX(0)) u_rx_clock0 (.clk(rx_clk0));
  swc_tb_clock #(.INDEX(1)) u_rx_clock1 (.clk(rx_clk1));
  swc_tb_clock #(.INDEX(2)) u_rx_clock2 (.clk(rx_clk2));
  swc_tb_clock #(.INDEX(3)) u_rx_clock3 (.clk(rx_clk3));
  swc_tb_clock #(.INDEX(4)) u_tx_clock (.clk(tx_clk));

  // PCS models
  swc_tb_rx_driver #(.PORT(0)) u_rx0 (.rx_clk(rx_clk0), .rx_d(rx_d[0]), .rx_c(rx_c[0]));
  swc_tb_rx_driver #(.PORT(1)) u_rx1 (.rx_clk(rx_clk1), .rx_d(rx_d[1]), .rx_c(rx_c[1]));
  swc_tb_rx_driver #(.PORT(2)) u_rx2 (.rx_clk(rx_clk2), .rx_d(rx_d[2]), .rx_c(rx_c[2]));
  swc_tb_rx_driver #(.PORT(3)) u_rx3 (.rx_clk(rx_clk3), .rx_d(rx_d[3]), .rx_c(rx_c[3]));
  swc_tb_tx_monitor #(.PORT(0)) u_tx0 (.tx_clk(tx_clk), .tx_d(tx_d[0]), .tx_c(tx_c[0]));
  swc_tb_tx_monitor #(.PORT(1)) u_tx1 (.tx_clk(tx_clk), .tx_d(tx_d[1]), .tx_c(tx_c[1]));
  swc_tb_tx_monitor #(.PORT(2)) u_tx2 (.tx_clk(tx_clk), .tx_d(tx_d[2]), .tx_c(tx_c[2]));
  swc_tb_tx_monitor #(.PORT(3)) u_tx3 (.tx_clk(tx_clk), .tx_d(tx_d[3]), .tx_c(tx_c[3]));

  swc_model model;
  string test_name;
  real core_period;
  realtime watchdog_ns;
  int free_at_start;
  bit ahb_owned;
  bit tx_idle_check;
  bit core_hold;
  int window_seed;

  // Toggle hclk in the same step as the core_clk rising edge, so that
  // neither domain sees the other's register updates before its own edge
  initial begin
    realtime origin;
    longint edges;
    core_clk = 1'b0;
    hclk = 1'b0;
    wait (clocks_configured);
    origin = $realtime;
    edges = 0;
    forever begin
      edges++;
      #(origin + edges * core_period / 2.0 - $realtime);
      if (edges % 2 == 1) begin
        // A held core clock skips whole periods of both clocks
        if (!core_hold) begin
          core_clk = 1'b1;
          hclk = ~hclk;
        end
      end
      else begin
        core_clk = 1'b0;
      end
    end
  end

  // Stop a run that hangs
  initial begin
    wait (clocks_configured);
    #(watchdog_ns);
    $display("BENCH FAIL watchdog: %s still running at %0.1f ns", test_name, $realtime);
    $finish;
  end

  // Hold every assertion off until the core reset has passed its synchronizer.
  // Those flops have no reset, so from a random start the top and partition
  // resets can read as released for the first three core edges.
  initial begin
    $assertoff;
    wait (clocks_configured);
    repeat (4) @(posedge core_clk);
    $asserton;
  end

  // Encoders must send idle while the transmit reset is asserted
  always @(posedge tx_clk) begin
    #(DRIVE_DELAY);
    if (tx_idle_check) begin
      for (int p = 0; p < PORTS; p++) begin
        if (tx_d[p] != 32'h0707_0707 || tx_c[p] != 4'hF) begin
          board.fail($sformatf("port %0d sends %08x/%01x during the transmit reset", p, tx_d[p], tx_c[p]));
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // AHB-Lite manager

  function automatic logic [15:0] port_reg(int port, int offset);
    return ADDR_PORT_BLOCK + 16'(port * 'h100) + 16'(offset);
  endfunction

  function automatic logic [15:0] table_addr(int index, bit high);
    return ADDR_TABLE + 16'(index * 8) + (high ? 16'd4 : 16'd0);
  endfunction

  task automatic ahb_tick();
    @(posedge hclk);
    #(DRIVE_DELAY);
  endtask

  task automatic ahb_idle_bus();
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hburst = 3'd0;
    hprot = 4'b0011;
    hmastlock = 1'b0;
  endtask

  task automatic ahb_acquire();
    while (ahb_owned) begin
      ahb_tick();
    end
    ahb_owned = 1'b1;
    ahb_tick();
  endtask

  task automatic ahb_release();
    ahb_owned = 1'b0;
  endtask

  // One transfer from an hclk tick; returns in the tick of its last cycle,
  // so a following transfer overlaps its address phase with that cycle
  task automatic ahb_transfer(input bit write, input logic [15:0] addr, input logic [31:0] wdata, input logic [2:0] size,
                              output logic [31:0] rdata, output bit error, output bit abandoned);
    bit accepted;
    bit error_first;
    int cycles;

    rdata = '0;
    error = 1'b0;
    abandoned = 1'b0;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = addr;
    hwrite = write;
    hsize = size;
    hburst = 3'd0;
    hprot = 4'b0011;
    hmastlock = 1'b0;

    // Address phase
    cycles = 0;
    do begin
      accepted = hreadyout;
      ahb_tick();
      cycles++;
      if (!hresetn) begin
        abandoned = 1'b1;
        ahb_idle_bus();
        return;
      end
      if (cycles > AHB_TIMEOUT_CYCLES) begin
        board.fail($sformatf("AHB address phase at %04x never accepted", addr));
        abandoned = 1'b1;
        ahb_idle_bus();
        return;
      end
    end while (!accepted);

    // Data phase
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = write ? wdata : 32'd0;
    error_first = 1'b0;
    cycles = 0;
    forever begin
      if (!hresetn) begin
        abandoned = 1'b1;
        ahb_idle_bus();
        return;
      end
      if (hreadyout) begin
        rdata = hrdata;
        error = hresp;
        if (hresp && !error_first) begin
          board.fail($sformatf("AHB ERROR at %04x without its first cycle", addr));
        end
        break;
      end
      if (hresp) begin
        error_first = 1'b1;
      end
      else if (error_first) begin
        board.fail($sformatf("AHB ERROR at %04x: first cycle not followed by the second", addr));
      end
      ahb_tick();
      cycles++;
      if (cycles > AHB_TIMEOUT_CYCLES) begin
        board.fail($sformatf("AHB data phase at %04x never completed", addr));
        abandoned = 1'b1;
        ahb_idle_bus();
        return;
      end
    end
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] value);
    bit error;
    bit abandoned;
    ahb_acquire();
    ahb_transfer(1'b0, addr, 32'd0, 3'd2, value, error, abandoned);
    ahb_release();
    if (error || abandoned) begin
      board.fail($sformatf("AHB read of %04x %s", addr, pick(error, "got ERROR", "was abandoned")));
    end
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] value);
    bit error;
    bit abandoned;
    logic [31:0] unused;
    ahb_acquire();
    ahb_transfer(1'b1, addr, value, 3'd2, unused, error, abandoned);
    ahb_release();
    if (error || abandoned) begin
      board.fail($sformatf("AHB write of %04x %s", addr, pick(error, "got ERROR", "was abandoned")));
    end
  endtask

  task automatic reg_expect(input logic [15:0] addr, input logic [31:0] expected, input string name);
    logic [31:0] value;
    reg_read(addr, value);
    if (value !== expected) begin
      board.fail($sformatf("%s (%04x) reads %08x, expected %08x", name, addr, value, expected));
    end
  endtask

  // An access that must get the two-cycle ERROR response
  task automatic ahb_expect_error(input bit write, input logic [15:0] addr, input logic [2:0] size, input string what);
    bit error;
    bit abandoned;
    logic [31:0] value;
    ahb_acquire();
    ahb_transfer(write, addr, 32'hFFFF_FFFF, size, value, error, abandoned);
    ahb_release();
    if (!error) begin
      board.fail($sformatf("%s: no ERROR response", what));
    end
  endtask

  task automatic table_write(input int index, input logic [63:0] entry);
    reg_write(table_addr(index, 1'b0), entry[31:0]);
    reg_write(table_addr(index, 1'b1), entry[63:32]);
    model.write_entry(index, entry);
  endtask

  task automatic table_read(input int index, output logic [63:0] entry);
    logic [31:0] low;
    logic [31:0] high;
    reg_read(table_addr(index, 1'b0), low);
    reg_read(table_addr(index, 1'b1), high);
    entry = {high, low};
  endtask

  task automatic port_ctrl_write(input int port, input logic [31:0] value);
    reg_write(port_reg(port, OFFSET_PORT_CTRL), value);
    model.port_ctrl[port] = value & PORT_CTRL_BITS;
  endtask

  task automatic flood_mask_write(input logic [3:0] mask);
    reg_write(ADDR_FLOOD_MASK, {28'd0, mask});
    model.flood_mask = mask;
  endtask

  // ---------------------------------------------------------------------------
  // Frames

  function automatic logic [47:0] host_mac(int port);
    return 48'h02_5A_00_00_00_10 + 48'(port);
  endfunction

  function automatic void put_signature(tb_frame f, ref bytes_t body);
    if (body.size() >= SIGNATURE_AT + 5) begin
      body[SIGNATURE_AT] = SIGNATURE_MAGIC;
      body[SIGNATURE_AT + 1] = 8'(f.src);
      body[SIGNATURE_AT + 2] = 8'(f.seq >> 8);
      body[SIGNATURE_AT + 3] = 8'(f.seq);
      body[SIGNATURE_AT + 4] = ~8'(f.src);
    end
  endfunction

  // Frame of the given length with FCS; vid < 0 sends it untagged
  function automatic tb_frame make_frame(int src, logic [47:0] da, int vid, int length);
    tb_frame f;
    bytes_t body;
    logic [47:0] sa;
    f = new();
    f.src = src;
    f.seq = board.take_seq(src);
    sa = 48'h02_5A_00_00_01_00 + 48'(src);
    for (int i = 0; i < 6; i++) begin
      body.push_back(da[47 - 8*i -: 8]);
    end
    for (int i = 0; i < 6; i++) begin
      body.push_back(sa[47 - 8*i -: 8]);
    end
    if (vid >= 0) begin
      body.push_back(8'h81);
      body.push_back(8'h00);
      body.push_back({4'h0, 4'(vid >> 8)});
      body.push_back(8'(vid));
    end
    body.push_back(8'h88);
    body.push_back(8'hB5);
    while (body.size() < length - 4) begin
      body.push_back(8'(body.size() * 29 + f.seq * 7 + src * 61));
    end
    while (body.size() > length - 4 && body.size() > 0) begin
      void'(body.pop_back());
    end
    put_signature(f, body);
    f.data = append_fcs(body);
    return f;
  endfunction

  function automatic void refresh_fcs(tb_frame f);
    bytes_t body;
    body = f.data;
    repeat (4) begin
      void'(body.pop_back());
    end
    f.data = append_fcs(body);
  endfunction

  function automatic void corrupt_fcs(tb_frame f);
    f.data[f.data.size() - 1] = f.data[f.data.size() - 1] ^ 8'h5A;
  endfunction

  // Prediction from the model with the configuration in force now
  function automatic void predict(tb_frame f);
    logic [3:0] mask;
    bit errored;
    errored = f.error_at >= 0 || f.bad_preamble || f.stop_at >= 0;
    f.reason = model.decide(f.src, f.data, mask);
    f.mask = mask;
    f.drop = f.reason != KEEP;
    f.bad = verdict_bad(f.data, errored);
    f.expected = expected_output(f.data, f.bad);
    f.known_bytes = f.data.size();
    if (f.error_at >= 0 && f.error_at < f.data.size() - 4) begin
      f.dont_care_at = f.error_at;
    end
    // Where the decoder flags these first is its own choice
    if ((f.error_at >= 0 && f.error_at < PARSED_BYTES) || f.bad_preamble) begin
      f.uncertain = 1'b1;
      f.may_lose = 1'b1;
    end
    if (f.stop_at >= 0) begin
      f.known_bytes = f.stop_at;
      f.uncertain = 1'b1;
      f.may_error = 1'b1;
    end
  endfunction

  function automatic void submit(tb_frame f);
    board.add(f);
    rx_queue[f.src].push_back(f);
  endfunction

  function automatic void send(tb_frame f);
    predict(f);
    submit(f);
  endfunction

  function automatic tb_frame send_new(int src, logic [47:0] da, int vid, int length);
    tb_frame f;
    f = make_frame(src, da, vid, length);
    send(f);
    return f;
  endfunction

  // ---------------------------------------------------------------------------
  // Run control

  function automatic bit senders_busy();
    for (int p = 0; p < PORTS; p++) begin
      if (rx_busy[p] || rx_queue[p].size() > 0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit outputs_quiet();
    for (int p = 0; p < PORTS; p++) begin
      if (tx_in_frame[p] || $realtime - tx_last_activity[p] < QUIET_NS) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic int total_received();
    int count;
    count = 0;
    for (int p = 0; p < PORTS; p++) begin
      count += board.received[p];
    end
    return count;
  endfunction

  // Uniform draws from the bench's own seeded sequence
  function automatic int draw(int low, int high);
    int value;
    value = $random(window_seed);
    return low + int'($unsigned(value) % (high - low + 1));
  endfunction

  function automatic realtime draw_ns(realtime low, realtime high);
    return draw(int'(low * 1000.0), int'(high * 1000.0)) / 1000.0;
  endfunction

  task automatic wait_rx_edge(input int port);
    case (port)
      0: @(posedge rx_clk0);
      1: @(posedge rx_clk1);
      2: @(posedge rx_clk2);
      default: @(posedge rx_clk3);
    endcase
  endtask

  // Let each driver clear rx_lossy at its rx_clk edge start_edge - 1 after a
  // release, so that a frame whose Start is sampled at edge start_edge or
  // later must arrive. The drivers count the edges because a fork here stops
  // the simulator from flattening the bench into its root, and the bench
  // build then takes about 20 minutes instead of 90 seconds.
  function automatic void strict_from_edge(int start_edge);
    for (int p = 0; p < PORTS; p++) begin
      rx_lossy_edges[p] = start_edge - 1;
    end
  endfunction

  // Wait until a frame has left its destinations or no longer can
  task automatic wait_delivered(input tb_frame f);
    realtime deadline;
    while (!f.finished) begin
      #(10.0);
    end
    deadline = f.end_time + LAG_BOUND_NS;
    while (f.seen_mask() != f.mask && $realtime < deadline) begin
      #(10.0);
    end
  endtask

  task automatic wait_sent(input realtime limit);
    realtime deadline;
    deadline = $realtime + limit;
    #(50.0);
    while (senders_busy()) begin
      if ($realtime > deadline) begin
        board.fail("receive drivers did not finish their frames");
        return;
      end
      #(100.0);
    end
  endtask

  // Strict frames delivered and every output quiet
  task automatic drain(input realtime limit);
    realtime deadline;
    deadline = $realtime + limit;
    while (board.outstanding(1'b1) > 0 && $realtime < deadline) begin
      #(100.0);
    end
    while (!outputs_quiet() && $realtime < deadline) begin
      #(100.0);
    end
    if ($realtime >= deadline) begin
      board.fail($sformatf("outputs still busy after %0.1f us, %0d frames outstanding", limit / 1000.0, board.outstanding(1'b1)));
    end
  endtask

  task automatic wait_filled(input string when);
    logic [31:0] status;
    realtime deadline;
    deadline = $realtime + 10000.0;
    do begin
      reg_read(ADDR_STATUS, status);
      if (status[16]) begin
        break;
      end
      #(250.0);
    end while ($realtime < deadline);
    if (!status[16]) begin
      board.fail($sformatf("free list not filled %s", when));
    end
  endtask

  task automatic bring_up();
    logic [31:0] status;

    // Assert every reset with a falling edge before the first clock edge,
    // so that asynchronous resets act from any start state
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    rx_rst_n = 4'b1111;
    tx_rst_n = 1'b1;
    #(0.5);
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    rx_rst_n = 4'b0000;
    tx_rst_n = 1'b0;
    ahb_idle_bus();
    haddr = 16'd0;
    hwdata = 32'd0;
    clocks_configured = 1'b1;

    #(61.3);
    rx_rst_n = 4'b1111;
    tx_rst_n = 1'b1;
    @(posedge hclk);
    #(RESET_DELAY);
    hresetn = 1'b1;
    #(57.9);
    core_rst_n = 1'b1;

    // Judge the outputs once the resets have acted
    #(150.0);
    for (int p = 0; p < PORTS; p++) begin
      tx_check[p] = 1'b1;
    end
    wait_filled("after the start");
    #(300.0);
    reg_read(ADDR_STATUS, status);
    free_at_start = status[9:0];
    $display("%s: free list filled, %0d segments free", test_name, free_at_start);
    if (free_at_start < SEGMENTS - PORTS || free_at_start > SEGMENTS) begin
      board.fail($sformatf("STATUS shows %0d free segments after the fill", free_at_start));
    end
  endtask

  task automatic set_hosts();
    for (int p = 0; p < PORTS; p++) begin
      table_write(table_index(host_mac(p), 12'd1), table_entry(host_mac(p), 12'd1, 4'(1 << p)));
    end
  endtask

  task automatic check_range(input string name, input int port, input logic [31:0] value, input longint low, input longint high);
    string where;
    where = (port < 0) ? name : $sformatf("%s of port %0d", name, port);
    if (longint'(value) < low || longint'(value) > high) begin
      if (low == high) begin
        board.fail($sformatf("%s is %0d, the model expects %0d", where, value, low));
      end
      else begin
        board.fail($sformatf("%s is %0d, the model expects %0d to %0d", where, value, low, high));
      end
    end
  endtask

  // Port counters against what the sent frames explain
  task automatic check_counters();
    swc_counters low;
    swc_counters high;
    logic [31:0] value [8];
    logic [31:0] desc_drops;
    low = new();
    high = new();
    board.expected_counters(low, high);
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < 8; k++) begin
        reg_read(port_reg(p, OFFSET_RX_FRAMES + 4 * k), value[k]);
      end
      $display("counters: port %0d rx %0d frames %0d bytes %0d drops %0d errors, tx %0d frames %0d bytes %0d stomps %0d discards",
               p, value[0], value[1], value[2], value[3], value[4], value[5], value[6], value[7]);
      check_range("RX_FRAMES", p, value[0], low.rx_frames[p], high.rx_frames[p]);
      check_range("RX_BYTES", p, value[1], low.rx_bytes[p], high.rx_bytes[p]);
      check_range("RX_DROPS", p, value[2], low.rx_drops[p], high.rx_drops[p]);
      check_range("RX_ERRORS", p, value[3], low.rx_errors[p], high.rx_errors[p]);
      check_range("TX_FRAMES", p, value[4], low.tx_frames[p], high.tx_frames[p]);
      check_range("TX_BYTES", p, value[5], low.tx_bytes[p], high.tx_bytes[p]);
      check_range("TX_STOMPS", p, value[6], low.tx_stomps[p], high.tx_stomps[p]);
      check_range("TX_DISCARDS", p, value[7], low.tx_discards[p], high.tx_discards[p]);
    end
    reg_read(ADDR_DESC_DROPS, desc_drops);
    check_range("DESC_DROPS", -1, desc_drops, low.desc_drops, high.desc_drops);
  endtask

  // No segment leaked and no descriptor left behind
  task automatic check_free();
    logic [31:0] status;
    realtime deadline;
    deadline = $realtime + 5000.0;
    do begin
      reg_read(ADDR_STATUS, status);
      if (status[9:0] == free_at_start) begin
        break;
      end
      #(200.0);
    end while ($realtime < deadline);
    if (!status[16]) begin
      board.fail("STATUS: free list not marked filled at the end");
    end
    if (status[9:0] != free_at_start) begin
      board.fail($sformatf("%0d segments free at the end, %0d at the start", status[9:0], free_at_start));
    end
    else begin
      $display("%s: %0d segments free at the end, as at the start", test_name, status[9:0]);
    end
    for (int p = 0; p < PORTS; p++) begin
      reg_expect(ADDR_QUEUE_LEVEL + 16'(4 * p), 32'd0, $sformatf("QUEUE_LEVEL%0d at the end", p));
      reg_expect(ADDR_SEG_HELD + 16'(4 * p), 32'd0, $sformatf("SEG_HELD%0d at the end", p));
    end
  endtask

  task automatic finish_run(input bit segments_return);
    wait_sent(200000.0);
    drain(150000.0);

    // A dropped frame leaves its head with the ingress as a spare; one
    // forwarded frame per port brings every ingress back to one segment
    if (segments_return) begin
      for (int p = 0; p < PORTS; p++) begin
        void'(send_new(p, host_mac((p + 1) % PORTS), -1, 64));
      end
      wait_sent(20000.0);
      drain(20000.0);
    end
    board.finish();
    check_counters();
    if (segments_return) begin
      check_free();
    end
    $display("%s: %0d frames offered, %0d received, %0d cut on the wire, %0d allowed losses",
             test_name, board.sent.size(), total_received(),
             board.received_cut[0] + board.received_cut[1] + board.received_cut[2] + board.received_cut[3], board.lost);
  endtask

  task automatic progress();
    forever begin
      #(5000.0);
      $display("%s: %0.1f us, %0d frames offered, %0d received", test_name, $realtime / 1000.0, board.sent.size(), total_received());
    end
  endtask

  // ---------------------------------------------------------------------------
  // Tests

  // Sustained line rate, one source per output
  task automatic test_workload();
    int offered;
    int delivered;
    int frames_64;
    int frames_mixed;
    frames_64 = 40;
    frames_mixed = 8;
    set_hosts();
    board.track_lag = 1'b1;

    $display("workload: %0d 64-byte frames per port, port p to port p+1", frames_64);
    for (int i = 0; i < frames_64; i++) begin
      for (int p = 0; p < PORTS; p++) begin
        void'(send_new(p, host_mac((p + 1) % PORTS), -1, 64));
      end
    end
    wait_sent(50000.0);
    drain(20000.0);
    $display("workload: %0d frames sent, %0d delivered", board.sent.size(), total_received());

    for (int k = 2; k < PORTS; k++) begin
      $display("workload: %0d mixed frames per port, port p to port p+%0d", frames_mixed, k);
      for (int i = 0; i < frames_mixed; i++) begin
        for (int p = 0; p < PORTS; p++) begin
          void'(send_new(p, host_mac((p + k) % PORTS), (i % 2 == 1) ? 1 : -1, MIXED_SIZES[(i + 5 * p + 3 * k) % 16]));
        end
      end
      wait_sent(50000.0);
      drain(20000.0);
      $display("workload: %0d frames sent, %0d delivered", board.sent.size(), total_received());
    end

    offered = board.sent.size();
    delivered = total_received();
    $display("FIGURE line_rate_pct %0.2f", 100.0 * delivered / offered);
    $display("workload: frame end lag %0.1f ns first, %0.1f ns last, %0.1f ns worst (bound %0.1f ns)",
             board.lag_first, board.lag_last, board.lag_max, LAG_BOUND_NS);
    if (board.lag_max > LAG_BOUND_NS) begin
      board.fail($sformatf("transmit side fell behind: frame end lag reached %0.1f ns", board.lag_max));
    end
    finish_run(1'b1);
  endtask

  // Core reset while port 1 receives a long frame, at a given point of it
  task automatic core_reset_in_frame(input realtime offset);
    tb_frame f;
    f = send_new(1, host_mac(2), -1, 1518);
    while (!f.started || f.first_data_time == 0.0) begin
      #(3.0);
    end
    #(f.first_data_time + offset - $realtime);
    core_rst_n = 1'b0;
    board.allow_fragments = 1'b1;
    board.release_in_flight();
    board.stale_after = $realtime + STALE_WINDOW_NS;
    for (int p = 0; p < PORTS; p++) begin
      rx_lossy[p] = 1'b1;
    end
    #(200.0);
    core_rst_n = 1'b1;
    strict_from_edge(CORE_RELEASE_EDGE);
    board.epoch++;
    model.reset_registers();
    #(GRACE_NS);
    wait_sent(30000.0);
    drain(30000.0);
    board.allow_fragments = 1'b0;
    wait_filled("after a core reset in a frame");
  endtask

  // Core reset of an idle switch, released at a given phase of core_clk,
  // then one frame whose Start column is sampled at rx_clk edge start_edge
  task automatic core_release_case(input int src, input int dst, input int cycles, input realtime phase, input int start_edge,
                                   output bit whole);
    tb_frame f;
    logic [31:0] zero [4];
    logic [31:0] rx_value [4];
    logic [31:0] tx_value [4];
    realtime released_at;
    realtime rx_phase;
    string what;
    for (int k = 0; k < 4; k++) begin
      zero[k] = 32'd0;
    end
    f = make_frame(src, host_mac(dst), -1, draw(WINDOW_FRAME_BYTES[0], WINDOW_FRAME_BYTES[1]));
    rx_hold[src] = 1'b1;

    // Assert at the phase after a core_clk edge, release whole cycles later
    @(posedge core_clk);
    #(phase);
    core_rst_n = 1'b0;
    board.stale_after = $realtime + STALE_WINDOW_NS;
    #(cycles * core_period);
    core_rst_n = 1'b1;
    released_at = $realtime;
    board.epoch++;
    model.reset_registers();

    // Predict with the registers after the reset, and line the Start up
    send(f);
    wait_rx_edge(src);
    rx_phase = clock_period[src] - ($realtime - released_at);
    repeat (start_edge - 2) begin
      wait_rx_edge(src);
    end
    rx_hold[src] = 1'b0;
    #(DRIVE_DELAY + 0.5);
    if (!f.started) begin
      board.fail($sformatf("bench: port %0d did not send its Start after rx_clk%0d edge %0d", src, src, start_edge - 1));
    end

    // Read the counters, which start from zero after the core reset
    wait_delivered(f);
    read_rx_counters(src, rx_value);
    read_tx_counters(dst, tx_value);
    what = $sformatf("%0d-byte frame from port %0d with its Start at rx_clk%0d edge %0d after a core reset of %0d cycles",
                     f.data.size(), src, src, start_edge, cycles);
    check_release_frame(f, dst, what, zero, rx_value, zero, tx_value, whole);
    $display("reset_core: low %0d cycles, released %0.3f ns after a core_clk edge and %0.3f ns after an rx_clk%0d edge, Start at edge %0d: %0d-byte frame from port %0d reached ports %04b, RX_FRAMES %0d, RX_DROPS %0d, TX_FRAMES of port %0d %0d",
             cycles, phase, rx_phase, src, start_edge, f.data.size(), src, f.seen_whole, rx_value[0], rx_value[2], dst, tx_value[0]);
    wait_filled("after a core reset of an idle switch");
  endtask

  // Core resets of an idle switch, swept over the edge of the next Start
  task automatic core_release_sweep();
    localparam int SOURCES [2] = '{0, 3};
    int src;
    int dst;
    int cycles;
    realtime phase;
    bit whole;
    int offered [CORE_SWEEP_LAST_EDGE + 1];
    int kept [CORE_SWEEP_LAST_EDGE + 1];
    string text;
    $display("reset_core: core resets of an idle switch, next Start at rx_clk edges %0d to %0d after the release, seed %0d",
             CORE_RELEASE_EDGE, CORE_SWEEP_LAST_EDGE, window_seed);
    for (int n = 0; n <= CORE_SWEEP_LAST_EDGE; n++) begin
      offered[n] = 0;
      kept[n] = 0;
    end
    foreach (SOURCES[i]) begin
      src = SOURCES[i];
      dst = (src + 2) % PORTS;
      for (int long_reset = 0; long_reset < 2; long_reset++) begin
        for (int k = 0; k < RELEASE_PHASES; k++) begin
          cycles = long_reset ? draw(CORE_RESET_LONG_CYCLES[0], CORE_RESET_LONG_CYCLES[1]) : CORE_RESET_MIN_CYCLES;
          phase = draw_ns(0.1, core_period - 0.1);
          for (int n = CORE_RELEASE_EDGE; n <= CORE_SWEEP_LAST_EDGE; n++) begin
            core_release_case(src, dst, cycles, phase, n, whole);
            offered[n]++;
            if (whole) begin
              kept[n]++;
            end
          end
        end
      end
    end

    // Sum up by edge
    text = "";
    for (int n = CORE_RELEASE_EDGE; n <= CORE_SWEEP_LAST_EDGE; n++) begin
      text = {text, $sformatf(", edge %0d %0d of %0d", n, kept[n], offered[n])};
    end
    $display("reset_core: frames whole after a core reset by Start edge%s", text);
  endtask

  // Core reset alone in the middle of traffic
  task automatic test_reset_core();
    logic [31:0] value;
    logic [31:0] unused;
    bit write_error;
    bit read_error;
    bit abandoned;
    realtime asserted_at;
    set_hosts();
    core_release_sweep();

    // Step the reset across one segment of port 1's frame, so that one of
    // them lands while a link message of that port is waiting for its answer
    $display("reset_core: core resets stepped across a segment of a frame from port 1");
    for (int k = 0; k < 10; k++) begin
      core_reset_in_frame(900.0 + 20.5 * k);
    end

    $display("reset_core: traffic on every port");
    for (int i = 0; i < 14; i++) begin
      for (int p = 0; p < PORTS; p++) begin
        void'(send_new(p, host_mac((p + 1) % PORTS), -1, MIXED_SIZES[(i * 3 + p) % 16] % 400 + 64));
      end
    end
    #(3000.0 + 3.3);

    $display("reset_core: core reset asserted");
    core_rst_n = 1'b0;
    asserted_at = $realtime;
    board.allow_fragments = 1'b1;
    board.release_in_flight();
    board.stale_after = asserted_at + STALE_WINDOW_NS;
    for (int p = 0; p < PORTS; p++) begin
      rx_lossy[p] = 1'b1;
    end

    // Accesses during the reset
    #(40.0);
    ahb_expect_error(1'b0, ADDR_ID, 3'd2, "read of ID during the core reset");
    ahb_expect_error(1'b0, port_reg(1, OFFSET_PORT_CTRL), 3'd2, "read of PORT_CTRL1 during the core reset");
    ahb_expect_error(1'b1, ADDR_IRQ_ENABLE, 3'd2, "write of IRQ_ENABLE during the core reset");

    // Release right after an hclk edge and use the bus in that cycle
    while ($realtime < asserted_at + 200.0) begin
      ahb_tick();
    end
    ahb_acquire();
    core_rst_n = 1'b1;
    strict_from_edge(CORE_RELEASE_EDGE);
    board.epoch++;
    model.reset_registers();
    ahb_transfer(1'b1, ADDR_IRQ_ENABLE, 32'd3, 3'd2, unused, write_error, abandoned);
    ahb_transfer(1'b0, ADDR_IRQ_ENABLE, 32'd0, 3'd2, value, read_error, abandoned);
    ahb_release();
    $display("reset_core: core reset released; first write %s, read %s returning %08x",
             pick(write_error, "ERROR", "OKAY"), pick(read_error, "ERROR", "OKAY"), value);
    if (!read_error && value !== (write_error ? 32'd0 : 32'd3)) begin
      board.fail($sformatf("IRQ_ENABLE reads %08x after a write that got %s", value, pick(write_error, "ERROR", "OKAY")));
    end
    repeat (4) begin
      ahb_tick();
    end
    reg_write(ADDR_IRQ_ENABLE, 32'd2);
    reg_expect(ADDR_IRQ_ENABLE, 32'd2, "IRQ_ENABLE after the core reset");
    reg_write(ADDR_IRQ_ENABLE, 32'd0);

    #(GRACE_NS);
    board.allow_fragments = 1'b0;
    wait_filled("after the core reset");

    $display("reset_core: traffic after the reset");
    for (int i = 0; i < 8; i++) begin
      for (int p = 0; p < PORTS; p++) begin
        void'(send_new(p, host_mac((p + 2) % PORTS), (i % 2 == 1) ? 1 : -1, MIXED_SIZES[(i * 5 + p) % 16] % 300 + 64));
      end
    end
    finish_run(1'b1);
  endtask

  // A good frame sent after a reset release leaves its destination whole,
  // and its source and destination count it once
  task automatic check_release_frame(input tb_frame f, input int dst, input string what,
                                     input logic [31:0] rx_before [4], input logic [31:0] rx_after [4],
                                     input logic [31:0] tx_before [4], input logic [31:0] tx_after [4], output bit whole);
    int length;
    bit counted;
    length = f.data.size();
    if (f.mask != 4'(1 << dst)) begin
      board.fail($sformatf("bench: the model sends the %s to ports %04b", what, f.mask));
    end
    whole = f.seen_whole == f.mask && f.seen_stomped == 4'd0;
    counted = rx_after[0] - rx_before[0] == 1 && rx_after[1] - rx_before[1] == length && rx_after[2] == rx_before[2]
              && rx_after[3] == rx_before[3] && tx_after[0] - tx_before[0] == 1 && tx_after[1] - tx_before[1] == length
              && tx_after[2] == tx_before[2] && tx_after[3] == tx_before[3];
    if (!whole || !counted) begin
      board.fail($sformatf("port %0d: %s reached ports %04b whole, %04b stomped and %04b cut, expected %04b good. RX_FRAMES, RX_BYTES, RX_DROPS and RX_ERRORS of port %0d rose by %0d, %0d, %0d and %0d, and TX_FRAMES, TX_BYTES, TX_STOMPS and TX_DISCARDS of port %0d by %0d, %0d, %0d and %0d, expected 1, %0d, 0 and 0 for each",
                           dst, what, f.seen_whole, f.seen_stomped, f.seen_cut, f.mask, f.src, rx_after[0] - rx_before[0], rx_after[1] - rx_before[1],
                           rx_after[2] - rx_before[2], rx_after[3] - rx_before[3], dst, tx_after[0] - tx_before[0], tx_after[1] - tx_before[1],
                           tx_after[2] - tx_before[2], tx_after[3] - tx_before[3], length));
    end

    // Mark a lost frame so that the end of the run does not report it again
    if (!whole) begin
      f.may_lose = 1'b1;
    end
  endtask

  // Receive reset of an idle port, released at a given phase of its rx_clk,
  // then one frame whose Start column is sampled at edge start_edge
  task automatic rx_release_case(input int src, input int dst, input realtime width, input realtime phase, input int start_edge,
                                 output bit whole);
    tb_frame f;
    logic [31:0] rx_before [4];
    logic [31:0] rx_after [4];
    logic [31:0] tx_before [4];
    logic [31:0] tx_after [4];
    realtime release_at;
    realtime rx_phase;
    int periods;
    string what;
    read_rx_counters(src, rx_before);
    read_tx_counters(dst, tx_before);
    rx_hold[src] = 1'b1;
    f = send_new(src, host_mac(dst), -1, draw(WINDOW_FRAME_BYTES[0], WINDOW_FRAME_BYTES[1]));

    // Place the rise at the phase and the fall one width before it
    periods = $rtoi(width / clock_period[src]) + 2;
    wait_rx_edge(src);
    release_at = $realtime + periods * clock_period[src] + phase;
    #(release_at - width - $realtime);
    rx_rst_n[src] = 1'b0;
    #(width);
    rx_rst_n[src] = 1'b1;

    // Let the driver send the Start after edge start_edge - 1
    wait_rx_edge(src);
    rx_phase = clock_period[src] - ($realtime - release_at);
    repeat (start_edge - 2) begin
      wait_rx_edge(src);
    end
    rx_hold[src] = 1'b0;
    #(DRIVE_DELAY + 0.5);
    if (!f.started) begin
      board.fail($sformatf("bench: port %0d did not send its Start after rx_clk%0d edge %0d", src, src, start_edge - 1));
    end

    wait_delivered(f);
    read_rx_counters(src, rx_after);
    read_tx_counters(dst, tx_after);
    what = $sformatf("%0d-byte frame from port %0d with its Start at rx_clk%0d edge %0d after a receive reset of %0.1f ns",
                     f.data.size(), src, src, start_edge, width);
    check_release_frame(f, dst, what, rx_before, rx_after, tx_before, tx_after, whole);
    $display("reset_rx: port %0d low %0.1f ns, released %0.3f ns after an rx_clk%0d edge, Start at edge %0d: %0d-byte frame reached ports %04b, RX_FRAMES +%0d, RX_DROPS +%0d, TX_FRAMES of port %0d +%0d",
             src, width, rx_phase, src, start_edge, f.data.size(), f.seen_whole, rx_after[0] - rx_before[0], rx_after[2] - rx_before[2],
             dst, tx_after[0] - tx_before[0]);
  endtask

  // Receive resets of idle ports, swept over the edge of the next Start
  task automatic rx_release_sweep();
    localparam int SOURCES [2] = '{1, 2};
    int src;
    int dst;
    realtime width;
    realtime phase;
    bit whole;
    int offered [RX_SWEEP_LAST_EDGE + 1];
    int kept [RX_SWEEP_LAST_EDGE + 1];
    string text;
    $display("reset_rx: receive resets of idle ports, next Start at rx_clk edges %0d to %0d after the release, seed %0d",
             RX_RELEASE_EDGE, RX_SWEEP_LAST_EDGE, window_seed);
    for (int n = 0; n <= RX_SWEEP_LAST_EDGE; n++) begin
      offered[n] = 0;
      kept[n] = 0;
    end
    foreach (SOURCES[i]) begin
      src = SOURCES[i];
      dst = (src + 2) % PORTS;
      for (int long_reset = 0; long_reset < 2; long_reset++) begin
        for (int k = 0; k < RELEASE_PHASES; k++) begin
          width = long_reset ? draw_ns(RX_RESET_LONG_NS[0], RX_RESET_LONG_NS[1]) : RX_RESET_MIN_NS;
          phase = draw_ns(0.1, clock_period[src] - 0.1);
          for (int n = RX_RELEASE_EDGE; n <= RX_SWEEP_LAST_EDGE; n++) begin
            rx_release_case(src, dst, width, phase, n, whole);
            offered[n]++;
            if (whole) begin
              kept[n]++;
            end
          end
        end
      end
    end

    // Sum up by edge
    text = "";
    for (int n = RX_RELEASE_EDGE; n <= RX_SWEEP_LAST_EDGE; n++) begin
      text = {text, $sformatf(", edge %0d %0d of %0d", n, kept[n], offered[n])};
    end
    $display("reset_rx: frames whole after a receive reset by Start edge%s", text);
  endtask

  // Receive reset of one port at a time, in the middle of a frame
  task automatic test_reset_rx();
    tb_frame cut_frame;
    tb_frame first_after;
    logic [31:0] value;
    set_hosts();
    rx_release_sweep();
    for (int p = 0; p < PORTS; p++) begin
      $display("reset_rx: port %0d", p);
      for (int i = 0; i < 6; i++) begin
        for (int q = 0; q < PORTS; q++) begin
          if (q != p) begin
            void'(send_new(q, host_mac((q + 1) % PORTS == p ? (q + 2) % PORTS : (q + 1) % PORTS), -1, 128 + 40 * i));
          end
        end
      end
      void'(send_new(p, host_mac((p + 1) % PORTS), -1, 64));
      cut_frame = send_new(p, BROADCAST, -1, 1200);

      // Cut the broadcast frame half way
      while (!cut_frame.started || cut_frame.known_bytes < 500) begin
        #(3.0);
      end
      #(2.9);
      rx_rst_n[p] = 1'b0;
      rx_hold[p] = 1'b1;
      rx_abort[p] = 1'b1;
      cut_frame.may_error = 1'b1;
      cut_frame.wire_error_ok = 1'b1;
      cut_frame.may_lose = 1'b1;
      cut_frame.uncertain = 1'b1;
      cut_frame.presented = 1'b0;
      #(80.0);
      reg_read(port_reg(p, OFFSET_PORT_STATUS), value);
      if (!value[0]) begin
        board.fail($sformatf("PORT_STATUS%0d reads %08x during the receive reset", p, value));
      end
      #(250.0);

      // A frame starts in the first column after the release
      rx_lossy[p] = 1'b1;
      first_after = send_new(p, host_mac((p + 1) % PORTS), -1, 64);
      for (int i = 0; i < 3; i++) begin
        void'(send_new(p, host_mac((p + 3) % PORTS), 1, 100 + i * 77));
      end
      rx_rst_n[p] = 1'b1;
      rx_hold[p] = 1'b0;
      while (!first_after.started) begin
        #(3.0);
      end
      rx_lossy[p] = 1'b0;
      wait_sent(30000.0);
      drain(30000.0);
      reg_read(port_reg(p, OFFSET_PORT_STATUS), value);
      if (value[0]) begin
        board.fail($sformatf("PORT_STATUS%0d reads %08x after the receive reset", p, value));
      end
      $display("reset_rx: port %0d cut frame reached ports %04b, cut on the wire at %04b; first frame after the release reached %04b",
               p, cut_frame.seen_whole, cut_frame.seen_cut, first_after.seen_whole);
    end
    finish_run(1'b1);
  endtask

  // RX_FRAMES, RX_BYTES, RX_DROPS and RX_ERRORS of one port
  task automatic read_rx_counters(input int port, output logic [31:0] value [4]);
    for (int k = 0; k < 4; k++) begin
      reg_read(port_reg(port, OFFSET_RX_FRAMES + 4 * k), value[k]);
    end
  endtask

  // TX_FRAMES, TX_BYTES, TX_STOMPS and TX_DISCARDS of one port
  task automatic read_tx_counters(input int port, output logic [31:0] value [4]);
    for (int k = 0; k < 4; k++) begin
      reg_read(port_reg(port, OFFSET_TX_FRAMES + 4 * k), value[k]);
    end
  endtask

  // A good frame that the transmit reset kept from leaving whole counts once
  // in TX_DISCARDS, and in TX_FRAMES only if its last word reached the FIFO
  task automatic check_cut_counters(input tb_frame f, input int dst, input string what, input logic [31:0] old_value [4],
                                    input logic [31:0] new_value [4], input int frames_low, output bit counted);
    int frames;
    int bytes;
    int stomps;
    int discards;
    frames = new_value[0] - old_value[0];
    bytes = new_value[1] - old_value[1];
    stomps = new_value[2] - old_value[2];
    discards = new_value[3] - old_value[3];
    counted = (frames == 1);
    if (f.seen_whole[dst]) begin
      board.fail($sformatf("port %0d: %s left whole", dst, what));
    end
    if (discards != 1) begin
      board.fail($sformatf("port %0d: %s raised TX_DISCARDS by %0d and TX_FRAMES by %0d, expected TX_DISCARDS +1",
                           dst, what, discards, frames));
    end
    if (frames < frames_low || frames > 1) begin
      board.fail($sformatf("port %0d: %s raised TX_FRAMES by %0d, expected %s", dst, what, frames, pick(frames_low == 1, "1", "0 or 1")));
    end
    if (bytes != frames * f.data.size() || stomps != 0) begin
      board.fail($sformatf("port %0d: %s raised TX_BYTES by %0d and TX_STOMPS by %0d with TX_FRAMES +%0d",
                           dst, what, bytes, stomps, frames));
    end
  endtask

  // Assert the transmit reset for a given time and check the idle encoders
  task automatic pulse_tx_reset(input realtime hold, input realtime resume_after);
    realtime asserted_at;
    tx_rst_n = 1'b0;
    asserted_at = $realtime;
    board.release_in_flight();
    if (resume_after > 0.0) begin
      #(resume_after);
      clock_hold[PORTS] = 1'b0;
    end
    @(posedge tx_clk);
    @(posedge tx_clk);
    tx_idle_check = 1'b1;
    #(asserted_at + hold - $realtime);
    tx_idle_check = 1'b0;
    tx_rst_n = 1'b1;
  endtask

  // Reset the transmit side a number of columns after the frame's Start
  task automatic cut_after_start(input int src, input int dst, input int length, input int columns, input realtime hold,
                                 output bit counted);
    tb_frame f;
    logic [31:0] old_value [4];
    logic [31:0] new_value [4];
    string what;
    int waited;
    counted = 1'b0;
    read_tx_counters(dst, old_value);
    f = send_new(src, host_mac(dst), -1, length);

    // Find the Start column at the destination
    waited = 0;
    do begin
      @(posedge tx_clk);
      #(CUT_DELAY);
      waited++;
    end while (!tx_in_frame[dst] && waited < 200);
    if (!tx_in_frame[dst]) begin
      board.fail($sformatf("port %0d: no Start for a %0d-byte frame from port %0d on an idle switch", dst, length, src));
      return;
    end
    repeat (columns) begin
      @(posedge tx_clk);
    end
    #(CUT_DELAY);
    pulse_tx_reset(hold, 0.0);

    // Let the source end and the egress free the frame
    while (!f.finished) begin
      #(20.0);
    end
    #(LATENCY_BOUND_NS);
    read_tx_counters(dst, new_value);
    what = $sformatf("%0d-byte frame from port %0d cut at column %0d after its Start", length, src, columns);
    check_cut_counters(f, dst, what, old_value, new_value, 0, counted);
    $display("reset_tx: %0d-byte frame, port %0d to port %0d, reset at column %0d after the Start for %0.0f ns: TX_FRAMES +%0d, TX_DISCARDS +%0d",
             length, src, dst, columns, hold, new_value[0] - old_value[0], new_value[3] - old_value[3]);
  endtask

  // Hold tx_clk while a frame is written whole into the transmit FIFO, then
  // reset the transmit side before the encoder can send its Start
  task automatic flush_before_start(input int src, input int dst, input realtime hold);
    tb_frame f;
    logic [31:0] old_value [4];
    logic [31:0] new_value [4];
    logic [31:0] waiting;
    realtime asserted_at;
    string what;
    bit counted;
    read_tx_counters(dst, old_value);
    clock_hold[PORTS] = 1'b1;
    f = send_new(src, host_mac(dst), -1, FLUSH_FRAME_BYTES);
    while (!f.finished) begin
      #(20.0);
    end
    #(LATENCY_BOUND_NS);
    reg_read(port_reg(dst, OFFSET_TX_FRAMES), waiting);
    if (waiting - old_value[0] != 1) begin
      board.fail($sformatf("port %0d: TX_FRAMES rose by %0d for a frame written whole into the transmit FIFO, expected 1",
                           dst, waiting - old_value[0]));
    end

    asserted_at = $realtime;
    pulse_tx_reset(hold, FLUSH_RESUME_NS);
    #(QUIET_NS);
    read_tx_counters(dst, new_value);
    what = $sformatf("%0d-byte frame from port %0d flushed from the transmit FIFO before its Start", FLUSH_FRAME_BYTES, src);
    if (f.seen_mask() != 4'd0 || tx_last_activity[dst] > asserted_at) begin
      board.fail($sformatf("port %0d: %s was sent in part", dst, what));
    end
    check_cut_counters(f, dst, what, old_value, new_value, 1, counted);
    $display("reset_tx: %0d-byte frame, port %0d to port %0d, in the transmit FIFO before its Start, reset for %0.0f ns: TX_FRAMES +%0d, TX_DISCARDS +%0d",
             FLUSH_FRAME_BYTES, src, dst, hold, new_value[0] - old_value[0], new_value[3] - old_value[3]);
  endtask

  // Single frames cut by the transmit reset on an idle switch
  task automatic cut_frames(output int flushed [PORTS]);
    int src;
    int dst;
    int length;
    int columns;
    int in_fifo;
    bit counted;
    board.allow_fragments = 1'b1;
    board.unseen_may_forward = 1'b1;

    // Sweep the reset over sizes, cut points and reset lengths
    $display("reset_tx: %0d frames cut by the transmit reset after their Start", CUT_FRAMES);
    in_fifo = 0;
    for (int i = 0; i < CUT_FRAMES; i++) begin
      src = i % PORTS;
      dst = (src + 1 + (i / PORTS) % 3) % PORTS;
      length = 64 + (i * 41) % 97;
      columns = 1 + ((3 * i) % 10) * (length / 4 - 2) / 9;
      cut_after_start(src, dst, length, columns, CUT_HOLD_NS + (i * 173) % 801, counted);
      if (counted) begin
        in_fifo++;
      end
    end
    $display("reset_tx: %0d of %0d cut frames had their last word in the transmit FIFO", in_fifo, CUT_FRAMES);
    if (in_fifo == 0) begin
      board.fail("bench: no cut frame had its last word in the transmit FIFO");
    end

    // Complete frames that never reach their Start
    $display("reset_tx: %0d frames flushed from the transmit FIFO before their Start", FLUSH_FRAMES);
    for (int p = 0; p < PORTS; p++) begin
      flushed[p] = 0;
    end
    for (int k = 0; k < FLUSH_FRAMES; k++) begin
      src = PORTS - 1 - k;
      dst = (src + 2) % PORTS;
      flush_before_start(src, dst, 300.0 + 500.0 * k);
      flushed[dst]++;
    end
    board.allow_fragments = 1'b0;
  endtask

  // Stop the source's rx_clk in a long frame that its destination already
  // sends, so that the encoder runs empty and sends an Error column, then
  // pulse the transmit reset a given delay after that column
  task automatic underrun_then_reset(input int src, input int dst, input realtime delay, input realtime hold, input bit late,
                                     output int discarded);
    tb_frame f;
    logic [31:0] rx_before [4];
    logic [31:0] rx_after [4];
    logic [31:0] tx_before [4];
    logic [31:0] tx_after [4];
    realtime stopped_at;
    realtime error_before;
    int stop_bytes;
    int frames;
    string what;
    discarded = -1;
    stop_bytes = draw(UNDERRUN_STOP_BYTES[0], UNDERRUN_STOP_BYTES[1]);
    read_rx_counters(src, rx_before);
    read_tx_counters(dst, tx_before);
    error_before = tx_error_time[dst];
    f = send_new(src, host_mac(dst), -1, draw(UNDERRUN_FRAME_BYTES[0], UNDERRUN_FRAME_BYTES[1]));
    f.uncertain = 1'b1;
    f.may_error = 1'b1;
    f.wire_error_ok = 1'b1;

    // Stop the source once the destination sends the frame
    while (!f.started || f.known_bytes < stop_bytes) begin
      #(3.0);
    end
    if (!tx_in_frame[dst]) begin
      board.fail($sformatf("bench: port %0d had not started the %0d-byte frame from port %0d when its source stopped",
                           dst, f.data.size(), src));
    end
    clock_hold[src] = 1'b1;
    stopped_at = $realtime;

    // Find the Error column of the underrun
    while (tx_error_time[dst] == error_before && $realtime < stopped_at + UNDERRUN_ERROR_LIMIT_NS) begin
      @(posedge tx_clk);
      #(CUT_DELAY);
    end
    if (tx_error_time[dst] == error_before) begin
      board.fail($sformatf("port %0d: no Error column within %0.0f ns after the source of a %0d-byte frame stopped",
                           dst, UNDERRUN_ERROR_LIMIT_NS, f.data.size()));
    end
    else begin
      #(tx_error_time[dst] + delay - $realtime);
      pulse_tx_reset(hold, 0.0);
    end

    // Bring the link back with idle columns, the rest of the frame unsent
    if ($realtime < stopped_at + UNDERRUN_STOP_NS) begin
      #(stopped_at + UNDERRUN_STOP_NS - $realtime);
    end
    rx_abort[src] = 1'b1;
    clock_hold[src] = 1'b0;
    while (!f.finished) begin
      #(20.0);
    end
    #(LATENCY_BOUND_NS);
    read_rx_counters(src, rx_after);
    read_tx_counters(dst, tx_after);

    // Check for one discard, and for the stomped tail in TX_FRAMES when it reached the FIFO
    frames = tx_after[0] - tx_before[0];
    discarded = tx_after[3] - tx_before[3];
    what = $sformatf("%0d-byte frame from port %0d whose source stopped after %0d bytes, with a transmit reset %0.1f ns after its Error column for %0.1f ns",
                     f.data.size(), src, f.known_bytes, delay, hold);
    $display("reset_tx: %0d-byte frame, port %0d to port %0d, source stopped after %0d bytes, reset %0.1f ns after the Error column for %0.1f ns: TX_FRAMES +%0d, TX_DISCARDS +%0d",
             f.data.size(), src, dst, f.known_bytes, delay, hold, frames, discarded);
    if (!f.seen_cut[dst] || f.seen_whole[dst]) begin
      board.fail($sformatf("port %0d: %s did not end with an Error column", dst, what));
    end
    if (discarded != 1) begin
      board.fail($sformatf("port %0d: %s raised TX_DISCARDS by %0d, expected 1", dst, what, discarded));
    end
    if (frames < int'(late) || frames > 1) begin
      board.fail($sformatf("port %0d: %s raised TX_FRAMES by %0d, expected %s", dst, what, frames, pick(late, "1", "0 or 1")));
    end
    if (tx_after[2] - tx_before[2] != frames || tx_after[1] - tx_before[1] != frames * (rx_after[1] - rx_before[1])) begin
      board.fail($sformatf("port %0d: %s raised TX_STOMPS by %0d and TX_BYTES by %0d with TX_FRAMES +%0d, and its source stored %0d bytes",
                           dst, what, tx_after[2] - tx_before[2], tx_after[1] - tx_before[1], frames, rx_after[1] - rx_before[1]));
    end
    if (rx_after[0] - rx_before[0] != 1 || rx_after[2] != rx_before[2] || rx_after[3] - rx_before[3] != 1) begin
      board.fail($sformatf("port %0d: %s raised RX_FRAMES by %0d, RX_DROPS by %0d and RX_ERRORS by %0d, expected 1, 0 and 1",
                           src, what, rx_after[0] - rx_before[0], rx_after[2] - rx_before[2], rx_after[3] - rx_before[3]));
    end
  endtask

  // Frames that underrun at their destination, then meet a transmit reset
  task automatic underrun_frames();
    int src;
    int dst;
    bit late;
    realtime delay;
    int discarded;
    int once;
    $display("reset_tx: %0d frames that run their transmit FIFO empty, then a transmit reset, %0d of them after the frame's last word, seed %0d",
             UNDERRUN_FRAMES + UNDERRUN_LATE_FRAMES, UNDERRUN_LATE_FRAMES, window_seed);
    once = 0;
    for (int i = 0; i < UNDERRUN_FRAMES + UNDERRUN_LATE_FRAMES; i++) begin
      src = i % PORTS;
      dst = (src + 1 + (i / PORTS) % 3) % PORTS;
      late = i >= UNDERRUN_FRAMES;
      if (late) begin
        delay = draw_ns(UNDERRUN_LATE_DELAY_NS[0], UNDERRUN_LATE_DELAY_NS[1]);
      end
      else begin
        delay = draw_ns(UNDERRUN_DELAY_NS[0], UNDERRUN_DELAY_NS[1]);
      end
      underrun_then_reset(src, dst, delay, draw_ns(UNDERRUN_HOLD_NS[0], UNDERRUN_HOLD_NS[1]), late, discarded);
      if (discarded == 1) begin
        once++;
      end
    end
    $display("reset_tx: %0d of %0d frames that underran before a transmit reset counted once in TX_DISCARDS",
             once, UNDERRUN_FRAMES + UNDERRUN_LATE_FRAMES);
  endtask

  // Transmit reset alone: encoders idle, queued frames discarded
  task automatic test_reset_tx();
    logic [31:0] value;
    logic [31:0] frames;
    logic [31:0] discards;
    logic [31:0] discards_before [PORTS];
    int flushed [PORTS];
    int forwarded [PORTS];
    int whole [PORTS];
    set_hosts();
    cut_frames(flushed);
    underrun_frames();
    for (int p = 0; p < PORTS; p++) begin
      reg_read(port_reg(p, OFFSET_TX_DISCARDS), discards_before[p]);
    end

    $display("reset_tx: traffic on every port");
    for (int i = 0; i < 24; i++) begin
      for (int p = 0; p < PORTS; p++) begin
        void'(send_new(p, host_mac((p + 1) % PORTS), -1, MIXED_SIZES[(i + p) % 16] % 300 + 64));
      end
    end
    #(2500.0 + 1.7);

    $display("reset_tx: transmit reset asserted");
    tx_rst_n = 1'b0;
    board.allow_fragments = 1'b1;
    board.release_in_flight();
    board.unseen_may_forward = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      rx_lossy[p] = 1'b1;
    end
    @(posedge tx_clk);
    @(posedge tx_clk);
    tx_idle_check = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      reg_read(port_reg(p, OFFSET_PORT_STATUS), value);
      if (!value[1]) begin
        board.fail($sformatf("PORT_STATUS%0d reads %08x during the transmit reset", p, value));
      end
    end
    #(1500.0);
    tx_idle_check = 1'b0;
    tx_rst_n = 1'b1;
    $display("reset_tx: transmit reset released");

    #(GRACE_NS);
    for (int p = 0; p < PORTS; p++) begin
      rx_lossy[p] = 1'b0;
    end
    board.allow_fragments = 1'b0;
    for (int i = 0; i < 6; i++) begin
      for (int p = 0; p < PORTS; p++) begin
        void'(send_new(p, host_mac((p + 1) % PORTS), 1, 64 + 50 * i));
      end
    end
    finish_run(1'b1);

    // A frame forwarded to a port and not sent whole counts in TX_DISCARDS,
    // and in TX_FRAMES as well when its last word had entered the FIFO
    for (int p = 0; p < PORTS; p++) begin
      forwarded[p] = 0;
      whole[p] = 0;
    end
    foreach (board.sent[i]) begin
      for (int p = 0; p < PORTS; p++) begin
        if (board.sent[i].started && board.sent[i].mask[p]) begin
          forwarded[p]++;
          if (board.sent[i].seen_whole[p]) begin
            whole[p]++;
          end
        end
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      reg_read(port_reg(p, OFFSET_TX_FRAMES), frames);
      reg_read(port_reg(p, OFFSET_TX_DISCARDS), discards);
      $display("reset_tx: port %0d %0d frames forwarded, %0d left whole, TX_FRAMES %0d, TX_DISCARDS %0d",
               p, forwarded[p], whole[p], frames, discards);
      if (discards != forwarded[p] - whole[p]) begin
        board.fail($sformatf("port %0d: TX_DISCARDS is %0d, but %0d frames were forwarded and %0d left whole",
                             p, discards, forwarded[p], whole[p]));
      end
      if (frames < whole[p] + flushed[p] || frames > forwarded[p]) begin
        board.fail($sformatf("port %0d: TX_FRAMES is %0d, expected %0d to %0d", p, frames, whole[p] + flushed[p], forwarded[p]));
      end
      if (discards == discards_before[p]) begin
        board.fail($sformatf("port %0d: no frame discarded during the transmit reset in traffic", p));
      end
    end
  endtask

  // AHB reset alone, in the middle of register and table writes
  task automatic test_reset_ahb();
    localparam int SENTINELS [5] = '{10, 12, 200, 300, 511};
    localparam int TARGET = 11;
    logic [63:0] sentinel_value [5];
    logic [63:0] old_entry;
    logic [63:0] new_entry;
    logic [63:0] entry;
    logic [31:0] old_ctrl;
    logic [31:0] new_ctrl;
    logic [31:0] value;
    logic [31:0] unused;
    logic [31:0] check_value;
    bit write_error;
    bit read_error;
    bit abandoned;
    int case_count;

    // Known contents around the target
    for (int i = 0; i < 5; i++) begin
      sentinel_value[i] = {4'(i + 1), 12'(i + 100), 48'h02_00_5E_00_00_00 + 48'(i)};
      table_write(SENTINELS[i], sentinel_value[i]);
    end
    for (int p = 0; p < PORTS; p++) begin
      port_ctrl_write(p, {4'd0, 12'(20 + p), 14'd0, 2'b01});
    end
    old_entry = 64'h1000_0001_0203_0405;
    table_write(TARGET, old_entry);

    case_count = 0;
    for (int target = 0; target < 3; target++) begin
      for (int offset = 0; offset < 4; offset++) begin
        case_count++;
        old_ctrl = model.port_ctrl[1];
        new_ctrl = {4'd0, 12'(40 + case_count), 14'd0, 2'b01};
        new_entry = {4'(case_count % 15 + 1), 12'(case_count), 16'hA0A0, 32'(case_count) * 32'h0101_0101};
        if (target == 1) begin
          reg_write(table_addr(TARGET, 1'b0), new_entry[31:0]);
        end

        // Write, with hresetn asserted offset cycles after its address phase
        ahb_acquire();
        fork
          begin
            if (target == 0) begin
              ahb_transfer(1'b1, port_reg(1, OFFSET_PORT_CTRL), new_ctrl, 3'd2, unused, write_error, abandoned);
            end
            else if (target == 1) begin
              ahb_transfer(1'b1, table_addr(TARGET, 1'b1), new_entry[63:32], 3'd2, unused, write_error, abandoned);
            end
            else begin
              ahb_transfer(1'b1, table_addr(TARGET, 1'b0), new_entry[31:0], 3'd2, unused, write_error, abandoned);
            end
          end
          begin
            if (offset == 0) begin
              #(RESET_DELAY - DRIVE_DELAY + 1.0);
            end
            else begin
              repeat (offset) begin
                @(posedge hclk);
              end
              #(RESET_DELAY);
            end
            hresetn = 1'b0;
          end
        join
        ahb_idle_bus();
        repeat (3) begin
          @(posedge hclk);
        end
        #(RESET_DELAY);
        hresetn = 1'b1;

        // Write and read in the first cycle after the release
        #(DRIVE_DELAY - RESET_DELAY);
        check_value = {4'd0, 12'(60 + case_count), 14'd0, 2'b01};
        ahb_transfer(1'b1, port_reg(3, OFFSET_PORT_CTRL), check_value, 3'd2, unused, write_error, abandoned);
        if (write_error || abandoned) begin
          board.fail("write in the first cycle after hresetn failed");
        end
        ahb_transfer(1'b0, port_reg(3, OFFSET_PORT_CTRL), 32'd0, 3'd2, value, read_error, abandoned);
        if (read_error || abandoned || value !== check_value) begin
          board.fail($sformatf("read in the first cycle after hresetn: %s, %08x instead of %08x", pick(read_error, "ERROR", "OKAY"), value, check_value));
        end
        ahb_release();
        model.port_ctrl[3] = check_value;

        // The interrupted write happened whole or not at all
        if (target == 0) begin
          reg_read(port_reg(1, OFFSET_PORT_CTRL), value);
          if (value !== old_ctrl && value !== new_ctrl) begin
            board.fail($sformatf("PORT_CTRL1 reads %08x after hresetn, neither %08x nor %08x", value, old_ctrl, new_ctrl));
          end
          model.port_ctrl[1] = value;
        end
        else begin
          table_read(TARGET, entry);
          if (target == 1 && entry !== old_entry && entry !== new_entry) begin
            board.fail($sformatf("entry %0d reads %016x after hresetn, neither %016x nor %016x", TARGET, entry, old_entry, new_entry));
          end
          if (target == 2 && entry !== old_entry) begin
            board.fail($sformatf("entry %0d reads %016x after an interrupted TABLE_LOW write, %016x before", TARGET, entry, old_entry));
          end
          old_entry = entry;
          model.write_entry(TARGET, entry);
        end
        $display("reset_ahb: %s write, hresetn %0d cycles after the address phase: %s",
                 pick(target == 0, "PORT_CTRL", pick(target == 1, "TABLE_HIGH", "TABLE_LOW")), offset,
                 pick(target == 0, pick(model.port_ctrl[1] == new_ctrl, "written", "dropped"), pick(old_entry == new_entry, "written", "kept")));

        // Nothing else changed
        for (int i = 0; i < 5; i++) begin
          table_read(SENTINELS[i], entry);
          if (entry !== sentinel_value[i]) begin
            board.fail($sformatf("entry %0d changed to %016x", SENTINELS[i], entry));
          end
        end
        for (int p = 0; p < PORTS; p++) begin
          reg_expect(port_reg(p, OFFSET_PORT_CTRL), model.port_ctrl[p], $sformatf("PORT_CTRL%0d", p));
        end
      end
    end

    // Forwarding still follows the registers
    for (int p = 0; p < PORTS; p++) begin
      port_ctrl_write(p, 32'h0001_0001);
    end
    set_hosts();
    for (int i = 0; i < 4; i++) begin
      for (int p = 0; p < PORTS; p++) begin
        void'(send_new(p, host_mac((p + 1 + i) % PORTS), -1, 64 + 30 * i));
      end
    end
    finish_run(1'b1);
  endtask

  // Stomped frames for every FCS position, and errored frames
  task automatic test_crc_stomp();
    tb_frame f;
    int lengths [$];
    int port;
    set_hosts();
    port = 0;

    // Bad FCS ending in every lane and across word and segment boundaries
    for (int n = 64; n <= 72; n++) lengths.push_back(n);
    for (int n = 116; n <= 126; n++) lengths.push_back(n);
    for (int n = 180; n <= 188; n++) lengths.push_back(n);
    for (int n = 252; n <= 258; n++) lengths.push_back(n);
    lengths.push_back(1015);
    lengths.push_back(1017);
    lengths.push_back(1018);
    lengths.push_back(1518);
    $display("crc_stomp: %0d frames with a bad FCS", lengths.size());
    foreach (lengths[i]) begin
      f = make_frame(port, host_mac((port + 1) % PORTS), (i % 3 == 0) ? 1 : -1, lengths[i]);
      corrupt_fcs(f);
      send(f);
      if (i % 3 == 1) begin
        void'(send_new(port, host_mac((port + 1) % PORTS), -1, lengths[i]));
      end
      port = (port + 1) % PORTS;
    end

    // Error character in the FCS, so the stomp value is exact, and inside the data
    $display("crc_stomp: frames with an Error character");
    for (int n = 64; n < 72; n++) begin
      f = make_frame(port, host_mac((port + 1) % PORTS), -1, n);
      f.error_at = n - 4 + (n % 4);
      send(f);
      port = (port + 1) % PORTS;
    end
    for (int k = 0; k < 4; k++) begin
      f = make_frame(port, host_mac((port + 1) % PORTS), -1, 100 + k);
      f.error_at = 40 + k;
      send(f);
      port = (port + 1) % PORTS;
    end

    // Runts, an oversized frame and a bad preamble
    $display("crc_stomp: runts, an oversized frame and a bad preamble");
    void'(send_new(0, host_mac(1), -1, 40));
    void'(send_new(1, host_mac(2), -1, 33));
    void'(send_new(2, host_mac(3), -1, 12));
    void'(send_new(3, host_mac(0), -1, 1540));
    f = make_frame(0, host_mac(1), -1, 100);
    f.bad_preamble = 1'b1;
    send(f);
    for (int p = 0; p < PORTS; p++) begin
      void'(send_new(p, host_mac((p + 1) % PORTS), -1, 64));
    end
    wait_sent(30000.0);
    drain(30000.0);

    // Start inside an open frame while the receive FIFO is full
    $display("crc_stomp: Start inside an open frame with the receive FIFO full");
    for (int k = 0; k < FULL_STEPS; k++) begin
      start_in_full_fifo(k % PORTS, FULL_FIRST_NS + k * FULL_STEP_NS);
    end

    // Start inside an open frame in the cycle in which the FIFO overflows
    $display("crc_stomp: Start inside an open frame as the receive FIFO overflows");
    for (int k = 0; k < OPEN_STEPS; k++) begin
      start_in_overflow(k % PORTS, OPEN_STOP_BYTES + 4 * (k % 2), k);
    end

    // First word of a frame behind the last word of the previous one
    $display("crc_stomp: first word of a frame with the receive FIFO full");
    for (int k = 0; k < FULL_STEPS; k++) begin
      first_word_in_full_fifo(k % PORTS, NINE_WORD_BYTES + k);
    end
    finish_run(1'b1);
  endtask

  // Hold the core clock while a nine-word frame and the next frame arrive.
  // The next frame's first word finds the last word of the first frame still
  // waiting. The first frame must arrive whole and good, and the next one
  // must be dropped and counted once in RX_DROPS.
  task automatic first_word_in_full_fifo(input int src, input int length);
    tb_frame complete;
    tb_frame lost;
    logic [31:0] drops_before;
    logic [31:0] drops_after;
    reg_read(port_reg(src, OFFSET_RX_DROPS), drops_before);
    wait (!ahb_owned);
    core_hold = 1'b1;
    complete = send_new(src, host_mac((src + 1) % PORTS), -1, length);
    lost = make_frame(src, host_mac((src + 2) % PORTS), -1, 64);
    predict(lost);
    lost.drop = 1'b1;
    lost.reason = DROP_FIFO_FULL;
    submit(lost);
    while (!lost.finished) begin
      #(2.0);
    end
    core_hold = 1'b0;
    wait_sent(20000.0);
    drain(20000.0);

    // Check the frames on both sides of the lost first word
    reg_read(port_reg(src, OFFSET_RX_DROPS), drops_after);
    $display("crc_stomp: port %0d, %0d-byte frame reached ports %04b%s, RX_DROPS rose by %0d",
             src, length, complete.seen_mask(), pick(complete.seen_stomped != 4'd0, " stomped", ""), drops_after - drops_before);
    if (complete.seen_whole != complete.mask || complete.seen_stomped != 4'd0) begin
      board.fail($sformatf("%0d-byte frame ahead of a lost first word reached ports %04b whole and %04b stomped, expected %04b good",
                           length, complete.seen_whole, complete.seen_stomped, complete.mask));
    end
    if (drops_after - drops_before != 32'd1) begin
      board.fail($sformatf("RX_DROPS of port %0d rose by %0d for a frame whose first word found the receive FIFO full, expected 1",
                           src, drops_after - drops_before));
    end
  endtask

  // Hold the core clock while a dropped frame fills the receive FIFO and is
  // cut. A Start and its preamble column follow, then at once the Start of
  // the next frame. The clock resumes close to that second Start, so the
  // FIFO has room again before the next frame's first word is complete
  // (two core cycles and two receive columns against four columns), and
  // the frame must arrive whole.
  task automatic start_in_full_fifo(input int src, input realtime resume_after);
    tb_frame opened;
    wait (!ahb_owned);
    core_hold = 1'b1;
    void'(send_new(src, 48'h01_80_C2_00_00_0E, -1, FULL_FILLER_BYTES));
    opened = make_frame(src, host_mac((src + 1) % PORTS), -1, 64);
    opened.stop_at = 0;
    opened.next_follows = 1'b1;
    predict(opened);
    opened.may_lose = 1'b1;
    opened.presented = 1'b0;
    submit(opened);
    void'(send_new(src, host_mac((src + 1) % PORTS), -1, 100 + src));
    while (!opened.started) begin
      #(1.0);
    end
    #(resume_after);
    core_hold = 1'b0;
    $display("crc_stomp: core clock resumed %0.1f ns after the first Start", resume_after);

    // Let the frame through before the next hold
    #(FULL_SETTLE_NS);
    wait_sent(20000.0);
    drain(20000.0);
  endtask

  // Hold the core clock while a filler with a reserved address fills the
  // receive FIFO and stops without a terminate, so that the next frame's
  // Start lands in the cycle in which the filler overflows the FIFO. The
  // filler is cut and dropped. The next frame must arrive whole when the
  // clock resumes soon after its Start, and must be dropped and counted
  // when the clock stays held to its end.
  task automatic start_in_overflow(input int src, input int stop_bytes, input int step);
    tb_frame filler;
    tb_frame next;
    bit held;
    logic [31:0] drops_before;
    logic [31:0] drops_after;
    held = step >= OPEN_HELD_STEP;
    reg_read(port_reg(src, OFFSET_RX_DROPS), drops_before);
    wait (!ahb_owned);
    core_hold = 1'b1;
    filler = make_frame(src, 48'h01_80_C2_00_00_0D, -1, FULL_FILLER_BYTES);
    filler.stop_at = stop_bytes;
    filler.next_follows = 1'b1;
    send(filler);
    next = make_frame(src, host_mac((src + 1) % PORTS), -1, 100 + step);
    predict(next);
    if (held) begin
      next.drop = 1'b1;
      next.reason = DROP_FIFO_FULL;
    end
    submit(next);

    // Resume the clock after the Start, or once the frame has ended
    while (!next.started) begin
      #(1.0);
    end
    if (held) begin
      while (!next.finished) begin
        #(2.0);
      end
    end
    else begin
      #(OPEN_RESUME_NS[step / 2]);
    end
    core_hold = 1'b0;

    // Let the ingress count the drops before the counter is read
    #(FULL_SETTLE_NS);
    wait_sent(20000.0);
    drain(20000.0);

    // Check the frame after the Start and the drops it explains
    reg_read(port_reg(src, OFFSET_RX_DROPS), drops_after);
    $display("crc_stomp: port %0d, filler of %0d bytes, next frame reached ports %04b%s, RX_DROPS rose by %0d",
             src, stop_bytes, next.seen_mask(), pick(next.seen_stomped != 4'd0, " stomped", ""), drops_after - drops_before);
    if (held) begin
      if (next.seen_mask() != 4'd0 || drops_after - drops_before != 32'd2) begin
        board.fail($sformatf("frame whose Start came as the receive FIFO overflowed, held to its end, reached ports %04b and RX_DROPS rose by %0d, expected none and 2",
                             next.seen_mask(), drops_after - drops_before));
      end
    end
    else begin
      if (next.seen_whole != next.mask || next.seen_stomped != 4'd0 || drops_after - drops_before != 32'd1) begin
        board.fail($sformatf("frame whose Start came as the receive FIFO overflowed reached ports %04b whole and %04b stomped with RX_DROPS up by %0d, expected %04b good and 1",
                             next.seen_whole, next.seen_stomped, drops_after - drops_before, next.mask));
      end
    end
  endtask

  // Flooding, table hits with VLANs, and the early drop rules
  task automatic test_flood();
    localparam logic [47:0] MAC_TAGGED = 48'h02_5A_00_00_00_50;
    localparam logic [47:0] MAC_PAIR = 48'h02_5A_00_00_00_60;
    localparam logic [47:0] MAC_SELF = 48'h02_5A_00_00_00_70;
    localparam logic [47:0] MAC_UNKNOWN = 48'h02_77_00_00_00_01;
    localparam logic [47:0] MAC_MULTICAST = 48'h01_00_5E_00_00_05;
    tb_frame f;
    logic [47:0] collision;
    set_hosts();
    table_write(table_index(MAC_TAGGED, 12'd5), table_entry(MAC_TAGGED, 12'd5, 4'b0100));
    table_write(table_index(MAC_PAIR, 12'd1), table_entry(MAC_PAIR, 12'd1, 4'b0011));
    table_write(table_index(MAC_SELF, 12'd1), table_entry(MAC_SELF, 12'd1, 4'b0001));

    // Same index as host 1, different address
    collision = host_mac(1) ^ 48'h0000_0000_0201;
    if (table_index(collision, 12'd1) != table_index(host_mac(1), 12'd1)) begin
      board.fail("bench: collision address has another index");
    end

    $display("flood: default configuration");
    for (int p = 0; p < PORTS; p++) begin
      void'(send_new(p, BROADCAST, -1, 64));
      void'(send_new(p, MAC_MULTICAST, -1, 70));
      void'(send_new(p, MAC_UNKNOWN, -1, 80));
      void'(send_new(p, 48'h01_80_C2_00_00_10, -1, 64));
      void'(send_new(p, host_mac((p + 2) % PORTS), -1, 64));
      void'(send_new(p, host_mac((p + 1) % PORTS), 1, 90));
      void'(send_new(p, MAC_TAGGED, 5, 68));
      void'(send_new(p, MAC_TAGGED, 6, 68));
      void'(send_new(p, MAC_PAIR, -1, 72));
      void'(send_new(p, MAC_SELF, -1, 72));
      void'(send_new(p, collision, -1, 66));
      void'(send_new(p, 48'h01_80_C2_00_00_00, -1, 64));
      void'(send_new(p, 48'h01_80_C2_00_00_03, -1, 64));
      void'(send_new(p, 48'h01_80_C2_00_00_0F, -1, 64));
      void'(send_new(p, host_mac((p + 1) % PORTS), 12'hFFF, 64));
      f = make_frame(p, host_mac((p + 1) % PORTS), -1, 64);
      f.data[6] = f.data[6] | 8'h01;
      refresh_fcs(f);
      send(f);
    end
    wait_sent(30000.0);
    drain(30000.0);

    $display("flood: FLOOD_MASK 1010, then 0001");
    flood_mask_write(4'b1010);
    for (int p = 0; p < PORTS; p++) begin
      void'(send_new(p, BROADCAST, -1, 64));
      void'(send_new(p, MAC_UNKNOWN, 1, 64));
      void'(send_new(p, MAC_MULTICAST, -1, 64));
    end
    wait_sent(30000.0);
    drain(30000.0);
    flood_mask_write(4'b0001);
    for (int p = 0; p < PORTS; p++) begin
      void'(send_new(p, BROADCAST, -1, 64));
      void'(send_new(p, host_mac((p + 1) % PORTS), -1, 64));
    end
    wait_sent(30000.0);
    drain(30000.0);
    flood_mask_write(4'b1111);

    $display("flood: PVID, DROP_UNTAGGED and RX_ENABLE");
    port_ctrl_write(1, 32'h0005_0001);
    port_ctrl_write(2, 32'h0001_0003);
    port_ctrl_write(3, 32'h0001_0000);
    for (int p = 0; p < PORTS; p++) begin
      void'(send_new(p, MAC_TAGGED, -1, 64));
      void'(send_new(p, MAC_TAGGED, 5, 64));
      void'(send_new(p, host_mac((p + 1) % PORTS), -1, 64));
      void'(send_new(p, host_mac((p + 1) % PORTS), 1, 64));
      void'(send_new(p, BROADCAST, 1, 64));
    end
    wait_sent(30000.0);
    drain(30000.0);
    for (int p = 0; p < PORTS; p++) begin
      port_ctrl_write(p, 32'h0001_0001);
    end

    // Words queued in the receive FIFO behind a dropped frame
    $display("flood: core clock held while a dropped frame and the next one arrive");
    for (int k = 0; k < 4; k++) begin
      queued_behind_drop(k % PORTS, k);
    end
    finish_run(1'b1);
  endtask

  // Hold the core clock while a short frame with a reserved address and
  // a unicast frame arrive, so that both wait in the receive FIFO. Once
  // the clock runs, the first is dropped and the second must still be
  // parsed and forwarded by its own addresses.
  task automatic queued_behind_drop(input int src, input int variant);
    tb_frame queued;
    wait (!ahb_owned);
    core_hold = 1'b1;
    void'(send_new(src, 48'h01_80_C2_00_00_01 + 48'(variant), -1, QUEUED_DROP_BYTES + variant));
    queued = send_new(src, host_mac((src + 2) % PORTS), (variant % 2 == 1) ? 1 : -1, 64 + 8 * variant);
    while (!queued.started || queued.known_bytes < QUEUED_HOLD_BYTES) begin
      #(2.0);
    end
    core_hold = 1'b0;
    wait_sent(20000.0);
    drain(20000.0);
    if (queued.seen_mask() != queued.mask) begin
      board.fail($sformatf("frame queued behind a dropped frame reached ports %04b, expected %04b", queued.seen_mask(), queued.mask));
    end
  endtask

  // Frame whose loss at congested destinations is allowed
  function automatic void submit_lossy(tb_frame f, logic [3:0] lossy);
    predict(f);
    if ((f.mask & lossy) != 4'd0) begin
      f.lossy_mask = f.mask & lossy;
      f.may_error = 1'b1;
      f.uncertain = 1'b1;
    end
    submit(f);
  endfunction

  // Read the share registers while the senders run
  task automatic watch_buffer(input logic [3:0] ports, output int peak_held, output int least_free);
    logic [31:0] status;
    logic [31:0] held [PORTS];
    logic [31:0] level [PORTS];
    logic [31:0] desc_drops;
    peak_held = 0;
    least_free = SEGMENTS;
    while (senders_busy()) begin
      reg_read(ADDR_STATUS, status);
      reg_read(ADDR_DESC_DROPS, desc_drops);
      for (int p = 0; p < PORTS; p++) begin
        reg_read(ADDR_SEG_HELD + 16'(4 * p), held[p]);
        reg_read(ADDR_QUEUE_LEVEL + 16'(4 * p), level[p]);
        if (held[p] > SEG_HELD_LIMIT) begin
          board.fail($sformatf("port %0d holds %0d segments, above %0d", p, held[p], SEG_HELD_LIMIT));
        end
        if (level[p] > 256) begin
          board.fail($sformatf("port %0d has %0d descriptors queued", p, level[p]));
        end
        if (ports[p] && int'(held[p]) > peak_held) begin
          peak_held = held[p];
        end
      end
      if (int'(status[9:0]) < least_free) begin
        least_free = status[9:0];
      end
      $display("exhaust: %0.1f us, %0d free, held %0d %0d %0d %0d, queued %0d %0d %0d %0d, %0d refused",
               $realtime / 1000.0, status[9:0], held[0], held[1], held[2], held[3], level[0], level[1], level[2], level[3], desc_drops);
      #(3000.0);
    end
  endtask

  // Hold the transmit clock and fill the buffer from ports 1 to 3, one
  // output each, until the free list is empty. Port 0 still has its segment
  // in hand, so its next frame starts and must be cut short where it needs
  // its second segment. The frame after that finds no segment in hand and
  // must be dropped. Both happen before any segment returns.
  task automatic cut_and_drop_on_empty_list();
    localparam int EMPTY_FILL_FRAMES = 96;
    tb_frame cut_frame;
    tb_frame dropped;
    logic [31:0] status;
    logic [31:0] counts_before [4];
    logic [31:0] counts_after [4];
    clock_hold[PORTS] = 1'b1;

    // Fill the buffer with the outputs stopped
    $display("exhaust: transmit clock held, %0d 64-byte frames from each of ports 1 to 3", EMPTY_FILL_FRAMES);
    for (int i = 0; i < EMPTY_FILL_FRAMES; i++) begin
      for (int p = 1; p < PORTS; p++) begin
        submit_lossy(make_frame(p, host_mac(p % 3 + 1), -1, 64), 4'b1110);
      end
    end
    wait_sent(60000.0);
    reg_read(ADDR_STATUS, status);
    $display("exhaust: %0d segments free with the transmit clock held", status[9:0]);
    if (status[9:0] != 10'd0) begin
      board.fail($sformatf("bench: %0d segments still free with the outputs stopped", status[9:0]));
    end

    // Offer port 0 two frames while nothing can return
    read_rx_counters(0, counts_before);
    cut_frame = make_frame(0, host_mac(1), -1, 64);
    predict(cut_frame);
    cut_frame.may_error = 1'b1;
    cut_frame.uncertain = 1'b1;
    submit(cut_frame);
    dropped = make_frame(0, host_mac(1), -1, 64);
    predict(dropped);
    dropped.may_lose = 1'b1;
    dropped.uncertain = 1'b1;
    submit(dropped);
    wait_sent(5000.0);
    #(QUIET_NS);
    read_rx_counters(0, counts_after);
    $display("exhaust: port 0 on the empty free list, RX_FRAMES +%0d, RX_DROPS +%0d, RX_ERRORS +%0d",
             counts_after[0] - counts_before[0], counts_after[2] - counts_before[2], counts_after[3] - counts_before[3]);
    if (counts_after[0] - counts_before[0] != 32'd1 || counts_after[3] - counts_before[3] != 32'd1) begin
      board.fail($sformatf("frame from port 0 that ran out of segments: RX_FRAMES +%0d and RX_ERRORS +%0d, expected one errored frame",
                           counts_after[0] - counts_before[0], counts_after[3] - counts_before[3]));
    end
    if (counts_after[2] - counts_before[2] != 32'd1) begin
      board.fail($sformatf("frame from port 0 with no segment in hand: RX_DROPS +%0d, expected 1", counts_after[2] - counts_before[2]));
    end

    // Release the outputs and check both frames
    clock_hold[PORTS] = 1'b0;
    drain(60000.0);
    $display("exhaust: cut frame reached ports %04b%s, dropped frame reached ports %04b", cut_frame.seen_mask(),
             pick(cut_frame.seen_stomped != 4'd0, " stomped", ""), dropped.seen_mask());
    if (cut_frame.seen_mask() != 4'b0010 || cut_frame.seen_stomped != 4'b0010) begin
      board.fail($sformatf("frame cut for want of a segment reached ports %04b, stomped at %04b, expected 0010 stomped",
                           cut_frame.seen_mask(), cut_frame.seen_stomped));
    end
    if (dropped.seen_mask() != 4'd0) begin
      board.fail($sformatf("frame dropped for want of a segment reached ports %04b", dropped.seen_mask()));
    end
  endtask

  // Free list exhaustion, then the buffer share of one congested port
  task automatic test_exhaust();
    localparam int FILL_FRAMES = 340;
    localparam int SHARE_FRAMES = 56;
    tb_frame f;
    tb_frame second [$];
    logic [31:0] value;
    logic [31:0] irq_status;
    logic [31:0] desc_drops;
    logic [31:0] desc_before;
    logic [31:0] drops_before [PORTS];
    int peak_held;
    int least_free;
    int destination;
    int refused;
    int unicast_lost [PORTS];
    set_hosts();

    // Port 0 on an empty free list
    cut_and_drop_on_empty_list();

    // Four sources into ports 0 to 2, a third more than they can send
    $display("exhaust: %0d 64-byte frames per port to ports 0, 1 and 2", FILL_FRAMES);
    for (int i = 0; i < FILL_FRAMES; i++) begin
      for (int p = 0; p < PORTS; p++) begin
        if (p == 3) begin
          destination = i % 3;
        end
        else begin
          destination = (p + 1 + i % 2) % 3;
        end
        submit_lossy(make_frame(p, host_mac(destination), -1, 64), 4'b0111);
      end
    end

    // Long frames in cut-through while the buffer is nearly empty of free segments
    for (int i = 0; i < 4; i++) begin
      for (int p = 0; p < PORTS; p++) begin
        submit_lossy(make_frame(p, host_mac(p == 2 ? 0 : 2), -1, 1518), 4'b0111);
      end
    end
    watch_buffer(4'b0111, peak_held, least_free);
    $display("exhaust: least free %0d segments", least_free);

    // Both interrupt causes, then irq once enabled
    reg_read(ADDR_IRQ_STATUS, irq_status);
    if (irq_status[1:0] != 2'b11) begin
      board.fail($sformatf("IRQ_STATUS %08x after the buffer ran out", irq_status));
    end
    if (irq !== 1'b0) begin
      board.fail("irq asserted with IRQ_ENABLE 0");
    end
    reg_write(ADDR_IRQ_ENABLE, 32'd1);
    ahb_tick();
    ahb_tick();
    if (irq !== 1'b1) begin
      board.fail("irq not asserted with IRQ_STATUS[0] and IRQ_ENABLE[0] set");
    end
    drain(100000.0);

    // Clear one cause at a time
    reg_write(ADDR_IRQ_STATUS, 32'd1);
    reg_read(ADDR_IRQ_STATUS, value);
    ahb_tick();
    ahb_tick();
    if (value[1:0] != 2'b10 || irq !== 1'b0) begin
      board.fail($sformatf("IRQ_STATUS %08x and irq %0b after clearing bit 0", value, irq));
    end
    reg_write(ADDR_IRQ_ENABLE, 32'd2);
    ahb_tick();
    ahb_tick();
    if (irq !== 1'b1) begin
      board.fail("irq not asserted with IRQ_STATUS[1] and IRQ_ENABLE[1] set");
    end
    reg_write(ADDR_IRQ_STATUS, 32'd2);
    reg_read(ADDR_IRQ_STATUS, value);
    ahb_tick();
    ahb_tick();
    if (value[1:0] != 2'b00 || irq !== 1'b0) begin
      board.fail($sformatf("IRQ_STATUS %08x and irq %0b after clearing bit 1", value, irq));
    end
    reg_write(ADDR_IRQ_ENABLE, 32'd0);

    // Share of port 2: three sources, then two while port 3 sends to port 0
    reg_read(ADDR_DESC_DROPS, desc_before);
    for (int p = 0; p < PORTS; p++) begin
      reg_read(port_reg(p, OFFSET_RX_DROPS), drops_before[p]);
    end
    $display("exhaust: 64-byte frames, three sources for port 2, then ports 0 and 1 to port 2 and port 3 to port 0");
    for (int i = 0; i < 2 * SHARE_FRAMES; i++) begin
      for (int p = 0; p < PORTS; p++) begin
        if (p == 2) begin
          destination = 1;
        end
        else if (p == 3 && i >= SHARE_FRAMES) begin
          destination = 0;
        end
        else begin
          destination = 2;
        end
        f = make_frame(p, host_mac(destination), -1, 64);
        submit_lossy(f, 4'b0100);
        second.push_back(f);
      end
    end
    watch_buffer(4'b0100, peak_held, least_free);
    $display("exhaust: peak share of port 2 %0d segments, least free %0d", peak_held, least_free);
    if (peak_held < SEG_LIMIT) begin
      board.fail($sformatf("port 2 never reached its share limit (%0d segments)", peak_held));
    end
    finish_run(1'b1);

    // Every frame for port 2 delivered or refused exactly once
    refused = 0;
    for (int p = 0; p < PORTS; p++) begin
      unicast_lost[p] = 0;
    end
    foreach (second[i]) begin
      f = second[i];
      if (f.mask[2] && !f.seen_whole[2] && !f.seen_cut[2]) begin
        refused++;
        unicast_lost[f.src]++;
      end
    end
    reg_read(ADDR_IRQ_STATUS, irq_status);
    reg_read(ADDR_DESC_DROPS, desc_drops);
    $display("exhaust: %0d frames for port 2 not delivered (%0d, %0d, %0d by ports 0, 1, 3), %0d descriptors refused",
             refused, unicast_lost[0], unicast_lost[1], unicast_lost[3], desc_drops - desc_before);
    if (irq_status[0]) begin
      board.fail("the free list ran empty with one congested port");
    end
    if (desc_drops - desc_before != refused) begin
      board.fail($sformatf("%0d descriptors refused, %0d frames for port 2 not delivered", desc_drops - desc_before, refused));
    end
    for (int p = 0; p < PORTS; p++) begin
      reg_read(port_reg(p, OFFSET_RX_DROPS), value);
      if (value - drops_before[p] != unicast_lost[p]) begin
        board.fail($sformatf("RX_DROPS of port %0d rose by %0d, %0d of its frames were refused", p, value - drops_before[p], unicast_lost[p]));
      end
    end
  endtask

  // Register map, errors, interrupt and a table write racing lookups
  task automatic test_ahb();
    localparam logic [15:0] UNMAPPED [10] = '{16'h0018, 16'h001C, 16'h0040, 16'h0100, 16'h0FFC, 16'h1400, 16'h2000, 16'h7FFC, 16'h9000, 16'hFFFC};
    localparam int ENTRIES [6] = '{0, 1, 255, 256, 300, 511};
    logic [63:0] entry;
    logic [63:0] written [6];
    logic [47:0] mac_old;
    logic [47:0] mac_new;
    logic [63:0] entry_old;
    logic [63:0] entry_new;
    logic [31:0] value;
    tb_frame f;
    int index;
    int writes;
    int old_count;
    int new_count;

    // Reset values
    $display("ahb: reset values");
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    reg_expect(ADDR_FLOOD_MASK, 32'hF, "FLOOD_MASK");
    reg_expect(ADDR_STATUS, 32'h0001_0000 | 32'(free_at_start), "STATUS");
    reg_expect(ADDR_IRQ_STATUS, 32'd0, "IRQ_STATUS");
    reg_expect(ADDR_IRQ_ENABLE, 32'd0, "IRQ_ENABLE");
    reg_expect(ADDR_DESC_DROPS, 32'd0, "DESC_DROPS");
    for (int p = 0; p < PORTS; p++) begin
      reg_expect(ADDR_QUEUE_LEVEL + 16'(4 * p), 32'd0, $sformatf("QUEUE_LEVEL%0d", p));
      reg_expect(ADDR_SEG_HELD + 16'(4 * p), 32'd0, $sformatf("SEG_HELD%0d", p));
      reg_expect(port_reg(p, OFFSET_PORT_CTRL), 32'h0001_0001, $sformatf("PORT_CTRL%0d", p));
      reg_expect(port_reg(p, OFFSET_PORT_STATUS), 32'd0, $sformatf("PORT_STATUS%0d", p));
      for (int k = 0; k < 8; k++) begin
        reg_expect(port_reg(p, OFFSET_RX_FRAMES + 4 * k), 32'd0, $sformatf("port %0d counter %02x", p, OFFSET_RX_FRAMES + 4 * k));
      end
      reg_expect(port_reg(p, 'h08), 32'd0, $sformatf("port %0d offset 08", p));
      reg_expect(port_reg(p, 'h0C), 32'd0, $sformatf("port %0d offset 0C", p));
      reg_expect(port_reg(p, 'h30), 32'd0, $sformatf("port %0d offset 30", p));
      reg_expect(port_reg(p, 'hFC), 32'd0, $sformatf("port %0d offset FC", p));
    end

    // Read-write bits
    $display("ahb: read-write, read-only and write-one-to-clear bits");
    reg_write(ADDR_FLOOD_MASK, 32'hFFFF_FFF5);
    reg_expect(ADDR_FLOOD_MASK, 32'h5, "FLOOD_MASK after writing FFFFFFF5");
    reg_write(ADDR_FLOOD_MASK, 32'hA);
    reg_expect(ADDR_FLOOD_MASK, 32'hA, "FLOOD_MASK after writing A");
    reg_write(ADDR_FLOOD_MASK, 32'hF);
    reg_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
    reg_expect(ADDR_IRQ_ENABLE, 32'h3, "IRQ_ENABLE after writing FFFFFFFF");
    ahb_tick();
    if (irq !== 1'b0) begin
      board.fail("irq asserted with IRQ_STATUS 0");
    end
    reg_write(ADDR_IRQ_STATUS, 32'hFFFF_FFFF);
    reg_expect(ADDR_IRQ_STATUS, 32'd0, "IRQ_STATUS after writing ones");
    reg_write(ADDR_IRQ_ENABLE, 32'd0);
    for (int p = 0; p < PORTS; p++) begin
      reg_write(port_reg(p, OFFSET_PORT_CTRL), 32'hFFFF_FFFF);
      reg_expect(port_reg(p, OFFSET_PORT_CTRL), PORT_CTRL_BITS, $sformatf("PORT_CTRL%0d after writing FFFFFFFF", p));
      reg_write(port_reg(p, OFFSET_PORT_CTRL), 32'h0123_0002);
      reg_expect(port_reg(p, OFFSET_PORT_CTRL), 32'h0123_0002, $sformatf("PORT_CTRL%0d after writing 01230002", p));
      reg_write(port_reg(p, OFFSET_PORT_CTRL), 32'h0001_0001);
    end

    // Read-only registers ignore writes
    reg_write(ADDR_ID, 32'd0);
    reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
    reg_write(ADDR_STATUS, 32'd0);
    reg_expect(ADDR_STATUS, 32'h0001_0000 | 32'(free_at_start), "STATUS after a write");
    reg_write(ADDR_DESC_DROPS, 32'hFFFF_FFFF);
    reg_expect(ADDR_DESC_DROPS, 32'd0, "DESC_DROPS after a write");
    reg_write(ADDR_QUEUE_LEVEL + 16'd4, 32'hFFFF_FFFF);
    reg_expect(ADDR_QUEUE_LEVEL + 16'd4, 32'd0, "QUEUE_LEVEL1 after a write");
    reg_write(ADDR_SEG_HELD + 16'd12, 32'hFFFF_FFFF);
    reg_expect(ADDR_SEG_HELD + 16'd12, 32'd0, "SEG_HELD3 after a write");
    for (int p = 0; p < PORTS; p++) begin
      reg_write(port_reg(p, OFFSET_PORT_STATUS), 32'hFFFF_FFFF);
      reg_expect(port_reg(p, OFFSET_PORT_STATUS), 32'd0, $sformatf("PORT_STATUS%0d after a write", p));
      reg_write(port_reg(p, OFFSET_RX_FRAMES), 32'hFFFF_FFFF);
      reg_expect(port_reg(p, OFFSET_RX_FRAMES), 32'd0, $sformatf("RX_FRAMES%0d after a write", p));
      reg_write(port_reg(p, OFFSET_TX_DISCARDS), 32'h1234_5678);
      reg_expect(port_reg(p, OFFSET_TX_DISCARDS), 32'd0, $sformatf("TX_DISCARDS%0d after a write", p));
      reg_write(port_reg(p, 'h08), 32'hFFFF_FFFF);
      reg_expect(port_reg(p, 'h08), 32'd0, $sformatf("port %0d offset 08 after a write", p));
    end

    // ERROR responses
    $display("ahb: ERROR responses");
    foreach (UNMAPPED[i]) begin
      ahb_expect_error(1'b0, UNMAPPED[i], 3'd2, $sformatf("read of unmapped %04x", UNMAPPED[i]));
      ahb_expect_error(1'b1, UNMAPPED[i], 3'd2, $sformatf("write of unmapped %04x", UNMAPPED[i]));
    end
    ahb_expect_error(1'b0, ADDR_ID, 3'd0, "byte read of ID");
    ahb_expect_error(1'b0, ADDR_ID, 3'd1, "halfword read of ID");
    ahb_expect_error(1'b0, ADDR_ID, 3'd3, "doubleword read of ID");
    ahb_expect_error(1'b1, ADDR_FLOOD_MASK, 3'd0, "byte write of FLOOD_MASK");
    ahb_expect_error(1'b1, ADDR_FLOOD_MASK, 3'd1, "halfword write of FLOOD_MASK");
    ahb_expect_error(1'b0, 16'h0002, 3'd2, "misaligned read at 0002");
    ahb_expect_error(1'b1, 16'h0005, 3'd2, "misaligned write at 0005");
    ahb_expect_error(1'b1, port_reg(2, OFFSET_PORT_CTRL) + 16'd1, 3'd2, "misaligned write at PORT_CTRL2 + 1");
    ahb_expect_error(1'b1, table_addr(5, 1'b0) + 16'd2, 3'd2, "misaligned write in the table");
    reg_expect(ADDR_FLOOD_MASK, 32'hF, "FLOOD_MASK after refused writes");
    reg_expect(port_reg(2, OFFSET_PORT_CTRL), 32'h0001_0001, "PORT_CTRL2 after a refused write");

    // Address table: TABLE_LOW is staged, TABLE_HIGH writes the entry
    $display("ahb: address table");
    foreach (ENTRIES[i]) begin
      written[i] = {4'(i + 1), 12'(ENTRIES[i]), 48'h02_00_00_00_00_00 | (48'(ENTRIES[i]) << 16) | 48'(i * 'h1111)};
      table_write(ENTRIES[i], written[i]);
    end
    foreach (ENTRIES[i]) begin
      table_read(ENTRIES[i], entry);
      if (entry !== written[i]) begin
        board.fail($sformatf("entry %0d reads %016x, written %016x", ENTRIES[i], entry, written[i]));
      end
    end
    reg_write(table_addr(1, 1'b0), 32'hDEAD_BEEF);
    table_read(1, entry);
    if (entry !== written[1]) begin
      board.fail($sformatf("entry 1 reads %016x after a TABLE_LOW write alone", entry));
    end
    reg_write(table_addr(255, 1'b1), 32'h3000_0ABC);
    table_read(255, entry);
    if (entry !== 64'h3000_0ABC_DEAD_BEEF) begin
      board.fail($sformatf("entry 255 reads %016x, the staging register holds DEADBEEF from entry 1", entry));
    end
    model.write_entry(255, entry);
    table_read(1, entry);
    if (entry !== written[1]) begin
      board.fail($sformatf("entry 1 changed to %016x", entry));
    end

    // PORT_STATUS follows the receive and transmit resets
    $display("ahb: PORT_STATUS");
    rx_rst_n[2] = 1'b0;
    #(200.0);
    for (int p = 0; p < PORTS; p++) begin
      reg_expect(port_reg(p, OFFSET_PORT_STATUS), p == 2 ? 32'd1 : 32'd0, $sformatf("PORT_STATUS%0d in a receive reset of port 2", p));
    end
    rx_rst_n[2] = 1'b1;
    tx_rst_n = 1'b0;
    #(200.0);
    for (int p = 0; p < PORTS; p++) begin
      reg_expect(port_reg(p, OFFSET_PORT_STATUS), 32'd2, $sformatf("PORT_STATUS%0d in the transmit reset", p));
    end
    tx_rst_n = 1'b1;
    #(200.0);
    for (int p = 0; p < PORTS; p++) begin
      reg_expect(port_reg(p, OFFSET_PORT_STATUS), 32'd0, $sformatf("PORT_STATUS%0d after the resets", p));
    end

    // Table writes racing lookups of the same entry: one MAC differs in the
    // low word, the mask in the high word, so half an entry would misroute
    $display("ahb: table writes racing lookups");
    mac_old = 48'h02_5A_00_00_30_00;
    mac_new = mac_old ^ 48'h0000_0000_0201;
    index = table_index(mac_old, 12'd1);
    if (table_index(mac_new, 12'd1) != index) begin
      board.fail("bench: racing addresses have different indices");
    end
    entry_old = table_entry(mac_old, 12'd1, 4'b0010);
    entry_new = table_entry(mac_new, 12'd1, 4'b0100);
    table_write(index, entry_old);
    for (int i = 0; i < 48; i++) begin
      f = make_frame(0, (i % 2 == 0) ? mac_old : mac_new, -1, 64);
      predict(f);
      f.uncertain = 1'b1;
      f.may_lose = 1'b1;
      f.mask = 4'b1110;
      f.allowed_masks.push_back(i % 2 == 0 ? 4'b0010 : 4'b1110);
      f.allowed_masks.push_back(i % 2 == 0 ? 4'b1110 : 4'b0100);
      submit(f);
    end
    writes = 0;
    #(700.0);
    while (senders_busy()) begin
      table_write(index, (writes % 2 == 0) ? entry_new : entry_old);
      writes++;
      #(100.0 + 37.0 * (writes % 5));
    end
    $display("ahb: %0d table writes raced the lookups", writes);
    finish_run(1'b1);
    old_count = 0;
    new_count = 0;
    foreach (board.sent[i]) begin
      f = board.sent[i];
      if (f.allowed_masks.size() == 2) begin
        if (f.seen_mask() == f.allowed_masks[0]) begin
          old_count++;
        end
        else if (f.seen_mask() == f.allowed_masks[1]) begin
          new_count++;
        end
      end
    end
    $display("ahb: racing frames routed by the old entry %0d times, by the new entry %0d times", old_count, new_count);
    if (old_count == 0 || new_count == 0) begin
      board.fail("the racing frames never saw both entries");
    end
  endtask

  // Start after a transmit clock pause. The frame's first words wait in the
  // FIFO before the encoder can see them, so once the clock runs again the
  // Start must follow within the write pointer synchronizer (two edges) and
  // the output register (one edge), whatever the idle time before the pause.
  task automatic start_after_pause(input tb_frame previous, input int idle_columns, output tb_frame f);
    realtime resumed;
    realtime allowed;
    if ($realtime > previous.tx_end_time[1] + idle_columns * clock_period[PORTS]) begin
      board.fail($sformatf("bench: pause point %0d columns after the last frame already passed", idle_columns));
    end
    #(previous.tx_end_time[1] + idle_columns * clock_period[PORTS] + DRIVE_DELAY - $realtime);
    clock_hold[PORTS] = 1'b1;
    f = send_new(0, host_mac(1), -1, PAUSE_FRAME_BYTES);
    while (!f.finished) begin
      #(20.0);
    end
    #(LATENCY_BOUND_NS);
    clock_hold[PORTS] = 1'b0;
    resumed = $realtime;
    repeat (RESUME_COLUMNS) begin
      @(posedge tx_clk);
    end
    allowed = $realtime;
    drain(20000.0);
    $display("back_to_back: pause after %0d idle columns, Start %0.1f ns after the resume, allowed %0.1f ns",
             idle_columns, f.tx_start_time[1] - resumed, allowed - resumed);
    if (f.seen_whole[1] && f.tx_start_time[1] > allowed) begin
      board.fail($sformatf("Start %0.1f ns after the transmit clock resumed with the frame waiting, limit %0.1f ns",
                           f.tx_start_time[1] - resumed, allowed - resumed));
    end
  endtask

  // Back-to-back frames, a long frame dequeued late, and latency
  task automatic test_back_to_back();
    localparam int LATENCY_SIZES [4] = '{64, 1518, 65, 100};
    localparam int TAG_FRAMES = 4120;
    localparam int TAG_RUNT_BYTES = 28;
    tb_frame f;
    tb_frame first_long;
    tb_frame late_long;
    tb_frame last;
    realtime latency;
    realtime worst;
    set_hosts();

    // Latency on an idle switch
    worst = 0.0;
    foreach (LATENCY_SIZES[i]) begin
      for (int p = 0; p < PORTS; p += 2) begin
        f = send_new(p, host_mac(p + 1), -1, LATENCY_SIZES[i]);
        wait_sent(20000.0);
        drain(20000.0);
        latency = f.tx_start_time[p + 1] - f.first_data_time;
        $display("back_to_back: %0d-byte frame, port %0d to port %0d, latency %0.1f ns", LATENCY_SIZES[i], p, p + 1, latency);
        if (latency > worst) begin
          worst = latency;
        end
      end
    end
    $display("back_to_back: worst cut-through latency %0.1f ns, bound %0.1f ns", worst, LATENCY_BOUND_NS);
    if (worst > LATENCY_BOUND_NS) begin
      board.fail($sformatf("cut-through latency %0.1f ns above the bound of %0.1f ns", worst, LATENCY_BOUND_NS));
    end

    // Sweep the pause over eight columns of idle, one gap counter period
    $display("back_to_back: Start after a transmit clock pause");
    last = send_new(0, host_mac(1), -1, PAUSE_FRAME_BYTES);
    wait_sent(20000.0);
    drain(20000.0);
    for (int k = 0; k < 8; k++) begin
      start_after_pause(last, PAUSE_IDLE_COLUMNS + k, f);
      last = f;
    end

    // Minimum frames to an idle and to a busy port
    $display("back_to_back: minimum frames to an idle and a busy port");
    void'(send_new(3, host_mac(2), -1, 1518));
    void'(send_new(3, host_mac(2), -1, 1518));
    for (int i = 0; i < 24; i++) begin
      void'(send_new(0, host_mac(i % 2 == 0 ? 1 : 2), -1, 64));
    end
    wait_sent(30000.0);
    drain(30000.0);

    // A long frame behind another, dequeued while still arriving
    $display("back_to_back: long frame dequeued late");
    first_long = send_new(1, host_mac(0), -1, 1518);
    #(2500.0);
    late_long = send_new(3, host_mac(0), -1, 1518);
    for (int i = 0; i < 4; i++) begin
      void'(send_new(3, host_mac(0), -1, 64));
      void'(send_new(2, host_mac(0), -1, 64 + i));
    end
    wait_sent(30000.0);
    drain(30000.0);
    if (late_long.tx_start_time[0] < first_long.tx_end_time[0] || late_long.tx_start_time[0] > late_long.end_time) begin
      $display("back_to_back: note, the late frame started at %0.1f ns, the first ended at %0.1f ns, its source ended at %0.1f ns",
               late_long.tx_start_time[0], first_long.tx_end_time[0], late_long.end_time);
    end

    // Take port 0's tag past 4096 with short frames, then cut through to
    // every output, so that the top tag bit takes part in the comparison
    $display("back_to_back: %0d runts from port 0 to ports 2 and 3, tag past 4096", TAG_FRAMES);
    for (int i = 0; i < TAG_FRAMES; i++) begin
      void'(send_new(0, host_mac(2 + i % 2), -1, TAG_RUNT_BYTES));
    end
    wait_sent(TAG_FRAMES * 200.0);
    drain(30000.0);
    $display("back_to_back: long frames from port 0 with tags above 4096");
    for (int i = 0; i < 3; i++) begin
      void'(send_new(0, host_mac(1 + i), -1, 1518));
      void'(send_new(0, host_mac(1 + i), -1, 64));
    end
    void'(send_new(0, BROADCAST, -1, 700));
    wait_sent(30000.0);
    drain(30000.0);
    finish_run(1'b1);
  endtask

  // Broadcast storm from every port, then the buffer must be whole again
  task automatic test_broadcast_free();
    $display("broadcast_free: broadcast frames from every port");
    for (int i = 0; i < 16; i++) begin
      for (int p = 0; p < PORTS; p++) begin
        void'(send_new(p, BROADCAST, (i % 4 == 3) ? 1 : -1, (i % 5 == 4) ? 65 + i : 64));
      end
    end
    finish_run(1'b1);
  endtask

  // A source that stops in the middle of a broadcast frame, then returns
  task automatic unplug_case(input int kind, input bit quiet = 1'b0);
    tb_frame f;
    realtime stopped_at;
    realtime ended;
    realtime bound;
    $display("unplug: port 0 stops in a %s frame, %s", pick(quiet, "unicast", "broadcast"),
             pick(kind == 0, "idle columns", pick(kind == 1, "fault columns", "rx_clk0 stopped")));
    f = make_frame(0, quiet ? host_mac(1) : BROADCAST, -1, 1400);
    if (kind < 2) begin
      f.stop_at = UNPLUG_STOP_AT;
      f.silence_columns = 250;
      f.fault_columns = (kind == 1);
    end
    send(f);
    if (kind == 2) begin
      f.uncertain = 1'b1;
      f.may_error = 1'b1;
      f.wire_error_ok = 1'b1;
      while (!f.started || f.known_bytes < UNPLUG_STOP_AT) begin
        #(3.0);
      end
      clock_hold[0] = 1'b1;
      stopped_at = $realtime;
      #(2500.0);
      rx_abort[0] = 1'b1;
      clock_hold[0] = 1'b0;
    end
    else begin
      while (!f.finished) begin
        #(3.0);
      end
      stopped_at = f.end_time;
    end
    void'(send_new(0, BROADCAST, -1, 200));
    wait_sent(30000.0);
    drain(30000.0);
    if (f.seen_mask() != (quiet ? 4'b0010 : 4'b1110)) begin
      board.fail($sformatf("frame cut at the source reached ports %04b only", f.seen_mask()));
    end
    bound = (kind < 2) ? (quiet ? LATENCY_BOUND_NS : UNPLUG_LINK_BOUND_NS) : UNPLUG_BOUND_NS;
    for (int d = 1; d < PORTS; d++) begin
      if (quiet && d != 1) continue;
      ended = f.tx_end_time[d] - stopped_at;
      $display("unplug: port %0d ended the frame %0.1f ns after the source stopped, %s", d, ended,
               pick(f.seen_cut[d], "with an error column", pick(f.seen_stomped[d], "stomped", "not seen")));
      if (f.seen_mask()[d] && ended > bound) begin
        board.fail($sformatf("port %0d ended the frame %0.1f ns after the source stopped, bound %0.1f ns", d, ended, bound));
      end
    end
  endtask

  // Unplugged sources, and clocks at opposite offsets
  task automatic test_unplug();
    int frames;
    set_hosts();

    // Link lost on an idle switch
    unplug_case(0, 1'b1);
    unplug_case(1, 1'b1);

    // Background traffic among ports 1 to 3
    for (int i = 0; i < 40; i++) begin
      for (int p = 1; p < PORTS; p++) begin
        void'(send_new(p, host_mac(p == 3 ? 1 : p + 1), -1, 128));
      end
    end
    unplug_case(0);
    unplug_case(1);
    wait_sent(60000.0);
    drain(30000.0);

    // 65-byte frames with rx_clk at +100 ppm and tx_clk at -100 ppm
    frames = 120;
    $display("unplug: %0d 65-byte frames per port, receive clocks +100 ppm, transmit clock -100 ppm", frames);
    board.track_lag = 1'b1;
    for (int i = 0; i < frames; i++) begin
      for (int p = 0; p < PORTS; p++) begin
        void'(send_new(p, host_mac((p + 1) % PORTS), -1, 65));
      end
    end
    wait_sent(60000.0);
    drain(20000.0);
    board.track_lag = 1'b0;
    $display("unplug: frame end lag %0.1f ns first, %0.1f ns last, %0.1f ns worst (bound %0.1f ns)",
             board.lag_first, board.lag_last, board.lag_max, LAG_BOUND_NS);
    if (board.lag_max > LAG_BOUND_NS) begin
      board.fail($sformatf("output fell behind: frame end lag reached %0.1f ns", board.lag_max));
    end

    // Receive clock stopped in the middle of a frame
    for (int i = 0; i < 12; i++) begin
      for (int p = 1; p < PORTS; p++) begin
        void'(send_new(p, host_mac(p == 3 ? 1 : p + 1), -1, 128));
      end
    end
    unplug_case(2);
    finish_run(1'b1);
  endtask

  // ---------------------------------------------------------------------------
  // Run

  initial begin
    real period_ns;
    board = new();
    model = new();
    ahb_owned = 1'b0;
    tx_idle_check = 1'b0;
    core_hold = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      rx_hold[p] = 1'b0;
      rx_abort[p] = 1'b0;
      rx_busy[p] = 1'b0;
      rx_lossy[p] = 1'b0;
      rx_lossy_edges[p] = 0;
      tx_check[p] = 1'b0;
      tx_in_frame[p] = 1'b0;
      tx_last_activity[p] = 0.0;
      tx_error_time[p] = 0.0;
    end

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    core_period = 8.51;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      core_period = period_ns;
    end
    if (!$value$plusargs("seed=%d", window_seed)) begin
      window_seed = 1;
    end

    // Receive clocks a little off nominal, each with its own phase
    clock_period[0] = LINE_PERIOD_NS * (1.0 - 60.0e-6);
    clock_period[1] = LINE_PERIOD_NS * (1.0 + 35.0e-6);
    clock_period[2] = LINE_PERIOD_NS * (1.0 - 95.0e-6);
    clock_period[3] = LINE_PERIOD_NS * (1.0 + 80.0e-6);
    clock_period[4] = LINE_PERIOD_NS;
    clock_phase[0] = 1.3;
    clock_phase[1] = 4.7;
    clock_phase[2] = 7.9;
    clock_phase[3] = 10.2;
    clock_phase[4] = 2.6;
    for (int k = 0; k <= PORTS; k++) begin
      clock_hold[k] = 1'b0;
    end
    if (test_name == "unplug") begin
      for (int p = 0; p < PORTS; p++) begin
        clock_period[p] = LINE_PERIOD_NS * (1.0 - 100.0e-6);
      end
      clock_period[4] = LINE_PERIOD_NS * (1.0 + 100.0e-6);
    end

    case (test_name)
      "workload": watchdog_ns = 150000.0;
      "exhaust": watchdog_ns = 450000.0;
      "back_to_back": watchdog_ns = 900000.0;
      "reset_core": watchdog_ns = 600000.0;
      "reset_rx": watchdog_ns = 400000.0;
      "unplug": watchdog_ns = 200000.0;
      "reset_tx": watchdog_ns = 400000.0;
      default: watchdog_ns = 120000.0;
    endcase

    $display("%s: core_clk %0.3f ns, hclk %0.3f ns, rx_clk %0.4f %0.4f %0.4f %0.4f ns, tx_clk %0.4f ns", test_name,
             core_period, 2.0 * core_period, clock_period[0], clock_period[1], clock_period[2], clock_period[3], clock_period[4]);
    bring_up();
    fork
      progress();
    join_none

    case (test_name)
      "workload": test_workload();
      "reset_core": test_reset_core();
      "reset_rx": test_reset_rx();
      "reset_tx": test_reset_tx();
      "reset_ahb": test_reset_ahb();
      "crc_stomp": test_crc_stomp();
      "flood": test_flood();
      "exhaust": test_exhaust();
      "ahb": test_ahb();
      "back_to_back": test_back_to_back();
      "broadcast_free": test_broadcast_free();
      "unplug": test_unplug();
      default: board.fail($sformatf("unknown test %s", test_name));
    endcase

    if (board.errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL: %0d errors in %s", board.errors, test_name);
    end
    $finish;
  end

endmodule
