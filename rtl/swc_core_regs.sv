// Core registers
module swc_core_regs
  import swc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // Command from the AHB domain
  input  logic                        cmd_toggle,
  input  logic                        cmd_live,
  input  logic [15:2]                 cmd_addr,
  input  logic                        cmd_write,
  input  logic [31:0]                 cmd_wdata,

  // Response to the AHB domain
  output logic                        rsp_toggle,
  output logic [31:0]                 rsp_data,
  output logic                        core_ready,
  output logic                        irq_level,

  // Port blocks
  output logic [PORTS-1:0]            reg_req,
  output logic                        reg_write,
  output logic [5:0]                  reg_addr,
  output logic [31:0]                 reg_wdata,
  input  logic [PORTS-1:0]            reg_ack,
  input  logic [PORTS-1:0][31:0]      reg_rdata,

  // Address table
  output logic                        table_req,
  output logic                        table_write,
  output logic [SEG_W-1:0]            table_index,
  output logic [63:0]                 table_wdata,
  input  logic                        table_ack,
  input  logic [63:0]                 table_rdata,

  // Configuration and status
  output logic [PORTS-1:0]            flood_mask,
  input  logic [SEG_W:0]              free_count,
  input  logic                        fill_done,
  input  logic                        desc_refused,
  input  logic [31:0]                 desc_drops,
  input  logic [PORTS-1:0][8:0]       queue_level,
  input  logic [PORTS-1:0][9:0]       seg_held
);

  localparam logic [31:0] ID_VALUE = 32'h53574301;

  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    WAIT_PORT,
    WAIT_TABLE
  } state_t;

  state_t      state;
  logic        ready_stage;
  logic        cmd_seen;
  logic        discard;
  logic        take;
  logic        finish;
  logic [31:0] finish_data;

  logic [15:2] op_addr;
  logic        op_write;
  logic [31:0] op_wdata;
  logic        op_global;
  logic        op_port;
  logic [1:0]  op_port_index;
  logic        op_table;
  logic        op_table_high;
  logic        op_staging;

  logic [31:0] staging;
  logic [1:0]  irq_status;
  logic [1:0]  irq_enable;
  logic [1:0]  irq_event;
  logic        global_write;
  logic [31:0] global_value;

  // Hold off commands until two cycles after reset, so the AHB side sees it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_stage <= 1'b0;
      core_ready <= 1'b0;
    end else begin
      ready_stage <= 1'b1;
      core_ready <= ready_stage;
    end
  end

  // Take a command when its toggle changes, and follow the toggle while the command is not live
  assign take = cmd_live && core_ready && (state == IDLE) && (cmd_toggle != cmd_seen);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_seen <= 1'b0;
      discard <= 1'b0;
    end else begin
      if (!cmd_live || !core_ready || take) begin
        cmd_seen <= cmd_toggle;
      end
      if (take) begin
        discard <= 1'b0;
      end else if (!cmd_live) begin
        discard <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      op_addr <= cmd_addr;
      op_write <= cmd_write;
      op_wdata <= cmd_wdata;
    end
  end

  // Decode the command
  assign op_global = (op_addr[15:12] == 4'h0);
  assign op_port = (op_addr[15:12] == 4'h1);
  assign op_port_index = op_addr[9:8];
  assign op_table = op_addr[15];
  assign op_table_high = op_addr[2];
  assign op_staging = op_table && op_write && !op_table_high;

  // Run the command
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      reg_req <= '0;
      table_req <= 1'b0;
    end else begin
      reg_req <= '0;
      table_req <= 1'b0;
      case (state)
        IDLE: begin
          if (take) begin
            state <= EXECUTE;
          end
        end
        EXECUTE: begin
          if (op_port) begin
            reg_req <= PORTS'(1) << op_port_index;
            state <= WAIT_PORT;
          end else if (op_table && !op_staging) begin
            table_req <= 1'b1;
            state <= WAIT_TABLE;
          end else begin
            state <= IDLE;
          end
        end
        WAIT_PORT: begin
          if (reg_ack[op_port_index]) begin
            state <= IDLE;
          end
        end
        default: begin
          if (table_ack) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Launch port and table accesses
  always_ff @(posedge clk) begin
    if (state == EXECUTE) begin
      reg_write <= op_write;
      reg_addr <= op_addr[7:2];
      reg_wdata <= op_wdata;
      table_write <= op_write;
      table_index <= op_addr[11:3];
      table_wdata <= {op_wdata, staging};
    end
    if (state == EXECUTE && op_staging) begin
      staging <= op_wdata;
    end
  end

  // Answer the AHB side
  always_comb begin
    finish = 1'b0;
    finish_data = global_value;
    case (state)
      EXECUTE: begin
        finish = !op_port && !(op_table && !op_staging);
        finish_data = op_global ? global_value : '0;
      end
      WAIT_PORT: begin
        finish = reg_ack[op_port_index];
        finish_data = reg_rdata[op_port_index];
      end
      WAIT_TABLE: begin
        finish = table_ack;
        finish_data = op_table_high ? table_rdata[63:32] : table_rdata[31:0];
      end
      default: begin
        finish = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_toggle <= 1'b0;
    end else if (finish && cmd_live && !discard) begin
      rsp_toggle <= !rsp_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      rsp_data <= op_write ? '0 : finish_data;
    end
  end

  // Read the global registers
  always_comb begin
    case (op_addr[5:2])
      4'h0: global_value = ID_VALUE;
      4'h1: global_value = 32'(flood_mask);
      4'h2: global_value = {15'd0, fill_done, 6'd0, free_count};
      4'h3: global_value = 32'(irq_status);
      4'h4: global_value = 32'(irq_enable);
      4'h5: global_value = desc_drops;
      4'h8: global_value = 32'(queue_level[0]);
      4'h9: global_value = 32'(queue_level[1]);
      4'hA: global_value = 32'(queue_level[2]);
      4'hB: global_value = 32'(queue_level[3]);
      4'hC: global_value = 32'(seg_held[0]);
      4'hD: global_value = 32'(seg_held[1]);
      4'hE: global_value = 32'(seg_held[2]);
      4'hF: global_value = 32'(seg_held[3]);
      default: global_value = '0;
    endcase
  end

  // Write the global registers
  assign global_write = (state == EXECUTE) && op_global && op_write;
  assign irq_event = {desc_refused, fill_done && (free_count == '0)};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flood_mask <= '1;
      irq_status <= '0;
      irq_enable <= '0;
      irq_level <= 1'b0;
    end else begin
      if (global_write && op_addr[5:2] == 4'h1) begin
        flood_mask <= op_wdata[PORTS-1:0];
      end
      if (global_write && op_addr[5:2] == 4'h3) begin
        irq_status <= (irq_status & ~op_wdata[1:0]) | irq_event;
      end else begin
        irq_status <= irq_status | irq_event;
      end
      if (global_write && op_addr[5:2] == 4'h4) begin
        irq_enable <= op_wdata[1:0];
      end
      irq_level <= (irq_status & irq_enable) != '0;
    end
  end

  // Check the port block timing
  for (genvar n = 0; n < PORTS; n++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n) reg_ack[n] == $past(reg_req[n], 2));
  end

endmodule
