// Switching core top
module swc_core
  import swc_pkg::*;
(
  // Core clock and reset
  input  logic        core_clk,
  input  logic        core_rst_n,

  // AHB-Lite subordinate
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic        hmastlock,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        irq,

  // PCS receive
  input  logic        rx_clk0,
  input  logic        rx_clk1,
  input  logic        rx_clk2,
  input  logic        rx_clk3,
  input  logic        pcs0_rx_rst_n,
  input  logic        pcs1_rx_rst_n,
  input  logic        pcs2_rx_rst_n,
  input  logic        pcs3_rx_rst_n,
  input  logic [31:0] pcs0_rx_d,
  input  logic [3:0]  pcs0_rx_c,
  input  logic [31:0] pcs1_rx_d,
  input  logic [3:0]  pcs1_rx_c,
  input  logic [31:0] pcs2_rx_d,
  input  logic [3:0]  pcs2_rx_c,
  input  logic [31:0] pcs3_rx_d,
  input  logic [3:0]  pcs3_rx_c,

  // PCS transmit
  input  logic        tx_clk,
  input  logic        tx_rst_n,
  output logic [31:0] pcs0_tx_d,
  output logic [3:0]  pcs0_tx_c,
  output logic [31:0] pcs1_tx_d,
  output logic [3:0]  pcs1_tx_c,
  output logic [31:0] pcs2_tx_d,
  output logic [3:0]  pcs2_tx_c,
  output logic [31:0] pcs3_tx_d,
  output logic [3:0]  pcs3_tx_c,

  // Scan
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [23:0] scan_in,
  output logic [23:0] scan_out
);

endmodule
