// Switching core constants
package swc_pkg;

  localparam int PORTS = 4;
  localparam int BANKS = 8;
  localparam int SEG_W = 9;
  localparam int TAG_W = 13;
  localparam int COUNT_W = 8;
  localparam int LENGTH_W = 11;
  localparam int NDEST_W = 2;
  localparam int REFCOUNT_W = 3;
  localparam int QUEUE_DEPTH = 256;
  localparam int MAX_FRAME_BYTES = 1536;
  localparam int PREFETCH_DEPTH = 8;

  // Frame status of one ingress
  localparam int FS_W = TAG_W + COUNT_W + SEG_W + 1 + LENGTH_W + 1 + 1 + 32;

  // End record in position 0 of the head segment
  localparam int ER_LENGTH_LSB = 0;
  localparam int ER_BAD_BIT = 11;
  localparam int ER_ERR_BIT = 12;
  localparam int ER_FCS_LSB = 32;

  // Client interface characters
  localparam logic [7:0] CHAR_IDLE = 8'h07;
  localparam logic [7:0] CHAR_START = 8'hFB;
  localparam logic [7:0] CHAR_TERMINATE = 8'hFD;
  localparam logic [7:0] CHAR_ERROR = 8'hFE;
  localparam logic [7:0] CHAR_SEQUENCE = 8'h9C;
  localparam logic [7:0] CHAR_PREAMBLE = 8'h55;
  localparam logic [7:0] CHAR_SFD = 8'hD5;

endpackage
