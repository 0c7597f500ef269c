// Coherent I/O adapter reference model

package cioa_model_pkg;

  // Link messages
  localparam logic [3:0] OP_EMPTY    = 4'd0;
  localparam logic [3:0] OP_RDSHARED = 4'd1;
  localparam logic [3:0] OP_RDOWN    = 4'd2;
  localparam logic [3:0] OP_MKOWN    = 4'd3;
  localparam logic [3:0] OP_WRBACK   = 4'd4;
  localparam logic [3:0] OP_SNPRESP  = 4'd5;
  localparam logic [3:0] OP_COMPDATA = 4'd6;
  localparam logic [3:0] OP_COMPOWN  = 4'd7;
  localparam logic [3:0] OP_WRACK    = 4'd8;
  localparam logic [3:0] OP_SNOOP    = 4'd9;
  localparam logic [3:0] OP_CREDIT   = 4'd10;
  localparam logic [3:0] OP_ALIGN    = 4'd15;

  localparam logic [11:0] ALIGN_MARK = 12'hA1C;

  // AXI responses
  localparam logic [1:0] RESP_OKAY   = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  // Registers
  localparam logic [11:0] REG_CTRL        = 12'h000;
  localparam logic [11:0] REG_STATUS      = 12'h004;
  localparam logic [11:0] REG_ERROR       = 12'h008;
  localparam logic [11:0] REG_LOST_WRITES = 12'h00C;
  localparam logic [11:0] REG_LINK_RESETS = 12'h010;
  localparam logic [11:0] REG_CREDITS     = 12'h014;
  localparam logic [11:0] REG_ID          = 12'h018;
  localparam logic [31:0] ID_VALUE        = 32'h0C10_A001;

  localparam int OUTSTANDING = 48;
  localparam int WRITES_AHEAD = 16;

  // Outcomes that a response may have
  localparam int MUST_OKAY   = 0;
  localparam int MUST_SLVERR = 1;
  localparam int MAY_EITHER  = 2;

  typedef logic [511:0] line_data_t;
  typedef logic [63:0]  line_mask_t;
  typedef logic [41:0]  line_addr_t;

  // Pseudo-random numbers
  // The bench keeps its own generator so that a run repeats exactly from its
  // seed, whatever the simulator does with $urandom.
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void seed_random(int unsigned seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'hBF58_476D_1CE4_E5B9);
    if (random_state == 0) random_state = 1;
  endfunction

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) return low;
    return low + int'(random32() % unsigned'(high - low + 1));
  endfunction

  function automatic bit random_chance(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  function automatic logic [255:0] random_beat();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) value[32*i +: 32] = random32();
    return value;
  endfunction

  // Memory contents of a line that no write has touched
  function automatic line_data_t initial_line(line_addr_t line);
    line_data_t value;
    longint unsigned mix;
    mix = {22'd0, line} ^ 64'hD6E8_FEB8_6659_FD93;
    for (int i = 0; i < 8; i++) begin
      mix ^= mix >> 31;
      mix *= 64'h7FB5_D329_728E_A185;
      mix ^= mix >> 27;
      mix += 64'h9E37_79B9_7F4A_7C15;
      value[64*i +: 64] = mix;
    end
    return value;
  endfunction

  function automatic line_data_t merge_line(line_data_t base, line_data_t data, line_mask_t mask);
    for (int i = 0; i < 64; i++)
      if (mask[i]) base[8*i +: 8] = data[8*i +: 8];
    return base;
  endfunction

  // One AXI4 request and everything that the bench learns about it
  class axi_txn;
    static int unsigned next_serial = 0;
    int unsigned serial;

    bit          is_write;
    logic [7:0]  id;
    logic [47:0] addr;
    logic [7:0]  len;
    logic [2:0]  size;
    logic [1:0]  burst;
    logic [3:0]  qos;
    logic [255:0] wdata[$];
    logic [31:0]  wstrb[$];
    int          w_delay;

    bit          legal;
    line_addr_t  line;
    line_data_t  data;
    line_mask_t  mask;

    bit          accepted;
    realtime     accept_time;
    bit          responded;
    realtime     response_time;
    logic [1:0]  resp;
    bit          cancelled;

    bit          mapped;
    bit          skipped;
    bit          cut_short;
    bit          overtaken;
    realtime     overtaken_time;
    axi_txn      overtaken_by;
    realtime     request_time;
    int          tag;
    bit          grant_sent;
    realtime     grant_time;
    bit          comp_data_sent;
    line_data_t  comp_data;
    bit          applied;
    bit          wrack_sent;
    realtime     wrack_time;

    function new();
      serial = next_serial++;
      w_delay = 0;
    endfunction

    function void prepare();
      legal = len == 8'd1 && size == 3'd5 && burst == 2'd1 && addr[5:0] == 6'd0;
      line = addr[47:6];
      data = '0;
      mask = '0;
      if (is_write && legal) begin
        data = {wdata[1], wdata[0]};
        mask = {wstrb[1], wstrb[0]};
      end
    endfunction

    function int vc_expected();
      return 2 * int'(qos[3]) + int'(is_write);
    endfunction

    function string describe();
      string text = $sformatf("%s #%0d id %0d addr %h len %0d size %0d burst %0d qos %0d",
                              is_write ? "write" : "read", serial, id, addr, len, size, burst, qos);
      if (mapped) text = {text, $sformatf(" (slot %0d)", tag)};
      return text;
    endfunction
  endclass

  // One link reset, as the bench sees it from outside
  class link_epoch;
    string   cause;
    realtime trigger;
    int      counted;
    bit      seen_align;
    realtime align_time;
    bit      bitset_sent;
    realtime bitset_time;
    bit      running;
    realtime running_time;
  endclass

  class cioa_model;
    int errors;
    int max_errors = 20;

    axi_txn all_txns[$];
    axi_txn read_queue[int][$];
    axi_txn write_queue[int][$];
    axi_txn line_history[line_addr_t][$];
    axi_txn waiting_for_request[$];
    axi_txn read_burst;
    int     read_beats;

    link_epoch epochs[$];
    realtime   rx_margin_ns = 80.0;
    realtime   request_floor;

    // Headers of different lines in one VC may leave out of decision order by a few
    // cycles, so a younger request of the set may lead an older one by this much.
    realtime   set_order_slack = 20.0;

    int reads_okay;
    int writes_okay;
    int responses_slverr;
    int illegal_count;

    function new();
      link_epoch first;
      first = new();
      first.cause = "power-on reset";
      first.trigger = 0.0;
      first.counted = 0;
      first.seen_align = 1;
      first.align_time = 0.0;
      epochs.push_back(first);
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= max_errors)
        $display("%0.3f ns: ERROR %s", $realtime, message);
    endfunction

    // Link reset history
    function void link_reset_trigger(string cause, realtime now, bit counted = 1);
      link_epoch epoch = new();
      epoch.cause = cause;
      epoch.trigger = now;
      epoch.counted = counted;
      epochs.push_back(epoch);
      $display("%0.3f ns: link reset started by %s", now, cause);
    endfunction

    // Causes that come close together may count once or twice, which the bench reads from
    // LINK_RESETS. The first epoch of the group then carries that count.
    function void recount(int first, int count);
      for (int e = first; e < epochs.size(); e++) epochs[e].counted = e == first ? count : 0;
    endfunction

    function link_epoch current_epoch();
      return epochs[$];
    endfunction

    function void adapter_align_seen(realtime pin_time);
      link_epoch epoch = epochs[$];
      if (!epoch.seen_align) begin
        epoch.seen_align = 1;
        epoch.align_time = pin_time;
      end
    endfunction

    function void partner_bitset_sent(realtime pin_time);
      link_epoch epoch = epochs[$];
      if (!epoch.bitset_sent) begin
        epoch.bitset_sent = 1;
        epoch.bitset_time = pin_time;
      end
    endfunction

    function void adapter_running_seen(realtime pin_time);
      link_epoch epoch = epochs[$];
      if (!epoch.running) begin
        epoch.running = 1;
        epoch.running_time = pin_time;
        $display("%0.3f ns: link running after %s", pin_time, epoch.cause);
      end
    endfunction

    // Requests that reach the home after a link-up belong to transactions taken after
    // the partner's first bit-set alignment flit reached the pins; older ones were dropped.
    function void partner_running(realtime now);
      link_epoch epoch = epochs[$];
      request_floor = epoch.bitset_sent ? epoch.bitset_time : epoch.trigger;
    endfunction

    function bit link_running();
      return epochs[$].running;
    endfunction

    function bit trigger_between(realtime from_time, realtime to_time);
      foreach (epochs[i])
        if (epochs[i].trigger > from_time && epochs[i].trigger <= to_time) return 1;
      return 0;
    endfunction

    // Class of the link state at one time: 0 running, 1 surely down, 2 unsure
    function int link_state_at(realtime when);
      link_epoch epoch;
      foreach (epochs[i])
        if (epochs[i].trigger <= when) epoch = epochs[i];
      if (epoch.running && when >= epoch.running_time) return 0;
      if (epoch.seen_align && when >= epoch.align_time && (!epoch.bitset_sent || when < epoch.bitset_time))
        return 1;
      return 2;
    endfunction

    function int expected_outcome(axi_txn txn, realtime now);
      int state;
      if (txn.skipped || txn.cut_short) return MUST_SLVERR;
      if (trigger_between(txn.accept_time, now)) return MAY_EITHER;
      state = link_state_at(txn.accept_time);
      if (state == 0) return MUST_OKAY;
      if (state == 1) return MUST_SLVERR;
      return MAY_EITHER;
    endfunction

    function bit may_be_dropped(axi_txn txn, realtime now);
      return txn.cancelled || trigger_between(txn.accept_time, now) || link_state_at(txn.accept_time) != 0;
    endfunction

    // AXI requests
    function void write_accepted(axi_txn txn, realtime now);
      txn.accepted = 1;
      txn.accept_time = now;
      txn.prepare();
      all_txns.push_back(txn);
      write_queue[txn.id].push_back(txn);
      if (txn.legal) begin
        line_history[txn.line].push_back(txn);
        waiting_for_request.push_back(txn);
      end else begin
        illegal_count++;
      end
    endfunction

    function void read_accepted(axi_txn txn, realtime now);
      txn.accepted = 1;
      txn.accept_time = now;
      txn.prepare();
      all_txns.push_back(txn);
      read_queue[txn.id].push_back(txn);
      if (txn.legal) begin
        line_history[txn.line].push_back(txn);
        waiting_for_request.push_back(txn);
      end else begin
        illegal_count++;
      end
    endfunction

    // Line value that a transaction must see: every applied write accepted
    // before it, and optionally a write accepted in the same cycle.
    function void expected_line(axi_txn txn, output line_data_t value_before, output line_data_t alternative,
                                output bit has_alternative);
      line_data_t value = initial_line(txn.line);
      axi_txn history[$] = line_history[txn.line];
      has_alternative = 0;
      alternative = value;
      foreach (history[i]) begin
        axi_txn other = history[i];
        if (other == txn) continue;
        if (!other.is_write || !other.applied) continue;
        if (other.accept_time < txn.accept_time)
          value = merge_line(value, other.data, other.mask);
        else if (other.accept_time == txn.accept_time) begin
          has_alternative = 1;
          alternative = merge_line(value, other.data, other.mask);
        end
      end
      value_before = value;
      if (!has_alternative) alternative = value;
    endfunction

    function bit line_value_allowed(axi_txn txn, line_data_t value);
      line_data_t value_before, alternative;
      bit has_alternative;
      expected_line(txn, value_before, alternative, has_alternative);
      return value === value_before || (has_alternative && value === alternative);
    endfunction

    function void show_line_history(line_addr_t line);
      axi_txn history[$];
      if (!line_history.exists(line)) return;
      history = line_history[line];
      foreach (history[i]) begin
        axi_txn txn = history[i];
        $display("    %s accepted %0.3f applied %0d resp %0d mask %h", txn.describe(), txn.accept_time, txn.applied,
                 txn.resp, txn.mask);
      end
    endfunction

    // Request seen by the home. Returns the transaction it belongs to.
    function axi_txn map_request(line_addr_t line, logic [3:0] op, int vc, int tag, realtime now);
      axi_txn found;
      bit want_write = op != OP_RDSHARED;
      int set = line[6:0];
      foreach (waiting_for_request[i]) begin
        axi_txn txn = waiting_for_request[i];
        if (txn.line == line && txn.is_write == want_write && txn.vc_expected() == vc &&
            txn.accept_time >= request_floor) begin
          found = txn;
          break;
        end
      end
      if (found == null) begin
        foreach (waiting_for_request[i]) begin
          axi_txn txn = waiting_for_request[i];
          if (txn.line == line && txn.is_write == want_write && txn.accept_time >= request_floor) begin
            found = txn;
            break;
          end
        end
      end
      if (found == null) begin
        fail($sformatf("home got op %0d for line %h (tag %0d, vc %0d) that no open AXI request asks for",
                       op, line, tag, vc));
        return null;
      end

      // Older requests to the same line, or to the same set on the same VC, must issue first
      for (int i = 0; i < waiting_for_request.size(); i++) begin
        axi_txn older = waiting_for_request[i];
        bit same_line, same_queue;
        if (older == found) break;
        if (older.accept_time >= found.accept_time) continue;
        same_line = older.line == line;
        same_queue = older.line[6:0] == set && older.vc_expected() == found.vc_expected();
        if (!same_line && !same_queue) continue;
        if (may_be_dropped(older, now)) begin
          older.skipped = 1;
          continue;
        end
        if (!same_line) begin
          if (!older.overtaken) begin
            older.overtaken = 1;
            older.overtaken_time = now;
            older.overtaken_by = found;
          end
          continue;
        end
        fail($sformatf("%s (taken %0.3f ns) issued ahead of older %s (taken %0.3f ns) to the same %s", found.describe(),
                       found.accept_time, older.describe(), older.accept_time,
                       same_line ? "line" : "set and VC"));
      end
      for (int i = waiting_for_request.size() - 1; i >= 0; i--) begin
        if (waiting_for_request[i] == found) waiting_for_request.delete(i);
        else if (waiting_for_request[i].skipped) waiting_for_request.delete(i);
      end

      if (found.is_write) begin
        logic [3:0] expected_op = &found.mask ? OP_MKOWN : OP_RDOWN;
        if (op != expected_op)
          fail($sformatf("%s came as op %0d, expected %0d", found.describe(), op, expected_op));
      end
      if (vc != found.vc_expected())
        fail($sformatf("%s came on VC %0d, expected %0d", found.describe(), vc, found.vc_expected()));
      if (found.overtaken && now - found.overtaken_time > set_order_slack)
        fail($sformatf("%s issued %0.1f ns after younger %s of its set and VC", found.describe(),
                       now - found.overtaken_time, found.overtaken_by.describe()));
      found.mapped = 1;
      found.request_time = now;
      found.tag = tag;
      return found;
    endfunction

    // Responses from the adapter
    function void write_response(logic [7:0] id, logic [1:0] resp, realtime now);
      axi_txn txn;
      int outcome;
      if (!write_queue.exists(id) || write_queue[id].size() == 0) begin
        fail($sformatf("B for ID %0d with no write open", id));
        return;
      end
      txn = write_queue[id].pop_front();
      txn.responded = 1;
      txn.response_time = now;
      txn.resp = resp;
      if (!txn.legal) begin
        if (resp != RESP_SLVERR) fail($sformatf("%s answered %0d, expected SLVERR", txn.describe(), resp));
        responses_slverr++;
        return;
      end
      outcome = expected_outcome(txn, now);
      if (resp == RESP_OKAY) begin
        writes_okay++;
        if (outcome == MUST_SLVERR)
          fail($sformatf("%s answered OKAY, expected SLVERR (link reset)", txn.describe()));
        if (!txn.grant_sent)
          fail($sformatf("%s answered OKAY before the home granted ownership", txn.describe()));
      end else if (resp == RESP_SLVERR) begin
        responses_slverr++;
        if (outcome == MUST_OKAY)
          fail($sformatf("%s answered SLVERR, expected OKAY", txn.describe()));
      end else begin
        fail($sformatf("%s answered with response %0d", txn.describe(), resp));
      end
    endfunction

    function void read_beat(logic [7:0] id, logic [255:0] data, logic [1:0] resp, bit last, realtime now);
      axi_txn txn;
      int beats;
      if (read_burst == null) begin
        if (!read_queue.exists(id) || read_queue[id].size() == 0) begin
          fail($sformatf("R beat for ID %0d with no read open", id));
          return;
        end
        read_burst = read_queue[id][0];
        read_beats = 0;
        read_burst.resp = resp;
      end else if (id != read_burst.id) begin
        fail($sformatf("R beat of ID %0d inside the burst of %s", id, read_burst.describe()));
        return;
      end
      txn = read_burst;
      beats = int'(txn.len) + 1;
      if (resp != txn.resp)
        fail($sformatf("%s changed its response within the burst", txn.describe()));
      if (last != (read_beats == beats - 1))
        fail($sformatf("%s rlast %0d on beat %0d of %0d", txn.describe(), last, read_beats, beats));
      if (!txn.legal) begin
        if (resp != RESP_SLVERR) fail($sformatf("%s beat %0d answered %0d, expected SLVERR", txn.describe(), read_beats, resp));
        if (data !== '0) fail($sformatf("%s beat %0d carries data, expected zero", txn.describe(), read_beats));
      end else if (resp == RESP_OKAY) begin
        logic [255:0] expected = txn.comp_data[256*read_beats +: 256];
        if (!txn.comp_data_sent)
          fail($sformatf("%s answered OKAY without CompData from the home", txn.describe()));
        else if (data !== expected)
          fail($sformatf("%s beat %0d data %h, expected %h", txn.describe(), read_beats, data, expected));
      end
      read_beats++;
      if (last || read_beats == beats) begin
        int outcome;
        void'(read_queue[id].pop_front());
        read_burst = null;
        txn.responded = 1;
        txn.response_time = now;
        if (!txn.legal) begin
          responses_slverr++;
          return;
        end
        outcome = expected_outcome(txn, now);
        if (txn.resp == RESP_OKAY) begin
          reads_okay++;
          if (outcome == MUST_SLVERR)
            fail($sformatf("%s answered OKAY, expected SLVERR (link reset)", txn.describe()));
          if (txn.comp_data_sent && !line_value_allowed(txn, txn.comp_data))
            fail($sformatf("%s returned a line that breaks the order of writes to it", txn.describe()));
        end else if (txn.resp == RESP_SLVERR) begin
          responses_slverr++;
          if (outcome == MUST_OKAY)
            fail($sformatf("%s answered SLVERR, expected OKAY", txn.describe()));
        end else begin
          fail($sformatf("%s answered with response %0d", txn.describe(), txn.resp));
        end
      end
    endfunction

    // Fabric reset: every open transaction is gone
    function void cancel_open(realtime now);
      int count;
      foreach (read_queue[id]) begin
        for (int i = 0; i < read_queue[id].size(); i++) read_queue[id][i].cancelled = 1;
        count += read_queue[id].size();
        read_queue[id].delete();
      end
      foreach (write_queue[id]) begin
        for (int i = 0; i < write_queue[id].size(); i++) write_queue[id][i].cancelled = 1;
        count += write_queue[id].size();
        write_queue[id].delete();
      end
      read_burst = null;
      $display("%0.3f ns: %0d open AXI transactions dropped by the fabric reset", now, count);
    endfunction

    function int open_count();
      int count;
      foreach (read_queue[id]) count += read_queue[id].size();
      foreach (write_queue[id]) count += write_queue[id].size();
      return count;
    endfunction

    // Writes that may have been lost at link reset, from epoch first to the latest
    function void lost_write_range(int first, output int low, output int high);
      low = 0;
      high = 0;
      foreach (all_txns[i]) begin
        axi_txn txn = all_txns[i];
        if (!txn.is_write || !txn.legal || !txn.grant_sent || !txn.responded || txn.resp != RESP_OKAY) continue;
        for (int e = 1; e < epochs.size(); e++) begin
          link_epoch epoch = epochs[e];
          realtime start_bound = epoch.seen_align ? epoch.align_time : $realtime;
          if (txn.grant_time >= start_bound) continue;
          if (txn.wrack_sent && txn.wrack_time < epoch.trigger - rx_margin_ns) break;
          if (e >= first) begin
            high++;
            if (txn.response_time < epoch.trigger && (!txn.wrack_sent || txn.wrack_time > start_bound))
              low++;
          end
          break;
        end
      end
    endfunction

    function int counted_resets(int first);
      int count;
      for (int e = first; e < epochs.size(); e++)
        count += epochs[e].counted;
      return count;
    endfunction

    // End of run
    function void final_check();
      int open = open_count();
      if (open != 0) begin
        fail($sformatf("%0d AXI transactions never completed", open));
        foreach (read_queue[id])
          for (int i = 0; i < read_queue[id].size(); i++) $display("  open %s", read_queue[id][i].describe());
        foreach (write_queue[id])
          for (int i = 0; i < write_queue[id].size(); i++) $display("  open %s", write_queue[id][i].describe());
      end
      foreach (all_txns[i]) begin
        axi_txn txn = all_txns[i];
        if (txn.is_write && txn.legal && txn.responded && txn.resp == RESP_OKAY && !txn.applied) begin
          bit lost = 0;
          for (int e = 1; e < epochs.size(); e++)
            if (epochs[e].trigger > txn.grant_time) lost = 1;
          if (!lost) fail($sformatf("%s had OKAY but its line never reached the home", txn.describe()));
        end
        if (txn.skipped && txn.responded && txn.resp == RESP_OKAY)
          fail($sformatf("%s was passed by a younger request and still answered OKAY", txn.describe()));
      end
      $display("model: %0d transactions, %0d reads OKAY, %0d writes OKAY, %0d SLVERR, %0d illegal, %0d link resets",
               all_txns.size(), reads_okay, writes_okay, responses_slverr, illegal_count, epochs.size() - 1);
    endfunction

    // Final contents of one line: every applied write in the order of acceptance
    function void check_memory_line(line_addr_t line, line_data_t held);
      line_data_t value = initial_line(line);
      if (line_history.exists(line)) begin
        axi_txn history[$] = line_history[line];
        foreach (history[i])
          if (history[i].is_write && history[i].applied) value = merge_line(value, history[i].data, history[i].mask);
      end
      if (held !== value)
        fail($sformatf("memory line %h holds %h, expected %h", line, held, value));
    endfunction
  endclass

endpackage
