// Switching core reference model
package swc_model_pkg;

  typedef byte unsigned bytes_t[$];

  localparam int MODEL_PORTS = 4;
  localparam int TABLE_ENTRIES = 512;
  localparam int MIN_FRAME_BYTES = 64;
  localparam int MAX_STORED_BYTES = 1536;
  localparam int PARSED_BYTES = 16;
  localparam logic [31:0] PORT_CTRL_RESET = 32'h0001_0001;
  localparam logic [3:0] FLOOD_MASK_RESET = 4'hF;

  // Early drop reasons
  typedef enum int {
    KEEP = 0,
    DROP_RX_DISABLED,
    DROP_SHORT,
    DROP_RESERVED_DA,
    DROP_GROUP_SA,
    DROP_VID_FFF,
    DROP_UNTAGGED,
    DROP_NO_DESTINATION,
    DROP_FIFO_FULL
  } drop_reason_t;

  // CRC-32 register after one more byte, reflected form
  function automatic logic [31:0] crc32_byte(logic [31:0] crc, byte unsigned value);
    logic [31:0] next;
    next = crc ^ {24'd0, value};
    for (int b = 0; b < 8; b++) begin
      next = next[0] ? ((next >> 1) ^ 32'hEDB8_8320) : (next >> 1);
    end
    return next;
  endfunction

  // Correct FCS F of the first count bytes, byte k in bits [8k+7:8k]
  function automatic logic [31:0] fcs_of(bytes_t data, int count);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < count; i++) begin
      crc = crc32_byte(crc, data[i]);
    end
    return ~crc;
  endfunction

  function automatic bytes_t append_fcs(bytes_t data);
    bytes_t result;
    logic [31:0] fcs;
    result = data;
    fcs = fcs_of(data, data.size());
    for (int k = 0; k < 4; k++) begin
      result.push_back(fcs[8*k +: 8]);
    end
    return result;
  endfunction

  function automatic bit fcs_good(bytes_t data);
    logic [31:0] fcs;
    int n;
    n = data.size();
    if (n < 5) begin
      return 1'b0;
    end
    fcs = fcs_of(data, n - 4);
    for (int k = 0; k < 4; k++) begin
      if (data[n - 4 + k] != fcs[8*k +: 8]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Replace the last four bytes with the complement of F
  function automatic bytes_t stomp(bytes_t data);
    bytes_t result;
    logic [31:0] fcs;
    int n;
    result = data;
    n = data.size();
    if (n < 4) begin
      return result;
    end
    fcs = fcs_of(data, n - 4);
    for (int k = 0; k < 4; k++) begin
      result[n - 4 + k] = ~fcs[8*k +: 8];
    end
    return result;
  endfunction

  // True when the last four bytes are exactly the stomp value
  function automatic bit is_stomped(bytes_t data);
    bytes_t reference;
    reference = stomp(data);
    return reference == data;
  endfunction

  // Header fields
  function automatic logic [47:0] frame_da(bytes_t data);
    logic [47:0] da;
    da = '0;
    for (int i = 0; i < 6; i++) begin
      da = {da[39:0], data[i]};
    end
    return da;
  endfunction

  function automatic logic [47:0] frame_sa(bytes_t data);
    logic [47:0] sa;
    sa = '0;
    for (int i = 6; i < 12; i++) begin
      sa = {sa[39:0], data[i]};
    end
    return sa;
  endfunction

  function automatic bit frame_tagged(bytes_t data);
    return data[12] == 8'h81 && data[13] == 8'h00;
  endfunction

  function automatic logic [11:0] frame_vid(bytes_t data, logic [11:0] pvid);
    if (frame_tagged(data)) begin
      return {data[14][3:0], data[15]};
    end
    return pvid;
  endfunction

  // Table index: XOR of the seven 9-bit slices of {3'b000, VID, DA}
  function automatic logic [8:0] table_index(logic [47:0] da, logic [11:0] vid);
    logic [62:0] key;
    logic [8:0] index;
    key = {3'b000, vid, da};
    index = '0;
    for (int s = 0; s < 7; s++) begin
      index = index ^ key[9*s +: 9];
    end
    return index;
  endfunction

  function automatic logic [63:0] table_entry(logic [47:0] mac, logic [11:0] vid, logic [3:0] mask);
    return {mask, vid, mac};
  endfunction

  // Early drop of a whole frame as the receive decoder delivers it
  function automatic drop_reason_t early_drop(bytes_t data, logic [31:0] port_ctrl);
    logic [47:0] da;
    if (!port_ctrl[0]) begin
      return DROP_RX_DISABLED;
    end
    if (data.size() < PARSED_BYTES) begin
      return DROP_SHORT;
    end
    da = frame_da(data);
    if (da[47:4] == 44'h0180_C200_000) begin
      return DROP_RESERVED_DA;
    end
    if (data[6][0]) begin
      return DROP_GROUP_SA;
    end
    if (frame_tagged(data) && frame_vid(data, 12'd0) == 12'hFFF) begin
      return DROP_VID_FFF;
    end
    if (!frame_tagged(data) && port_ctrl[1]) begin
      return DROP_UNTAGGED;
    end
    return KEEP;
  endfunction

  // Bytes that reach the buffer, and the stored frame as every egress sends it
  function automatic bytes_t stored_bytes(bytes_t data);
    bytes_t result;
    result = data;
    while (result.size() > MAX_STORED_BYTES) begin
      void'(result.pop_back());
    end
    return result;
  endfunction

  function automatic bytes_t expected_output(bytes_t data, bit bad);
    bytes_t stored;
    stored = stored_bytes(data);
    return bad ? stomp(stored) : stored;
  endfunction

  // Verdict of a frame that was received whole
  function automatic bit verdict_bad(bytes_t data, bit errored);
    if (errored) begin
      return 1'b1;
    end
    if (data.size() < MIN_FRAME_BYTES || data.size() > MAX_STORED_BYTES) begin
      return 1'b1;
    end
    return !fcs_good(data);
  endfunction

  // Port counters of the specification
  class swc_counters;
    longint rx_frames [MODEL_PORTS];
    longint rx_bytes [MODEL_PORTS];
    longint rx_drops [MODEL_PORTS];
    longint rx_errors [MODEL_PORTS];
    longint tx_frames [MODEL_PORTS];
    longint tx_bytes [MODEL_PORTS];
    longint tx_stomps [MODEL_PORTS];
    longint tx_discards [MODEL_PORTS];
    longint desc_drops;

    function new();
      clear();
    endfunction

    function void clear();
      for (int p = 0; p < MODEL_PORTS; p++) begin
        rx_frames[p] = 0;
        rx_bytes[p] = 0;
        rx_drops[p] = 0;
        rx_errors[p] = 0;
        tx_frames[p] = 0;
        tx_bytes[p] = 0;
        tx_stomps[p] = 0;
        tx_discards[p] = 0;
      end
      desc_drops = 0;
    endfunction

    // Frame forwarded by its ingress, end record published
    function void add_forwarded(int src, int length, bit bad);
      rx_frames[src] += 1;
      rx_bytes[src] += length;
      if (bad) begin
        rx_errors[src] += 1;
      end
    endfunction

    function void add_dropped(int src);
      rx_drops[src] += 1;
    endfunction

    // Frame written whole into the transmit FIFO of one destination
    function void add_sent(int dst, int length, bit stomped);
      tx_frames[dst] += 1;
      tx_bytes[dst] += length;
      if (stomped) begin
        tx_stomps[dst] += 1;
      end
    endfunction

    function void add_discarded(int dst);
      tx_discards[dst] += 1;
    endfunction

    function void add_refused(int count);
      desc_drops += count;
    endfunction
  endclass

  // Configuration mirror and forwarding decision
  class swc_model;
    logic [63:0] table_mirror [TABLE_ENTRIES];
    bit table_known [TABLE_ENTRIES];
    logic [31:0] port_ctrl [MODEL_PORTS];
    logic [3:0] flood_mask;

    function new();
      for (int e = 0; e < TABLE_ENTRIES; e++) begin
        table_mirror[e] = '0;
        table_known[e] = 1'b0;
      end
      reset_registers();
    endfunction

    // Register state after the core reset; the table is an SRAM and keeps its contents
    function void reset_registers();
      for (int p = 0; p < MODEL_PORTS; p++) begin
        port_ctrl[p] = PORT_CTRL_RESET;
      end
      flood_mask = FLOOD_MASK_RESET;
    endfunction

    function void write_entry(int index, logic [63:0] entry);
      table_mirror[index] = entry;
      table_known[index] = 1'b1;
    endfunction

    function logic [11:0] pvid(int port);
      return port_ctrl[port][27:16];
    endfunction

    // Destinations before the queue and share checks
    function logic [3:0] destinations(int src, bytes_t data);
      logic [47:0] da;
      logic [11:0] vid;
      logic [8:0] index;
      logic [63:0] entry;
      logic [3:0] mask;
      da = frame_da(data);
      vid = frame_vid(data, pvid(src));
      index = table_index(da, vid);
      entry = table_mirror[index];
      mask = flood_mask;
      if (!da[40] && table_known[index] && entry[63:60] != 4'd0 && entry[47:0] == da && entry[59:48] == vid) begin
        mask = entry[63:60];
      end
      mask[src] = 1'b0;
      return mask;
    endfunction

    // Whole decision: early drop, then lookup; no destination is a drop as well
    function drop_reason_t decide(int src, bytes_t data, output logic [3:0] mask);
      drop_reason_t reason;
      mask = '0;
      reason = early_drop(data, port_ctrl[src]);
      if (reason != KEEP) begin
        return reason;
      end
      mask = destinations(src, data);
      if (mask == 4'd0) begin
        return DROP_NO_DESTINATION;
      end
      return KEEP;
    endfunction
  endclass

endpackage
