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

  input  logic              rclk,
  input  logic              rrst_n,
  input  logic              rinc,
  output logic [WIDTH-1:0]  rdata,
  output logic              rempty,
  output logic [ADDR_W:0]   rlevel,
  output logic              rreset
);

  localparam int DEPTH = 1 << ADDR_W;

  logic             wside_rst_n;
  logic             rside_rst_n;
  logic             rrst_in_w_n;
  logic             wrst_in_r_n;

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

  logic [WIDTH-1:0] storage [DEPTH];

  // Reset each side while either side is in reset
  swc_reset_sync u_rrst_in_w (
    .clk(wclk),
    .rst_n(rrst_n),
    .test_mode(test_mode),
    .rst_n_out(rrst_in_w_n)
  );

  swc_reset_sync u_wrst_in_r (
    .clk(rclk),
    .rst_n(wrst_n),
    .test_mode(test_mode),
    .rst_n_out(wrst_in_r_n)
  );

  assign wside_rst_n = wrst_n & rrst_in_w_n;
  assign rside_rst_n = rrst_n & wrst_in_r_n;
  assign wreset = !wside_rst_n;
  assign rreset = !rside_rst_n;

  // Write side
  assign wbin_next = wbin + 1'b1;

  always_ff @(posedge wclk or negedge wside_rst_n) begin
    if (!wside_rst_n) begin
      wbin <= '0;
      wgray <= '0;
    end else if (winc && !wfull) begin
      wbin <= wbin_next;
      wgray <= wbin_next ^ (wbin_next >> 1);
    end
  end

  always_ff @(posedge wclk) begin
    if (winc && !wfull) begin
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

  assign wlevel = wbin - rbin_in_w;
  assign wfull = wlevel[ADDR_W];

  // Read side
  assign rbin_next = rbin + 1'b1;

  always_ff @(posedge rclk or negedge rside_rst_n) begin
    if (!rside_rst_n) begin
      rbin <= '0;
      rgray <= '0;
    end else if (rinc && !rempty) begin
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

  assign rlevel = wbin_in_r - rbin;
  assign rempty = (rlevel == '0);
  assign rdata = storage[rbin[ADDR_W-1:0]];

endmodule
