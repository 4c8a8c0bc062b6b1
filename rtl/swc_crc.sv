// Frame check sequence unit
module swc_crc
  import swc_crc32_pkg::*;
(
  input  logic        clk,

  input  logic        update,
  input  logic        first,
  input  logic        last,
  input  logic [63:0] data,
  input  logic [3:0]  nbytes,
  input  logic [3:0]  dbytes,

  output logic [31:0] fcs,
  output logic [31:0] fcs_cut,
  output logic        fcs_match
);

  localparam logic [32*32-1:0] STATE_MATRIX1 = crc32_state_matrix(1);
  localparam logic [32*32-1:0] STATE_MATRIX2 = crc32_state_matrix(2);
  localparam logic [32*32-1:0] STATE_MATRIX3 = crc32_state_matrix(3);
  localparam logic [32*32-1:0] STATE_MATRIX4 = crc32_state_matrix(4);
  localparam logic [32*32-1:0] STATE_MATRIX8 = crc32_state_matrix(8);
  localparam logic [32*64-1:0] DATA_MATRIX = crc32_data_matrix(8);
  localparam logic [32*64-1:0] HALF_MATRIX = crc32_data_matrix(4);

  logic [31:0] crc;
  logic [31:0] crc_cut;
  logic [31:0] crc_in;
  logic [31:0] state4;
  logic [31:0] state8;
  logic [31:0] state_coarse;
  logic [31:0] state_fine [4];
  logic [63:0] data_aligned;
  logic [31:0] data_part;
  logic [31:0] half_part;
  logic [31:0] crc_next;
  logic [31:0] crc_cut_next;
  logic [31:0] previous_high;
  logic [95:0] fcs_window;
  logic [31:0] received;

  assign crc_in = first ? CRC32_INIT : crc;

  // Advance the register by 0, 4 or 8 zero bytes, then by 0 to 3 more
  for (genvar i = 0; i < 32; i++) begin : g_coarse
    assign state4[i] = ^(crc_in & STATE_MATRIX4[32*i +: 32]);
    assign state8[i] = ^(crc_in & STATE_MATRIX8[32*i +: 32]);
  end

  always_comb begin
    case (dbytes[3:2])
      2'd1: state_coarse = state4;
      2'd2: state_coarse = state8;
      default: state_coarse = crc_in;
    endcase
  end

  assign state_fine[0] = state_coarse;

  for (genvar i = 0; i < 32; i++) begin : g_fine
    assign state_fine[1][i] = ^(state_coarse & STATE_MATRIX1[32*i +: 32]);
    assign state_fine[2][i] = ^(state_coarse & STATE_MATRIX2[32*i +: 32]);
    assign state_fine[3][i] = ^(state_coarse & STATE_MATRIX3[32*i +: 32]);
  end

  // Move the data bytes to the end of the word so that one matrix serves every lane count
  assign data_aligned = data << {4'd8 - dbytes, 3'b000};

  for (genvar i = 0; i < 32; i++) begin : g_data
    assign data_part[i] = ^(data_aligned & DATA_MATRIX[64*i +: 64]);
    assign half_part[i] = ^(data[31:0] & HALF_MATRIX[64*i +: 32]);
  end

  assign crc_next = state_fine[dbytes[1:0]] ^ data_part;
  assign crc_cut_next = state4 ^ half_part;

  always_ff @(posedge clk) begin
    if (update) begin
      crc <= crc_next;
      crc_cut <= crc_cut_next;
    end
  end

  // Collect the received check sequence
  assign fcs_window = {data, previous_high};

  always_ff @(posedge clk) begin
    if (update) begin
      previous_high <= data[63:32];
      if (last) begin
        received <= 32'(fcs_window >> {nbytes, 3'b000});
      end
    end
  end

  assign fcs = ~crc;
  assign fcs_cut = ~crc_cut;
  assign fcs_match = (fcs == received);

endmodule
