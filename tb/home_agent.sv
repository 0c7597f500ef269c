// Home agent behind the link partner

package home_agent_pkg;
  import cioa_model_pkg::*;

  typedef enum int {LINE_REQUESTED, LINE_GRANTED, LINE_WRITTEN} line_state_t;

  typedef struct {
    axi_txn      txn;
    int          tag;
    logic [3:0]  op;
    line_state_t state;
    int          grant_id;
    int          writeback_tag;
  } line_record_t;

  typedef struct {
    logic [3:0] op;
    line_addr_t line;
    int         tag;
    realtime    ready;
    bit         held;
  } response_t;

  typedef struct {
    bit         valid;
    line_addr_t line;
    realtime    sent;
    int         wait_grant;
    realtime    bound;
  } snoop_t;

  class home_agent;
    cioa_model model;

    line_data_t   memory[line_addr_t];
    line_record_t lines[line_addr_t];
    response_t    responses[$];
    snoop_t       snoops[16];
    int           snoops_to_line[line_addr_t];
    line_addr_t   snoop_requests[$];
    realtime      snoop_request_bounds[$];
    bit           snoop_with_grant[line_addr_t];
    int           snoop_before_grant[line_addr_t];
    int           grant_after_snoop[line_addr_t];
    bit           early_grant[line_addr_t];
    bit           wracked_grants[int];
    int           next_grant_id = 1;
    line_addr_t   recent_lines[$];
    axi_txn       last_data_txns[$];

    // Credits
    int  available[4];
    int  freed[4];
    int  held_entries[4];
    bit  credit_hold[4];
    int  credits_queued[$];
    logic [63:0] raw_slots[$];

    bit  tag_busy[OUTSTANDING];
    bit  writeback_busy[512];
    bit  running;

    // Settings
    realtime latency_min = 60.0;
    realtime latency_max = 60.0;
    realtime wrack_min = 20.0;
    realtime wrack_max = 20.0;
    realtime line_latency[line_addr_t];
    bit      wrack_hold;
    bit      hold_answers;
    int      max_data_slots = 4;
    realtime snoop_interval = 0.0;
    realtime next_random_snoop;
    realtime tx_delay_ns = 4.0;
    bit      snoop_after_grants;
    realtime snoop_ahead_bound = 200.0;
    int      response_slot = -1;

    // Figures
    realtime writeback_times[$];
    realtime compdata_times[$];
    int      requests_seen;
    int      lowest_available[4] = '{32, 32, 32, 32};
    int      snoops_sent;
    int      snoops_answered;
    int      snoops_waited;

    function new(cioa_model model);
      this.model = model;
    endfunction

    // Written with if, not ?:, because Verilator 5.046 returns zeros from the
    // conditional form when the key is missing.
    function line_data_t read_line(line_addr_t line);
      line_data_t value;
      if (memory.exists(line)) value = memory[line];
      else value = initial_line(line);
      return value;
    endfunction

    function int snoops_outstanding();
      int count;
      foreach (snoops[i]) count += snoops[i].valid;
      return count;
    endfunction

    function int lines_held();
      return lines.num();
    endfunction

    function bit idle();
      return lines.num() == 0 && responses.size() == 0 && snoops_outstanding() == 0 && snoop_requests.size() == 0;
    endfunction

    // Link state
    function void link_up(realtime now);
      running = 1;
      for (int v = 0; v < 4; v++)
        repeat (4) credits_queued.push_back(v);
      next_random_snoop = now + snoop_interval;
    endfunction

    function void link_down(realtime now);
      running = 0;
      lines.delete();
      responses.delete();
      snoop_requests.delete();
      snoop_request_bounds.delete();
      snoops_to_line.delete();
      snoop_with_grant.delete();
      snoop_before_grant.delete();
      grant_after_snoop.delete();
      early_grant.delete();
      foreach (snoops[i]) snoops[i].valid = 0;
      credits_queued.delete();
      raw_slots.delete();
      for (int v = 0; v < 4; v++) begin
        available[v] = 0;
        freed[v] = 0;
        held_entries[v] = 0;
      end
      foreach (tag_busy[i]) tag_busy[i] = 0;
      foreach (writeback_busy[i]) writeback_busy[i] = 0;
    endfunction

    // Test controls
    function void hold_credits(int vc);
      credit_hold[vc] = 1;
    endfunction

    function void release_credits(int vc);
      credit_hold[vc] = 0;
      freed[vc] += held_entries[vc];
      held_entries[vc] = 0;
      while (freed[vc] >= 8) begin
        freed[vc] -= 8;
        credits_queued.push_back(vc);
      end
    endfunction

    // Queue one Credit of a held VC now, from the entries that it holds back
    function void send_held_credit(int vc);
      held_entries[vc] -= 8;
      credits_queued.push_back(vc);
    endfunction

    function void release_wracks(realtime now);
      wrack_hold = 0;
      foreach (responses[i])
        if (responses[i].held && responses[i].op == OP_WRACK) begin
          responses[i].held = 0;
          responses[i].ready = now;
        end
    endfunction

    // Send the first held answer from now on
    function bit release_answer(realtime now);
      foreach (responses[i])
        if (responses[i].held && responses[i].op != OP_WRACK) begin
          responses[i].held = 0;
          responses[i].ready = now;
          return 1;
        end
      return 0;
    endfunction

    function int answers_held();
      int count;
      foreach (responses[i]) count += responses[i].held && responses[i].op != OP_WRACK;
      return count;
    endfunction

    function void send_snoop(line_addr_t line, realtime bound = 0.0);
      snoop_requests.push_back(line);
      snoop_request_bounds.push_back(bound);
    endfunction

    function realtime pick_latency(line_addr_t line);
      if (line_latency.exists(line)) return line_latency[line];
      return latency_min + real'(random_range(0, int'(latency_max - latency_min)));
    endfunction

    // Messages from the adapter
    function void receive_request(logic [63:0] word, realtime pin_time);
      logic [3:0] op = word[63:60];
      int vc = word[59:58];
      int tag = word[57:49];
      line_addr_t line = word[41:0];
      int in_set;
      axi_txn txn;
      line_record_t record;
      response_t response;

      requests_seen++;
      if (word[48:42] != 0) model.fail($sformatf("request %h has bits 48:42 set", word));
      if ((op == OP_RDSHARED) == vc[0])
        model.fail($sformatf("op %0d sent on VC %0d", op, vc));
      if (available[vc] <= 0)
        model.fail($sformatf("request %h on VC %0d without a credit entry", word, vc));
      available[vc]--;
      if (available[vc] < lowest_available[vc]) lowest_available[vc] = available[vc];
      if (credit_hold[vc]) held_entries[vc]++;
      else begin
        freed[vc]++;
        if (freed[vc] == 8) begin
          freed[vc] = 0;
          credits_queued.push_back(vc);
        end
      end
      if (tag >= OUTSTANDING) begin
        model.fail($sformatf("request tag %0d is not a slot", tag));
        tag = tag % OUTSTANDING;
      end
      if (tag_busy[tag]) model.fail($sformatf("request tag %0d reused before its response", tag));
      tag_busy[tag] = 1;
      if (lines.exists(line))
        model.fail($sformatf("request op %0d for line %h, which the adapter already holds", op, line));
      foreach (lines[held])
        if (held[6:0] == line[6:0]) in_set++;
      if (in_set >= 4) model.fail($sformatf("fifth line of set %0d requested (line %h)", line[6:0], line));

      txn = model.map_request(line, op, vc, tag, pin_time);
      record.txn = txn;
      record.tag = tag;
      record.op = op;
      record.state = LINE_REQUESTED;
      lines[line] = record;

      response.op = op == OP_MKOWN ? OP_COMPOWN : OP_COMPDATA;
      response.line = line;
      response.tag = tag;
      response.ready = pin_time + pick_latency(line) - tx_delay_ns;
      response.held = hold_answers;
      hold_answers = 0;
      responses.push_back(response);
      recent_lines.push_back(line);
      if (recent_lines.size() > 64) void'(recent_lines.pop_front());
    endfunction

    function void receive_writeback(logic [63:0] word, line_data_t data, realtime pin_time);
      int tag = word[57:49];
      line_addr_t line = word[41:0];
      line_record_t record;
      line_data_t expected;
      response_t response;

      writeback_times.push_back(pin_time);
      if (word[48:42] != 0) model.fail($sformatf("WrBack %h has bits 48:42 set", word));
      if (tag[6:0] != line[6:0])
        model.fail($sformatf("WrBack tag %0d is not an entry of set %0d", tag, line[6:0]));
      if (writeback_busy[tag]) model.fail($sformatf("WrBack tag %0d reused before its WrAck", tag));
      if (!lines.exists(line) || lines[line].state != LINE_GRANTED) begin
        model.fail($sformatf("WrBack for line %h, which the home has not granted", line));
        memory[line] = data;
        return;
      end
      record = lines[line];
      if (record.txn != null) begin
        if (&record.txn.mask) expected = record.txn.data;
        else expected = merge_line(record.txn.comp_data, record.txn.data, record.txn.mask);
        if (data !== expected)
          model.fail($sformatf("WrBack of %s carries %h, expected %h", record.txn.describe(), data, expected));
        record.txn.applied = 1;
      end
      memory[line] = data;
      writeback_busy[tag] = 1;
      record.state = LINE_WRITTEN;
      record.writeback_tag = tag;
      lines[line] = record;

      response.op = OP_WRACK;
      response.line = line;
      response.tag = tag;
      response.ready = pin_time + wrack_min + real'(random_range(0, int'(wrack_max - wrack_min))) - tx_delay_ns;
      response.held = wrack_hold;
      responses.push_back(response);
    endfunction

    function void receive_snoop_response(logic [63:0] word, realtime pin_time);
      int tag = word[52:49];
      line_addr_t line = word[41:0];
      snoops_answered++;
      if (word[57:53] != 0 || word[48:42] != 0) model.fail($sformatf("SnpResp %h has reserved bits set", word));
      if (!snoops[tag].valid) begin
        model.fail($sformatf("SnpResp with tag %0d, which has no snoop outstanding", tag));
        return;
      end
      if (snoops[tag].line != line)
        model.fail($sformatf("SnpResp tag %0d for line %h, snoop was for %h", tag, line, snoops[tag].line));
      if (snoops[tag].wait_grant != 0 && !wracked_grants.exists(snoops[tag].wait_grant))
        model.fail($sformatf("SnpResp for owned line %h before its WrAck was sent", line));
      if (snoops[tag].bound > 0.0 && pin_time - snoops[tag].sent > snoops[tag].bound)
        model.fail($sformatf("SnpResp for line %h took %0.1f ns, more than %0.1f", line,
                             pin_time - snoops[tag].sent, snoops[tag].bound));
      if (snoops[tag].wait_grant != 0) snoops_waited++;
      snoops[tag].valid = 0;
      snoops_to_line[snoops[tag].line]--;
      if (snoops_to_line[snoops[tag].line] == 0) snoops_to_line.delete(snoops[tag].line);
    endfunction

    // Slots of one header flit toward the adapter
    function bit withheld(response_t response);
      return response.op != OP_WRACK && snoops_to_line.exists(response.line) && !early_grant.exists(response.line);
    endfunction

    function logic [63:0] slot_word(logic [3:0] op, int vc, int tag, line_addr_t line);
      return {op, 2'(vc), 9'(tag), 7'd0, line};
    endfunction

    function bit snoop_tag_free(output int tag);
      foreach (snoops[i])
        if (!snoops[i].valid) begin
          tag = i;
          return 1;
        end
      return 0;
    endfunction

    function logic [63:0] make_snoop(line_addr_t line, int tag, realtime now, realtime bound);
      snoops[tag].valid = 1;
      snoops[tag].line = line;
      snoops[tag].sent = now + tx_delay_ns;
      snoops[tag].bound = bound;
      snoops[tag].wait_grant = 0;
      if (lines.exists(line) && lines[line].state != LINE_REQUESTED)
        snoops[tag].wait_grant = lines[line].grant_id;
      if (snoops_to_line.exists(line)) snoops_to_line[line]++;
      else snoops_to_line[line] = 1;
      snoops_sent++;
      return slot_word(OP_SNOOP, 0, tag, line);
    endfunction

    function logic [63:0] send_response(response_t response, realtime now, output line_data_t data);
      line_record_t record = lines[response.line];
      realtime pin_time = now + tx_delay_ns;
      data = '0;
      if (response.op == OP_WRACK) begin
        if (record.txn != null) begin
          record.txn.wrack_sent = 1;
          record.txn.wrack_time = pin_time;
        end
        wracked_grants[record.grant_id] = 1;
        writeback_busy[response.tag] = 0;
        lines.delete(response.line);
        return slot_word(OP_WRACK, 0, response.tag, response.line);
      end

      tag_busy[response.tag] = 0;
      early_grant.delete(response.line);
      if (response.op == OP_COMPDATA) begin
        data = read_line(response.line);
        compdata_times.push_back(pin_time);
        if (record.txn != null) begin
          if (!model.line_value_allowed(record.txn, data)) begin
            model.fail($sformatf("memory line %h, served to %s, misses the writes ordered before it",
                                 response.line, record.txn.describe()));
            if (model.errors <= model.max_errors) model.show_line_history(response.line);
          end
          record.txn.comp_data = data;
          record.txn.comp_data_sent = 1;
          last_data_txns.push_back(record.txn);
        end
      end
      if (record.op == OP_RDSHARED) begin
        lines.delete(response.line);
      end else begin
        record.state = LINE_GRANTED;
        record.grant_id = next_grant_id++;
        if (record.txn != null) begin
          record.txn.grant_sent = 1;
          record.txn.grant_time = pin_time;
        end
        lines[response.line] = record;
      end
      return slot_word(response.op, 0, response.tag, response.line);
    endfunction

    function void random_snoop(realtime now);
      line_addr_t line;
      if (snoop_interval <= 0.0 || now < next_random_snoop) return;
      next_random_snoop = now + snoop_interval * real'(random_range(50, 150)) / 100.0;
      if (recent_lines.size() == 0) return;
      line = recent_lines[random_range(0, recent_lines.size() - 1)];
      if (random_chance(20)) line ^= 42'(random_range(1, 3) << 7);
      send_snoop(line);
    endfunction

    // Returns the number of slots filled; data[i] is valid where has_data[i] is set
    function int fill_header(realtime now, output logic [63:0] slots[4], output line_data_t data[4],
                             output bit has_data[4]);
      int count, data_slots, tag;
      bit responded_here;
      for (int i = 0; i < 4; i++) begin
        slots[i] = '0;
        data[i] = '0;
        has_data[i] = 0;
      end
      last_data_txns.delete();
      if (!running) return 0;
      random_snoop(now);

      while (count < 4 && raw_slots.size() > 0) slots[count++] = raw_slots.pop_front();

      while (count < 4 && credits_queued.size() > 0) begin
        int vc = credits_queued.pop_front();
        available[vc] += 8;
        slots[count++] = slot_word(OP_CREDIT, vc, 0, '0);
      end

      for (int i = 0; i < responses.size() && count < 4; ) begin
        response_t response = responses[i];
        bit grant;
        if (response.held || response.ready > now || withheld(response) ||
            (response.op == OP_COMPDATA && data_slots >= max_data_slots)) begin
          i++;
          continue;
        end

        // One response a flit, in the slot asked for, when a test pins the slot
        if (response_slot >= 0 && (responded_here || count > response_slot)) begin
          i++;
          continue;
        end
        grant = response.op == OP_COMPOWN || (response.op == OP_COMPDATA && lines[response.line].op == OP_RDOWN);

        // Send the snoop now and its line's grant a few flits later, while the snoop may still
        // wait for its lookup
        if (grant && grant_after_snoop.exists(response.line) && snoop_tag_free(tag)) begin
          slots[count++] = make_snoop(response.line, tag, now, snoop_ahead_bound);
          responses[i].ready = now + real'(grant_after_snoop[response.line]);
          grant_after_snoop.delete(response.line);
          early_grant[response.line] = 1;
          i++;
          continue;
        end
        responses.delete(i);

        // Put the snoop ahead of the grant, in the slot asked for if it is still free. Empty
        // slots fill the gap. The line is only requested there, so the snoop must not wait.
        if (grant && count < 3 && snoop_before_grant.exists(response.line) && snoop_tag_free(tag)) begin
          while (count < snoop_before_grant[response.line] && count < 2) count++;
          slots[count++] = make_snoop(response.line, tag, now, snoop_ahead_bound);
          snoop_before_grant.delete(response.line);
        end
        while (count < response_slot) count++;
        responded_here = 1;
        slots[count] = send_response(response, now, data[count]);
        has_data[count] = response.op == OP_COMPDATA;
        data_slots += has_data[count];
        count++;
        if (grant && count < 4 && (snoop_after_grants || snoop_with_grant.exists(response.line)) &&
            snoop_tag_free(tag)) begin
          snoop_with_grant.delete(response.line);
          slots[count++] = make_snoop(response.line, tag, now, 0.0);
        end
      end

      while (count < 4 && snoop_requests.size() > 0 && snoop_tag_free(tag)) begin
        line_addr_t line = snoop_requests.pop_front();
        realtime bound = snoop_request_bounds.pop_front();
        slots[count++] = make_snoop(line, tag, now, bound);
      end
      return count;
    endfunction

    // Entries of each VC's counter that the adapter must hold when nothing is in flight
    function logic [31:0] expected_credits();
      logic [31:0] value = '0;
      for (int v = 0; v < 4; v++) value[8*v +: 6] = 6'(available[v]);
      return value;
    endfunction

    function void final_check();
      if (lines.num() != 0) model.fail($sformatf("home still holds %0d lines at the end", lines.num()));
      if (responses.size() != 0) model.fail($sformatf("home still has %0d responses to send", responses.size()));
      if (snoops_outstanding() != 0) model.fail($sformatf("%0d snoops never answered", snoops_outstanding()));
      foreach (model.line_history[line]) model.check_memory_line(line, read_line(line));
      foreach (memory[line])
        if (!model.line_history.exists(line)) model.check_memory_line(line, memory[line]);
      $display("home: %0d requests, %0d WrBacks, %0d CompData, %0d snoops sent, %0d answered (%0d after WrAck)",
               requests_seen, writeback_times.size(), compdata_times.size(), snoops_sent, snoops_answered,
               snoops_waited);
    endfunction
  endclass

endpackage
