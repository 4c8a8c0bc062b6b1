// Bank crossbar and slot schedule
module swc_bank_xbar
  import swc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // Slot schedule
  output logic [PORTS-1:0][2:0]       slot_bank,

  // Partition requests
  input  logic [PORTS-1:0]            bw_valid,
  input  logic [PORTS-1:0][SEG_W-1:0] bw_addr,
  input  logic [PORTS-1:0][63:0]      bw_data,
  input  logic [PORTS-1:0]            br_valid,
  input  logic [PORTS-1:0][SEG_W-1:0] br_addr,
  output logic [PORTS-1:0][63:0]      br_data,

  // Bank pins
  output logic [BANKS-1:0]            bank_enable,
  output logic [BANKS-1:0]            bank_write,
  output logic [BANKS-1:0][SEG_W-1:0] bank_addr,
  output logic [BANKS-1:0][63:0]      bank_wdata,
  input  logic [BANKS-1:0][63:0]      bank_rdata
);

  localparam int REQUESTORS = 2 * PORTS;

  logic [BANKS-1:0][REQUESTORS-1:0] owner;
  logic [PORTS-1:0][BANKS-1:0]      read_select;
  logic [BANKS-1:0]                 bank_read;
  logic [BANKS-1:0][63:0]           bank_q;

  // Rotate the owner of each bank, requestor (b - t) mod 8
  for (genvar b = 0; b < BANKS; b++) begin : g_owner
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        owner[b] <= REQUESTORS'(1) << b;
      end else begin
        owner[b] <= {owner[b][0], owner[b][REQUESTORS-1:1]};
      end
    end
  end

  // Name the bank each ingress owns two cycles later, which is also the bank its egress owned two cycles earlier
  for (genvar n = 0; n < PORTS; n++) begin : g_slot
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_bank[n] <= 3'(n + 2);
        read_select[n] <= BANKS'(1) << (n + 2);
      end else begin
        slot_bank[n] <= slot_bank[n] + 3'd1;
        read_select[n] <= {read_select[n][BANKS-2:0], read_select[n][BANKS-1]};
      end
    end
  end

  // Pass the owner's request to each bank
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_write[b] = 1'b0;
      bank_read[b] = 1'b0;
      bank_addr[b] = '0;
      bank_wdata[b] = '0;
      for (int r = 0; r < PORTS; r++) begin
        bank_write[b] |= owner[b][r] & bw_valid[r];
        bank_wdata[b] |= {64{owner[b][r]}} & bw_data[r];
        bank_addr[b] |= {SEG_W{owner[b][r]}} & bw_addr[r];
        bank_read[b] |= owner[b][PORTS + r] & br_valid[r];
        bank_addr[b] |= {SEG_W{owner[b][PORTS + r]}} & br_addr[r];
      end
      bank_enable[b] = bank_write[b] | bank_read[b];
    end
  end

  // Register each bank's output at the macro
  always_ff @(posedge clk) begin
    bank_q <= bank_rdata;
  end

  // Select the bank each egress owned two cycles ago
  always_comb begin
    for (int n = 0; n < PORTS; n++) begin
      br_data[n] = '0;
      for (int b = 0; b < BANKS; b++) begin
        br_data[n] |= {64{read_select[n][b]}} & bank_q[b];
      end
    end
  end

  // Check that every bank has one owner and the views agree with t
  for (genvar b = 0; b < BANKS; b++) begin : g_check_bank
    assert property (@(posedge clk) disable iff (!rst_n) $countones(owner[b]) == 1);
    assert property (@(posedge clk) disable iff (!rst_n) owner[b] == {owner[0], owner[0]}[2 * REQUESTORS - 1 - b -: REQUESTORS]);
  end

  for (genvar n = 0; n < PORTS; n++) begin : g_check_port
    assert property (@(posedge clk) disable iff (!rst_n) read_select[n] == (BANKS'(1) << slot_bank[n]));
    assert property (@(posedge clk) disable iff (!rst_n) owner[3'(slot_bank[n] - 3'd2)][n]);
  end

endmodule
