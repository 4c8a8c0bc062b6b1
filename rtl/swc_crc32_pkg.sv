// CRC-32 update functions
package swc_crc32_pkg;

  localparam logic [31:0] CRC32_POLY = 32'hEDB88320;
  localparam logic [31:0] CRC32_INIT = 32'hFFFFFFFF;

  // Advance the register by one byte, least significant bit first
  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] value;
    value = crc ^ {24'd0, data};
    for (int i = 0; i < 8; i++) begin
      if (value[0]) begin
        value = (value >> 1) ^ CRC32_POLY;
      end else begin
        value = value >> 1;
      end
    end
    return value;
  endfunction

  // Register part of an update over a number of bytes, row i in bits [32i+31:32i]
  function automatic logic [32*32-1:0] crc32_state_matrix(input int bytes);
    logic [32*32-1:0] matrix;
    logic [31:0] column;
    for (int j = 0; j < 32; j++) begin
      column = 32'd1 << j;
      for (int k = 0; k < bytes; k++) begin
        column = crc32_byte(column, 8'd0);
      end
      for (int i = 0; i < 32; i++) begin
        matrix[32*i + j] = column[i];
      end
    end
    return matrix;
  endfunction

  // Data part of an update over the first bytes of a word, row i in bits [64i+63:64i]
  function automatic logic [32*64-1:0] crc32_data_matrix(input int bytes);
    logic [32*64-1:0] matrix;
    logic [31:0] column;
    logic [7:0] data;
    for (int j = 0; j < 64; j++) begin
      column = '0;
      for (int k = 0; k < bytes; k++) begin
        data = (j / 8 == k) ? 8'(1 << (j % 8)) : 8'd0;
        column = crc32_byte(column, data);
      end
      for (int i = 0; i < 32; i++) begin
        matrix[64*i + j] = column[i];
      end
    end
    return matrix;
  endfunction

endpackage
