// AHB-Lite subordinate
module swc_ahb (
  input  logic        hclk,
  input  logic        hresetn,

  // AHB-Lite
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        irq,

  // Command to the core domain
  output logic        cmd_toggle,
  output logic        cmd_live,
  output logic [15:2] cmd_addr,
  output logic        cmd_write,
  output logic [31:0] cmd_wdata,

  // Response from the core domain
  input  logic        rsp_toggle,
  input  logic [31:0] rsp_data,
  input  logic        core_ready,
  input  logic        irq_level
);

  typedef enum logic [2:0] {
    READY,
    LAUNCH,
    WAIT,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  state_t      state;
  logic        accept;
  logic        mapped;
  logic        bad;
  logic        rsp_seen;

  // Decode the address phase
  always_comb begin
    if (haddr[15]) begin
      mapped = (haddr[14:12] == 3'd0);
    end else if (haddr[15:12] == 4'h1) begin
      mapped = (haddr[11:10] == 2'd0);
    end else if (haddr[15:12] == 4'h0) begin
      mapped = (haddr[11:6] == 6'd0) && (haddr[5] || haddr[4:2] <= 3'd5);
    end else begin
      mapped = 1'b0;
    end
  end

  assign accept = hsel && hready && htrans[1] && (state == READY || state == ERROR_SECOND);
  assign bad = (hsize != 3'b010) || (haddr[1:0] != 2'b00) || !mapped || !core_ready;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state <= READY;
      cmd_toggle <= 1'b0;
      cmd_live <= 1'b0;
      rsp_seen <= 1'b0;
      hrdata <= '0;
      irq <= 1'b0;
    end else begin
      cmd_live <= 1'b1;
      irq <= irq_level;
      case (state)
        READY, ERROR_SECOND: begin
          rsp_seen <= rsp_toggle;
          if (accept) begin
            state <= bad ? ERROR_FIRST : LAUNCH;
          end else begin
            state <= READY;
          end
        end
        LAUNCH: begin
          rsp_seen <= rsp_toggle;
          if (!core_ready) begin
            state <= ERROR_FIRST;
          end else begin
            cmd_toggle <= !cmd_toggle;
            state <= WAIT;
          end
        end
        WAIT: begin
          if (!core_ready) begin
            state <= ERROR_FIRST;
          end else if (rsp_toggle != rsp_seen) begin
            rsp_seen <= rsp_toggle;
            hrdata <= rsp_data;
            state <= READY;
          end
        end
        ERROR_FIRST: begin
          rsp_seen <= rsp_toggle;
          state <= ERROR_SECOND;
        end
        default: begin
          state <= READY;
        end
      endcase
    end
  end

  // Hold the address, then the data of the data phase
  always_ff @(posedge hclk) begin
    if (accept) begin
      cmd_addr <= haddr[15:2];
      cmd_write <= hwrite;
    end
    if (state == LAUNCH) begin
      cmd_wdata <= hwdata;
    end
  end

  assign hreadyout = (state == READY) || (state == ERROR_SECOND);
  assign hresp = (state == ERROR_FIRST) || (state == ERROR_SECOND);

  // Check that the core answers only a command it was given
  assert property (@(posedge hclk) disable iff (!hresetn) !(state == LAUNCH && core_ready && rsp_toggle != rsp_seen));

endmodule
