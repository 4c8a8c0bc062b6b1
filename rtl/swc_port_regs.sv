// Port registers and counters
module swc_port_regs
  import swc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                reg_req,
  input  logic                reg_write,
  input  logic [5:0]          reg_addr,
  input  logic [31:0]         reg_wdata,
  output logic                reg_ack,
  output logic [31:0]         reg_rdata,

  output logic                rx_enable,
  output logic                drop_untagged,
  output logic [11:0]         pvid,
  input  logic                rx_in_reset,
  input  logic                tx_in_reset,

  input  logic                rx_frame_event,
  input  logic                rx_drop_event,
  input  logic                rx_error_event,
  input  logic [LENGTH_W-1:0] rx_frame_length,
  input  logic                tx_frame_event,
  input  logic                tx_stomp_event,
  input  logic                tx_discard_event,
  input  logic [LENGTH_W-1:0] tx_frame_length
);

  localparam logic [5:0] ADDR_PORT_CTRL = 6'h00;
  localparam logic [5:0] ADDR_PORT_STATUS = 6'h01;
  localparam logic [5:0] ADDR_RX_FRAMES = 6'h04;
  localparam logic [5:0] ADDR_RX_BYTES = 6'h05;
  localparam logic [5:0] ADDR_RX_DROPS = 6'h06;
  localparam logic [5:0] ADDR_RX_ERRORS = 6'h07;
  localparam logic [5:0] ADDR_TX_FRAMES = 6'h08;
  localparam logic [5:0] ADDR_TX_BYTES = 6'h09;
  localparam logic [5:0] ADDR_TX_STOMPS = 6'h0A;
  localparam logic [5:0] ADDR_TX_DISCARDS = 6'h0B;

  logic        req_q;
  logic        write_q;
  logic [5:0]  addr_q;
  logic [31:0] wdata_q;
  logic [31:0] read_value;

  logic [31:0] rx_frames;
  logic [31:0] rx_bytes;
  logic [31:0] rx_drops;
  logic [31:0] rx_errors;
  logic [31:0] tx_frames;
  logic [31:0] tx_bytes;
  logic [31:0] tx_stomps;
  logic [31:0] tx_discards;

  // Register the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_q <= 1'b0;
    end else begin
      req_q <= reg_req;
    end
  end

  always_ff @(posedge clk) begin
    if (reg_req) begin
      write_q <= reg_write;
      addr_q <= reg_addr;
      wdata_q <= reg_wdata;
    end
  end

  // Port control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_enable <= 1'b1;
      drop_untagged <= 1'b0;
      pvid <= 12'd1;
    end else if (req_q && write_q && addr_q == ADDR_PORT_CTRL) begin
      rx_enable <= wdata_q[0];
      drop_untagged <= wdata_q[1];
      pvid <= wdata_q[27:16];
    end
  end

  // Counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_frames <= '0;
      rx_bytes <= '0;
      rx_drops <= '0;
      rx_errors <= '0;
      tx_frames <= '0;
      tx_bytes <= '0;
      tx_stomps <= '0;
      tx_discards <= '0;
    end else begin
      if (rx_frame_event) begin
        rx_frames <= rx_frames + 1'b1;
        rx_bytes <= rx_bytes + 32'(rx_frame_length);
      end
      if (rx_drop_event) begin
        rx_drops <= rx_drops + 1'b1;
      end
      if (rx_error_event) begin
        rx_errors <= rx_errors + 1'b1;
      end
      if (tx_frame_event) begin
        tx_frames <= tx_frames + 1'b1;
        tx_bytes <= tx_bytes + 32'(tx_frame_length);
      end
      if (tx_stomp_event) begin
        tx_stomps <= tx_stomps + 1'b1;
      end
      if (tx_discard_event) begin
        tx_discards <= tx_discards + 1'b1;
      end
    end
  end

  // Read mux
  always_comb begin
    case (addr_q)
      ADDR_PORT_CTRL: read_value = {4'd0, pvid, 14'd0, drop_untagged, rx_enable};
      ADDR_PORT_STATUS: read_value = {30'd0, tx_in_reset, rx_in_reset};
      ADDR_RX_FRAMES: read_value = rx_frames;
      ADDR_RX_BYTES: read_value = rx_bytes;
      ADDR_RX_DROPS: read_value = rx_drops;
      ADDR_RX_ERRORS: read_value = rx_errors;
      ADDR_TX_FRAMES: read_value = tx_frames;
      ADDR_TX_BYTES: read_value = tx_bytes;
      ADDR_TX_STOMPS: read_value = tx_stomps;
      ADDR_TX_DISCARDS: read_value = tx_discards;
      default: read_value = '0;
    endcase
  end

  // Answer two cycles after the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= req_q;
    end
  end

  always_ff @(posedge clk) begin
    if (req_q) begin
      reg_rdata <= read_value;
    end
  end

endmodule
