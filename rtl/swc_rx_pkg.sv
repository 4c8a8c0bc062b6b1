// Receive word format
package swc_rx_pkg;

  // One entry of the receive FIFO
  typedef struct packed {
    logic        err;
    logic        eof;
    logic        sof;
    logic [3:0]  dbytes;
    logic [3:0]  nbytes;
    logic [63:0] data;
  } rx_word_t;

  localparam int RX_WORD_W = $bits(rx_word_t);

endpackage
