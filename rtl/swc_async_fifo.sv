// Asynchronous FIFO
module swc_async_fifo #(
  parameter int WIDTH = 64,
  parameter int ADDR_W = 3
) (
  input  logic              test_mode,

  input  logic              wclk,
  input  logic              wrst_n,
  input  logic              winc,
  input  logic [WIDTH-1:0]  wdata,
  output logic              wfull,
  output logic [ADDR_W:0]   wlevel,
  output logic              wreset,
  output logic              whold,
  output logic              wclear,

  input  logic              rclk,
  input  logic              rrst_n,
  input  logic              rinc,
  output logic [WIDTH-1:0]  rdata,
  output logic              rempty,
  output logic [ADDR_W:0]   rlevel,
  output logic              rreset,
  output logic              rhold,
  output logic              rclear
);

  localparam int DEPTH = 1 << ADDR_W;

  logic             wside_rst_n;
  logic             rside_rst_n;
  logic             wrequest;
  logic             wclear_q;
  logic             wbusy;
  logic             rrequest;
  logic             rclear_q;
  logic             rbusy;

  logic [ADDR_W:0]  wbin;
  logic [ADDR_W:0]  wgray;
  logic [ADDR_W:0]  rbin;
  logic [ADDR_W:0]  rgray;
  logic [ADDR_W:0]  rgray_in_w;
  logic [ADDR_W:0]  wgray_in_r;
  logic [ADDR_W:0]  rbin_in_w;
  logic [ADDR_W:0]  wbin_in_r;
  logic [ADDR_W:0]  wbin_next;
  logic [ADDR_W:0]  rbin_next;
  logic [ADDR_W:0]  wlevel_raw;
  logic [ADDR_W:0]  rlevel_raw;
  logic             wpush;
  logic             rpop;

  logic [WIDTH-1:0] storage [DEPTH];

  // Reset each side while either side is in reset. A side that is reset
  // by its own input keeps its pointers until the other side has cleared
  // its own, and a request from the other side clears them on an edge of
  // this side's clock. The flags that each side's logic samples therefore
  // change only on that side's clock edges.
  swc_fifo_reset u_wside_reset (
    .clk(wclk),
    .rst_n(wrst_n),
    .far_request(rrequest),
    .far_clear(rclear_q),
    .request(wrequest),
    .clear(wclear_q),
    .hold(whold),
    .busy(wbusy)
  );

  swc_fifo_reset u_rside_reset (
    .clk(rclk),
    .rst_n(rrst_n),
    .far_request(wrequest),
    .far_clear(wclear_q),
    .request(rrequest),
    .clear(rclear_q),
    .hold(rhold),
    .busy(rbusy)
  );

  // Pass the raw resets to the pointers in test mode so that scan controls
  // them from the pins. The busy flags feed only logic, so that no path
  // runs from a reset pin through the test multiplexer into the FIFO's data.
  assign wside_rst_n = test_mode ? (wrst_n && rrst_n) : !wclear_q;
  assign rside_rst_n = test_mode ? (wrst_n && rrst_n) : !rclear_q;
  assign wclear = !wside_rst_n;
  assign rclear = !rside_rst_n;
  assign wreset = wbusy;
  assign rreset = rbusy;

  // Write side
  assign wbin_next = wbin + 1'b1;
  assign wpush = winc && !wlevel_raw[ADDR_W] && !wreset;

  always_ff @(posedge wclk or negedge wside_rst_n) begin
    if (!wside_rst_n) begin
      wbin <= '0;
      wgray <= '0;
    end else if (wpush) begin
      wbin <= wbin_next;
      wgray <= wbin_next ^ (wbin_next >> 1);
    end
  end

  always_ff @(posedge wclk) begin
    if (wpush) begin
      storage[wbin[ADDR_W-1:0]] <= wdata;
    end
  end

  for (genvar bit_index = 0; bit_index <= ADDR_W; bit_index++) begin : g_rgray_sync
    swc_sync u_sync (
      .clk(wclk),
      .rst_n(wside_rst_n),
      .d(rgray[bit_index]),
      .q(rgray_in_w[bit_index])
    );
  end

  always_comb begin
    rbin_in_w[ADDR_W] = rgray_in_w[ADDR_W];
    for (int i = ADDR_W - 1; i >= 0; i--) begin
      rbin_in_w[i] = rbin_in_w[i+1] ^ rgray_in_w[i];
    end
  end

  // Writes while the side is reset are dropped
  assign wlevel_raw = wbin - rbin_in_w;
  assign wlevel = wreset ? '0 : wlevel_raw;
  assign wfull = wlevel[ADDR_W];

  // Read side
  assign rbin_next = rbin + 1'b1;
  assign rpop = rinc && !rempty;

  always_ff @(posedge rclk or negedge rside_rst_n) begin
    if (!rside_rst_n) begin
      rbin <= '0;
      rgray <= '0;
    end else if (rpop) begin
      rbin <= rbin_next;
      rgray <= rbin_next ^ (rbin_next >> 1);
    end
  end

  for (genvar bit_index = 0; bit_index <= ADDR_W; bit_index++) begin : g_wgray_sync
    swc_sync u_sync (
      .clk(rclk),
      .rst_n(rside_rst_n),
      .d(wgray[bit_index]),
      .q(wgray_in_r[bit_index])
    );
  end

  always_comb begin
    wbin_in_r[ADDR_W] = wgray_in_r[ADDR_W];
    for (int i = ADDR_W - 1; i >= 0; i--) begin
      wbin_in_r[i] = wbin_in_r[i+1] ^ wgray_in_r[i];
    end
  end

  // The side reads empty while it is reset
  assign rlevel_raw = wbin_in_r - rbin;
  assign rlevel = rreset ? '0 : rlevel_raw;
  assign rempty = (rlevel == '0);
  assign rdata = storage[rbin[ADDR_W-1:0]];

endmodule
