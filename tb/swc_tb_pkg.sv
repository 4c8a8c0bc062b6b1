// Testbench frames and scoreboard
package swc_tb_pkg;

  import swc_model_pkg::*;

  localparam int PORTS = 4;
  localparam int SIGNATURE_AT = 18;
  localparam byte unsigned SIGNATURE_MAGIC = 8'hC3;
  localparam int MAX_FAIL_LINES = 40;

  // Frame offered to a receive port, with its prediction and what was seen of it
  class tb_frame;
    byte unsigned data[$];
    int src;
    int seq;

    // Injected faults on the receive pins
    int error_at = -1;
    int stop_at = -1;
    int silence_columns = 0;
    bit fault_columns = 1'b0;
    bit bad_preamble = 1'b0;
    bit next_follows = 1'b0;

    // Prediction
    bit drop = 1'b0;
    drop_reason_t reason = KEEP;
    bit bad = 1'b0;
    logic [3:0] mask = '0;
    logic [3:0] allowed_masks[$];
    byte unsigned expected[$];
    int dont_care_at = -1;
    int known_bytes = 0;
    bit uncertain = 1'b0;
    bit presented = 1'b1;
    bit may_lose = 1'b0;
    logic [3:0] lossy_mask = '0;
    bit may_error = 1'b0;
    bit wire_error_ok = 1'b0;

    // Receive pins
    int epoch = 0;
    bit started = 1'b0;
    bit finished = 1'b0;
    bit cut = 1'b0;
    realtime first_data_time = 0.0;
    realtime end_time = 0.0;

    // Transmit pins
    logic [3:0] seen_whole = '0;
    logic [3:0] seen_cut = '0;
    logic [3:0] seen_stomped = '0;
    int seen_length [PORTS];
    realtime tx_start_time [PORTS];
    realtime tx_end_time [PORTS];

    function new();
      for (int p = 0; p < PORTS; p++) begin
        seen_length[p] = 0;
        tx_start_time[p] = 0.0;
        tx_end_time[p] = 0.0;
      end
    endfunction

    function logic [3:0] possible_mask();
      logic [3:0] all;
      all = mask;
      foreach (allowed_masks[i]) begin
        all = all | allowed_masks[i];
      end
      return all;
    endfunction

    function logic [3:0] seen_mask();
      return seen_whole | seen_cut;
    endfunction

    function bit can_lose(int port);
      return may_lose || lossy_mask[port];
    endfunction
  endclass

  // Frame decoded from a transmit port
  class rx_frame;
    byte unsigned data[$];
    bit wire_error = 1'b0;
    int error_at = -1;
    realtime start_time = 0.0;
    realtime end_time = 0.0;
  endclass

  function automatic bit read_signature(bytes_t data, output int src, output int seq);
    src = -1;
    seq = -1;
    if (data.size() < SIGNATURE_AT + 5) begin
      return 1'b0;
    end
    if (data[SIGNATURE_AT] != SIGNATURE_MAGIC || data[SIGNATURE_AT + 4] != (~data[SIGNATURE_AT + 1] & 8'hFF)) begin
      return 1'b0;
    end
    if (data[SIGNATURE_AT + 1] >= PORTS) begin
      return 1'b0;
    end
    src = data[SIGNATURE_AT + 1];
    seq = {data[SIGNATURE_AT + 2], data[SIGNATURE_AT + 3]};
    return 1'b1;
  endfunction

  // Text choice without the padding of a conditional on literals
  function automatic string pick(bit condition, string when_true, string when_false);
    if (condition) begin
      return when_true;
    end
    return when_false;
  endfunction

  function automatic int count_ones(logic [3:0] mask);
    return int'(mask[0]) + int'(mask[1]) + int'(mask[2]) + int'(mask[3]);
  endfunction

  // Expectations per destination and source, in order
  class scoreboard;
    tb_frame pending [PORTS][PORTS][$];
    tb_frame sent [$];
    int next_seq [PORTS];
    int errors = 0;
    int epoch = 0;
    realtime stale_after = -1.0;
    bit unseen_may_forward = 1'b0;
    bit allow_fragments = 1'b0;
    int fragments = 0;

    // Totals at the transmit pins
    int received [PORTS];
    int received_cut [PORTS];
    int lost = 0;

    // Lag of the frame end behind the receive pins
    bit track_lag = 1'b0;
    realtime lag_max = 0.0;
    realtime lag_first = -1.0;
    realtime lag_last = 0.0;
    int lag_count = 0;

    function new();
      for (int p = 0; p < PORTS; p++) begin
        next_seq[p] = 0;
        received[p] = 0;
        received_cut[p] = 0;
      end
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= MAX_FAIL_LINES) begin
        $display("BENCH FAIL at %0.1f ns: %s", $realtime, message);
      end
    endfunction

    function int take_seq(int src);
      int seq;
      seq = next_seq[src];
      next_seq[src] = (next_seq[src] + 1) & 16'hFFFF;
      return seq;
    endfunction

    // Register a predicted frame before its first column is sent
    function void add(tb_frame f);
      logic [3:0] targets;
      sent.push_back(f);
      targets = f.possible_mask();
      if (f.drop && !f.uncertain) begin
        return;
      end
      for (int d = 0; d < PORTS; d++) begin
        if (targets[d]) begin
          pending[d][f.src].push_back(f);
        end
      end
    endfunction

    // Frames not yet seen at every destination that expects them
    function int outstanding(bit strict_only);
      int count;
      count = 0;
      for (int d = 0; d < PORTS; d++) begin
        for (int s = 0; s < PORTS; s++) begin
          foreach (pending[d][s][i]) begin
            if (!strict_only || !pending[d][s][i].can_lose(d)) begin
              count++;
            end
          end
        end
      end
      return count;
    endfunction

    // Every frame still in flight may now be lost or cut
    function void release_in_flight();
      for (int d = 0; d < PORTS; d++) begin
        for (int s = 0; s < PORTS; s++) begin
          foreach (pending[d][s][i]) begin
            if (pending[d][s][i].started) begin
              pending[d][s][i].may_lose = 1'b1;
              pending[d][s][i].may_error = 1'b1;
              pending[d][s][i].wire_error_ok = 1'b1;
              pending[d][s][i].uncertain = 1'b1;
            end
          end
        end
      end
    endfunction

    function bit prefix_matches(tb_frame f, rx_frame r, int count, output int first_bad);
      first_bad = -1;
      for (int i = 0; i < count; i++) begin
        if (i >= f.data.size() || i >= r.data.size()) begin
          break;
        end
        if (i != f.dont_care_at && r.data[i] != f.data[i]) begin
          first_bad = i;
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    // Whole frame as predicted; the stomp value is recomputed around an unknown byte
    function bit matches_expected(tb_frame f, rx_frame r, output int first_bad);
      int n;
      first_bad = -1;
      n = f.expected.size();
      if (r.data.size() != n) begin
        first_bad = (r.data.size() < n) ? r.data.size() : n;
        return 1'b0;
      end
      for (int i = 0; i < n; i++) begin
        if (i == f.dont_care_at) begin
          continue;
        end
        if (f.dont_care_at >= 0 && i >= n - 4) begin
          continue;
        end
        if (r.data[i] != f.expected[i]) begin
          first_bad = i;
          return 1'b0;
        end
      end
      if (f.dont_care_at >= 0 && f.bad && !is_stomped(r.data)) begin
        first_bad = n - 4;
        return 1'b0;
      end
      return 1'b1;
    endfunction

    // Frame cut short upstream: a prefix of the frame, stomped
    function bit matches_cut(tb_frame f, rx_frame r);
      int n;
      int limit;
      int first_bad;
      n = r.data.size();
      if (n < 5 || n > MAX_STORED_BYTES) begin
        return 1'b0;
      end
      if (!is_stomped(r.data)) begin
        return 1'b0;
      end
      limit = n - 4;
      if (limit > f.known_bytes) begin
        limit = f.known_bytes;
      end
      return prefix_matches(f, r, limit, first_bad);
    endfunction

    function void check_frame(int port, tb_frame f, rx_frame r);
      int first_bad;
      int limit;
      string text;
      f.tx_start_time[port] = r.start_time;
      f.tx_end_time[port] = r.end_time;
      if (f.epoch != epoch && stale_after >= 0.0 && r.start_time > stale_after) begin
        fail($sformatf("port %0d: stale frame %0d.%0d started at %0.1f ns, after the reset", port, f.src, f.seq, r.start_time));
      end
      if (r.wire_error) begin
        f.seen_cut[port] = 1'b1;
        received_cut[port]++;
        if (!f.wire_error_ok) begin
          fail($sformatf("port %0d: frame %0d.%0d ended with an error on the wire after %0d bytes", port, f.src, f.seq, r.data.size()));
          return;
        end
        limit = r.error_at;
        if (limit < 0 || limit > r.data.size()) begin
          limit = r.data.size();
        end
        if (limit > f.known_bytes) begin
          limit = f.known_bytes;
        end
        if (!prefix_matches(f, r, limit, first_bad)) begin
          fail($sformatf("port %0d: cut frame %0d.%0d differs at byte %0d (got %02x, sent %02x)", port, f.src, f.seq, first_bad, r.data[first_bad], f.data[first_bad]));
        end
        return;
      end
      if (matches_expected(f, r, first_bad)) begin
        f.seen_whole[port] = 1'b1;
        f.seen_length[port] = r.data.size();
        if (!fcs_good(r.data)) begin
          f.seen_stomped[port] = 1'b1;
        end
        received[port]++;
        if (track_lag) begin
          note_lag(r.end_time - f.end_time);
        end
        return;
      end
      if (f.may_error && matches_cut(f, r)) begin
        f.seen_whole[port] = 1'b1;
        f.seen_stomped[port] = 1'b1;
        f.seen_length[port] = r.data.size();
        received[port]++;
        return;
      end
      text = $sformatf("port %0d: frame %0d.%0d of %0d bytes (expected %0d bytes%s)", port, f.src, f.seq, r.data.size(), f.expected.size(), pick(f.bad, ", stomped", ""));
      if (first_bad >= 0 && first_bad < r.data.size() && first_bad < f.expected.size()) begin
        text = {text, $sformatf(" differs first at byte %0d: got %02x, expected %02x", first_bad, r.data[first_bad], f.expected[first_bad])};
      end
      fail(text);
    endfunction

    function void note_lag(realtime lag);
      if (lag > lag_max) begin
        lag_max = lag;
      end
      if (lag_first < 0.0) begin
        lag_first = lag;
      end
      lag_last = lag;
      lag_count++;
    endfunction

    // What the model said about a frame that was not expected here
    function string explain(int src, int seq, int port);
      foreach (sent[i]) begin
        if (sent[i].src == src && sent[i].seq == seq) begin
          if (sent[i].drop) begin
            return $sformatf("the model drops it (%s)", sent[i].reason.name());
          end
          if (!sent[i].possible_mask()[port]) begin
            return $sformatf("the model sends it to ports %04b", sent[i].possible_mask());
          end
          return "a duplicate";
        end
      end
      return "never sent";
    endfunction

    // Frame decoded at the transmit pins of one port
    function void receive(int port, rx_frame r);
      int src;
      int seq;
      int found;
      tb_frame f;
      if (!read_signature(r.data, src, seq)) begin
        if (r.wire_error && allow_fragments) begin
          fragments++;
          $display("port %0d: fragment of %0d bytes cut by a reset", port, r.data.size());
          return;
        end
        fail($sformatf("port %0d: unidentified frame of %0d bytes%s", port, r.data.size(), pick(r.wire_error, " with an error column", "")));
        return;
      end
      found = -1;
      foreach (pending[port][src][i]) begin
        if (pending[port][src][i].seq == seq) begin
          found = i;
          break;
        end
      end
      if (found < 0) begin
        fail($sformatf("port %0d: unexpected frame %0d.%0d (%0d bytes), %s", port, src, seq, r.data.size(), explain(src, seq, port)));
        return;
      end
      for (int i = 0; i < found; i++) begin
        f = pending[port][src][0];
        if (!f.can_lose(port)) begin
          fail($sformatf("port %0d: frame %0d.%0d missing, frame %0d.%0d came first", port, src, f.seq, src, seq));
        end
        else begin
          lost++;
        end
        void'(pending[port][src].pop_front());
      end
      f = pending[port][src].pop_front();
      check_frame(port, f, r);
    endfunction

    // End of a run: whatever is still expected did not arrive
    function void finish();
      tb_frame f;
      for (int d = 0; d < PORTS; d++) begin
        for (int s = 0; s < PORTS; s++) begin
          while (pending[d][s].size() > 0) begin
            f = pending[d][s].pop_front();
            if (!f.can_lose(d)) begin
              fail($sformatf("port %0d: frame %0d.%0d (%0d bytes) never arrived", d, s, f.seq, f.data.size()));
            end
            else begin
              lost++;
            end
          end
        end
      end
      foreach (sent[i]) begin
        f = sent[i];
        if (f.allowed_masks.size() > 0) begin
          bit allowed;
          allowed = 1'b0;
          foreach (f.allowed_masks[k]) begin
            if (f.seen_mask() == f.allowed_masks[k]) begin
              allowed = 1'b1;
            end
          end
          if (!allowed) begin
            fail($sformatf("frame %0d.%0d reached ports %04b, which no entry state allows", f.src, f.seq, f.seen_mask()));
          end
        end
      end
    endfunction

    // Counters that the sent frames explain, as a range for frames of unknown fate
    function void expected_counters(swc_counters low, swc_counters high);
      tb_frame f;
      int length;
      bit bad;
      logic [3:0] targets;
      low.clear();
      high.clear();
      foreach (sent[i]) begin
        f = sent[i];
        if (f.epoch != epoch || !f.started) begin
          continue;
        end
        targets = f.possible_mask();
        if (!f.uncertain) begin
          if (f.drop) begin
            low.add_dropped(f.src);
            high.add_dropped(f.src);
            continue;
          end
          length = stored_bytes(f.data).size();
          low.add_forwarded(f.src, length, f.bad);
          high.add_forwarded(f.src, length, f.bad);
          for (int d = 0; d < PORTS; d++) begin
            if (f.mask[d]) begin
              low.add_sent(d, length, f.bad);
              high.add_sent(d, length, f.bad);
            end
          end
          continue;
        end
        if (f.seen_mask() == 4'd0) begin
          if (f.presented && !unseen_may_forward) begin
            low.add_dropped(f.src);
          end
          high.add_dropped(f.src);
          if (unseen_may_forward) begin
            high.add_forwarded(f.src, MAX_STORED_BYTES, 1'b1);
          end
          high.add_refused(count_ones(targets));
          for (int d = 0; d < PORTS; d++) begin
            if (targets[d]) begin
              high.add_discarded(d);
              high.add_sent(d, MAX_STORED_BYTES, 1'b1);
            end
          end
          continue;
        end
        length = -1;
        bad = f.bad;
        for (int d = 0; d < PORTS; d++) begin
          if (f.seen_whole[d]) begin
            length = f.seen_length[d];
            bad = bad | f.seen_stomped[d];
          end
        end
        if (length < 0 && !f.cut && f.stop_at < 0) begin
          length = stored_bytes(f.data).size();
        end
        if (length >= 0) begin
          low.add_forwarded(f.src, length, bad);
          high.add_forwarded(f.src, length, bad);
        end
        else begin
          low.rx_frames[f.src] += 1;
          high.add_forwarded(f.src, MAX_STORED_BYTES, 1'b1);
        end
        if (length < 0) begin
          length = MAX_STORED_BYTES;
        end
        high.add_refused(count_ones(targets & ~f.seen_mask()));
        for (int d = 0; d < PORTS; d++) begin
          if (f.seen_whole[d]) begin
            low.add_sent(d, f.seen_length[d], f.seen_stomped[d]);
            high.add_sent(d, f.seen_length[d], f.seen_stomped[d]);
          end
          else if (targets[d]) begin
            high.add_discarded(d);
            high.add_sent(d, length, 1'b1);
          end
        end
      end
    endfunction
  endclass

  // Shared between the clocks, drivers, monitors and test sequences
  scoreboard board;
  bit clocks_configured = 1'b0;
  realtime clock_period [PORTS + 1];
  realtime clock_phase [PORTS + 1];
  bit clock_hold [PORTS + 1];
  tb_frame rx_queue [PORTS][$];
  bit rx_hold [PORTS];
  bit rx_abort [PORTS];
  bit rx_busy [PORTS];
  bit rx_lossy [PORTS];
  int rx_lossy_edges [PORTS];
  bit tx_check [PORTS];
  bit tx_in_frame [PORTS];
  realtime tx_last_activity [PORTS];
  realtime tx_error_time [PORTS];

endpackage
