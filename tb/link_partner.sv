// Link partner at the lane pins

module link_partner
  import cioa_model_pkg::*;
  import home_agent_pkg::*;
(
  output logic [3:0]   rx_clk,
  output logic [127:0] rx_data,
  output logic         tx_clk,
  input  logic [3:0]   tx_fwd_clk,
  input  logic [127:0] tx_data
);

  typedef enum int {PARTNER_RESET, PARTNER_RUN} partner_state_t;

  cioa_model model;
  home_agent home;
  bit        configured;

  // Settings, fixed before configured is set
  int      tx_delay_flits = 4;
  int      rx_delay_flits = 4;
  realtime lane_phase[4] = '{0.130, 0.410, 0.770, 0.290};
  int      wander_ps[4] = '{2, 1, 3, 2};
  int      wander_cycles[4] = '{150, 230, 90, 170};
  realtime tx_clock_phase = 0.210;
  int      lane_skew_words[4] = '{0, 0, 0, 0};

  bit      trace;

  // Header flits while running, logged for the stream tests: the pin time and
  // the number of slots of each kind
  typedef struct {
    realtime pin_time;
    int      wrbacks;
    int      requests;
    int      responses;
    int      empty;
  } header_record_t;

  bit             log_headers;
  header_record_t header_log[$];

  // Link state
  partner_state_t state = PARTNER_RESET;
  bit       receiver_aligned;
  bit       sent_bitset;
  bit       seen_bitset;
  bit       trusted;
  int       clear_flits_left = 4;
  int       sent_since_entry;
  bit       echo_valid;
  logic [7:0] echo = '0;
  realtime  entry_time;
  int       adapter_aligns;
  bit       sequence_restart;
  bit       hold_alignment;
  bit       hold_bitset;
  int       restart_after_bitset;
  int       bitset_flits;
  bit       restart_pending;
  bit       restart_on_entry_echo;
  bit       adapter_entry_seen;
  logic [7:0] entry_search_from = '0;
  logic [7:0] restart_sequence = '0;
  bit       restart_watch;
  bit       restart_echoed;
  bit       adapter_bit_known;
  bit       adapter_bit;
  bit       adapter_bit_raised;
  int       withdrawn_acknowledgements;
  logic [7:0] align_sequence = '0;
  logic [7:0] entry_sequence = '0;
  bit       watch_echo;
  int       first_echo = -1;
  realtime  first_align_pin_time;
  bit       first_align_sent;
  bit       adapter_reset_expected;
  bit       unexpected_reset;
  bit       adapter_seen_running;
  int       entries;
  int       run_starts;

  // Injections
  bit       inject_reset;
  event     produced;
  bit       cut_armed;
  bit       cut_active;
  int       cut_after;
  int       cut_data_sent;
  bit       inject_partial_align;
  bit       inject_lookalike;
  realtime  lookalike_time;
  int       lookalike_group;
  logic [63:0] lookalike_word;

  // A held answer of the home, sent this many lane clocks ahead of the own first
  // alignment flit
  int       answer_lead;
  bit       answer_sent;
  realtime  answer_pin_time;
  realtime  answer_ahead;

  // Checks on the adapter's transmit side
  bit       expect_reset_words;
  bit       expect_align_words;
  bit       have_last_align;
  logic [7:0] last_align_sequence = '0;
  longint   flit_index;

  // Toward the adapter
  logic [63:0]  lane_queue[4][$];
  logic [255:0] tx_sequence[$];

  // From the adapter
  logic [63:0]  sample_queue[4][$];
  longint       stamp_queue[4][$];
  logic [255:0] rx_flits[$];
  realtime      rx_flit_times[$];
  realtime      receive_time;
  longint       tx_cycle;
  int           data_expected;
  logic [63:0]  pending_header[4] = '{default: '0};
  line_data_t   pending_data[4];
  int           pending_slots[$];
  int           pending_filled;
  realtime      pending_time;
  bit           pending_commit;

  function automatic logic [63:0] align_word(bit received, logic [7:0] sequence_number, bit echo_set = 0,
                                             logic [7:0] echo_number = '0);
    return {OP_ALIGN, ALIGN_MARK, received, sequence_number, echo_set, echo_number, 30'd0};
  endfunction

  function automatic bit is_align_word(logic [63:0] word);
    return word[63:60] == OP_ALIGN && word[59:48] == ALIGN_MARK && word[29:0] == 0;
  endfunction

  // An alignment flit of the adapter is current when its echo names one of the partner's
  // alignment flits sent since the partner's last entry
  function automatic bit is_current(logic [63:0] word);
    logic [7:0] age = align_sequence - word[37:30];
    return word[38] && age != 0 && int'(age) <= sent_since_entry;
  endfunction

  // Earliest pin time of a flit produced now
  function automatic realtime pin_delay();
    return real'(tx_delay_flits) - 1.0;
  endfunction

  // Link reset of the partner's own side
  function automatic void enter_reset(bit aligned, realtime now);
    state = PARTNER_RESET;
    entries++;
    receiver_aligned = aligned && !hold_alignment;
    sent_bitset = 0;
    seen_bitset = 0;
    first_align_sent = 0;
    adapter_seen_running = 0;
    trusted = 0;
    clear_flits_left = 4;
    sent_since_entry = 0;
    echo_valid = 0;
    echo = '0;
    restart_watch = 0;
    entry_sequence = align_sequence;
    entry_time = now;
    adapter_aligns = aligned;
    data_expected = 0;
    pending_commit = 0;
    pending_slots.delete();
    home.link_down(now);
  endfunction

  function automatic void try_run(realtime now);
    if (state == PARTNER_RESET && sent_bitset && seen_bitset && !restart_pending) begin
      state = PARTNER_RUN;
      run_starts++;
      model.partner_running(now);
      home.link_up(now);
      $display("%0.3f ns: partner running", now);
    end
  endfunction

  function automatic void start_partner_reset(string cause, realtime now);
    model.link_reset_trigger(cause, now);
    unexpected_reset = 0;
    enter_reset(0, now);
  endfunction

  function automatic longint picoseconds(realtime value);
    return longint'(value * 1000.0);
  endfunction

  // Lane clocks from now to the own first alignment flit, once the adapter's entry flit is in
  // the receive path, or -1. The receive path runs a lane clock after its last run and takes
  // the flit at its first run past the link delay; the partner then answers with an alignment
  // flit at its next lane clock, unless a line still has data flits to send.
  function automatic int clocks_to_entry(realtime now);
    foreach (rx_flits[i]) begin
      logic [63:0] word = rx_flits[i][63:0];
      if (rx_flits[i] == {4{word}} && is_align_word(word) && !word[47]) begin
        longint due = picoseconds(rx_flit_times[i]) + 1000 * longint'(rx_delay_flits);
        longint last = picoseconds(receive_time);
        longint entry = last + (due - last + 999) / 1000 * 1000;
        return int'((entry - picoseconds(now)) / 1000) + 1;
      end
    end
    return -1;
  endfunction

  // One flit toward the adapter each lane clock
  function automatic void produce_flit(realtime now);
    logic [255:0] flit = '0;
    logic [63:0]  slots[4];
    line_data_t   data[4];
    bit           has_data[4];
    bit           done = 0;

    // Cut a CompData short with alignment flits
    if (cut_active && (cut_data_sent == cut_after || (cut_after < 0 && tx_sequence.size() == 0))) begin
      cut_active = 0;
      tx_sequence.delete();
      foreach (home.last_data_txns[i]) home.last_data_txns[i].cut_short = 1;
      start_partner_reset("alignment flits cutting a CompData short", now);
    end

    // Restart the own handshake after the last flit with the bit set. The adapter's flits
    // in flight still carry its bit from before, so the check of its entry flits is skipped.
    if (restart_pending) begin
      restart_pending = 0;
      start_partner_reset("the partner restarting its handshake after its acknowledged flit", now);
      adapter_aligns = 4;
      restart_sequence = align_sequence;
      restart_watch = 1;
      restart_echoed = 0;
    end

    if (tx_sequence.size() > 0) begin
      flit = tx_sequence.pop_front();
      if (cut_active) cut_data_sent++;
      done = 1;
    end else if (state == PARTNER_RUN && inject_reset) begin
      inject_reset = 0;
      start_partner_reset("an alignment flit with the bit clear from the partner", now);
    end

    if (!done && state == PARTNER_RESET) begin
      bit received;
      received = receiver_aligned && trusted && !hold_alignment && !hold_bitset && clear_flits_left == 0;
      if (clear_flits_left > 0) clear_flits_left--;
      if (hold_alignment) begin
        echo_valid = 0;
        echo = '0;
      end
      flit = {4{align_word(received, align_sequence, echo_valid, echo)}};
      align_sequence++;
      if (sent_since_entry < 255) sent_since_entry++;
      if (!first_align_sent) begin
        first_align_sent = 1;
        first_align_pin_time = now + pin_delay();
        if (answer_sent && answer_ahead < 0.0) answer_ahead = first_align_pin_time - answer_pin_time;
      end
      if (received) begin
        if (!sent_bitset) model.partner_bitset_sent(now + pin_delay());
        sent_bitset = 1;
        if (restart_after_bitset > 0) begin
          bitset_flits++;
          if (bitset_flits == restart_after_bitset) begin
            restart_after_bitset = 0;
            restart_pending = 1;
          end
        end
        if (restart_on_entry_echo && adapter_entry_seen && echo_valid) begin
          restart_on_entry_echo = 0;
          restart_pending = 1;
        end
      end
      done = 1;
    end

    if (!done) begin
      bit released;

      // Release the held answer at its lead
      if (answer_lead > 0 && clocks_to_entry(now) == answer_lead) released = home.release_answer(now);

      void'(home.fill_header(now, slots, data, has_data));
      if (released && (has_data[0] || has_data[1] || has_data[2] || has_data[3])) begin
        $display("%0.3f ns: partner sends the held CompData %0d lane clocks ahead of its first alignment flit",
                 now, answer_lead);
        answer_lead = 0;
        answer_sent = 1;
        answer_pin_time = now + pin_delay();
      end
      if (inject_partial_align) begin
        inject_partial_align = 0;
        slots[0] = align_word(0, 8'd0);
        slots[1] = align_word(0, 8'd0);
      end
      flit = {slots[3], slots[2], slots[1], slots[0]};
      for (int i = 0; i < 4; i++)
        if (has_data[i]) begin
          tx_sequence.push_back(data[i][255:0]);
          tx_sequence.push_back(data[i][511:256]);
        end
      if (cut_armed && tx_sequence.size() > 0) begin
        cut_armed = 0;
        cut_active = 1;
        cut_data_sent = 0;
      end
    end

    // Put a word that starts like an Align word into one group of one running flit
    if (inject_lookalike && now >= lookalike_time) begin
      inject_lookalike = 0;
      if (state != PARTNER_RUN)
        model.fail("the look-alike word fell into the partner's link reset");
      flit[64*lookalike_group +: 64] = lookalike_word;
      $display("%0.3f ns: partner sends %h in group %0d", now, lookalike_word, lookalike_group);
    end

    for (int g = 0; g < 4; g++) lane_queue[g].push_back(flit[64*g +: 64]);
    if (trace) $display("%0.3f ns: partner sends %h", now, flit);
    try_run(now);
    -> produced;
  endfunction

  // Producer at the partner's own 1.0 GHz
  initial begin
    wait (configured);
    for (int g = 0; g < 4; g++)
      repeat (lane_skew_words[g]) lane_queue[g].push_back('0);
    for (int i = 0; i < tx_delay_flits; i++) produce_flit($realtime);
    forever begin
      #1.0;
      produce_flit($realtime);
    end
  end

  // Lane groups toward the adapter, each on its own clock
  for (genvar g = 0; g < 4; g++) begin : lane_out
    logic        lane_clock = 0;
    logic [31:0] lane_pins = '0;
    assign rx_clk[g] = lane_clock;
    assign rx_data[32*g +: 32] = lane_pins;

    initial begin
      static int cycle = 0;
      int step;
      wait (configured);
      #(lane_phase[g]);
      forever begin
        automatic logic [63:0] word = '0;
        if (lane_queue[g].size() == 0) model.fail($sformatf("partner lane %0d ran dry", g));
        else word = lane_queue[g].pop_front();
        step = ((cycle / wander_cycles[g]) % 2 == 0) ? wander_ps[g] : -wander_ps[g];
        cycle++;
        lane_pins = word[31:0];
        #0.250;
        lane_clock = 1;
        #0.250;
        lane_pins = word[63:32];
        #0.250;
        lane_clock = 0;
        #(0.250 + real'(step) / 1000.0);
      end
    end
  end

  // Transmit clock toward the adapter
  initial begin
    tx_clk = 0;
    #(tx_clock_phase);
    forever #0.5 tx_clk = ~tx_clk;
  end

  always @(posedge tx_clk) tx_cycle++;

  // The pins count from the restart of the transmit lanes after power-on. Until then
  // the launch flops hold their power-up state, so a forwarded clock can show one
  // edge more than another group's and pair the groups a word apart. Each group
  // starts at the first rising edge that follows the restart pause.
  bit transmit_released;
  bit group_started[4];
  bit judging;

  // Lane groups from the adapter, sampled a quarter period after each forwarded edge
  for (genvar g = 0; g < 4; g++) begin : lane_in
    initial begin
      logic [31:0] low;
      logic [63:0] word;
      longint      stamp;
      realtime     last_rise = 0.0;
      bit          first_word;
      forever begin
        @(posedge tx_fwd_clk[g]);
        if (transmit_released && !group_started[g] && $realtime - last_rise > 1.5) begin
          group_started[g] = 1;
          first_word = 1;
          if (group_started[0] && group_started[1] && group_started[2] && group_started[3]) begin
            judging = 1;
            $display("%0.3f ns: transmit lanes restarted, judging the pins", $realtime);
          end
        end
        last_rise = $realtime;
        #0.250;
        low = tx_data[32*g +: 32];
        stamp = tx_cycle;
        @(negedge tx_fwd_clk[g]);
        #0.250;
        word = {tx_data[32*g +: 32], low};
        if (group_started[g]) begin
          if (first_word && word !== align_word(0, 8'd0))
            model.fail($sformatf("group %0d restarted with %h, expected Align with sequence 0", g, word));
          first_word = 0;
          sample_queue[g].push_back(word);
          stamp_queue[g].push_back(stamp);
          assemble_flits();
        end
      end
    end
  end

  // Check that every group restarts soon after the release
  initial begin
    wait (transmit_released);
    repeat (8) @(posedge tx_clk);
    for (int g = 0; g < 4; g++)
      if (!group_started[g])
        model.fail($sformatf("tx_fwd_clk[%0d] showed no restart pause within 8 lane clocks of the release", g));
  end

  function automatic void assemble_flits();
    while (sample_queue[0].size() > 0 && sample_queue[1].size() > 0 &&
           sample_queue[2].size() > 0 && sample_queue[3].size() > 0) begin
      logic [255:0] flit;
      longint stamp = stamp_queue[0][0];
      for (int g = 0; g < 4; g++) begin
        if (judging && stamp_queue[g][0] != stamp)
          model.fail($sformatf("adapter group %0d sent its word in lane clock %0d, group 0 in %0d",
                               g, stamp_queue[g][0], stamp));
        flit[64*g +: 64] = sample_queue[g].pop_front();
        void'(stamp_queue[g].pop_front());
      end
      if (judging) check_pins(flit);
      rx_flits.push_back(flit);
      rx_flit_times.push_back($realtime);
    end
  endfunction

  function automatic void check_pins(logic [255:0] flit);
    for (int g = 0; g < 4; g++) begin
      logic [63:0] word = flit[64*g +: 64];
      if (expect_reset_words && word !== align_word(0, 8'd0))
        model.fail($sformatf("group %0d sent %h in transmit reset, expected Align with sequence 0", g, word));
      if (expect_align_words && !is_align_word(word))
        model.fail($sformatf("group %0d sent %h in core reset, expected an Align word", g, word));
    end
  endfunction

  // Protocol side, after the link delay
  initial begin
    forever begin
      @(posedge tx_clk);
      #0.600;
      receive_time = $realtime;
      while (rx_flits.size() > 0 && rx_flit_times[0] + real'(rx_delay_flits) <= $realtime) begin
        automatic logic [255:0] flit = rx_flits.pop_front();
        automatic realtime pin_time = rx_flit_times.pop_front();
        receive_flit(flit, pin_time);
      end
    end
  end

  // Numbers count up by one for each alignment flit and go on across link resets. The
  // words of a transmit reset (number 0, bit clear) stand apart, and a core or transmit
  // reset may restart the count.
  function automatic void check_align_sequence(logic [63:0] word);
    bit received = word[47];
    logic [7:0] number = word[46:39];
    bit in_order = have_last_align && number == last_align_sequence + 8'd1;
    if (!in_order && number == 0 && !received) return;
    if (have_last_align && !sequence_restart && !in_order)
      model.fail($sformatf("adapter alignment sequence %0d after %0d", number, last_align_sequence));
    have_last_align = 1;
    sequence_restart = 0;
    last_align_sequence = number;
  endfunction

  // After each entry into link reset the adapter's first four alignment flits carry the bit clear
  function automatic void check_adapter_entry(logic [63:0] word);
    if (adapter_seen_running && state == PARTNER_RUN && adapter_aligns >= 4) adapter_aligns = 0;
    if (adapter_aligns < 4 && word[47])
      model.fail($sformatf("adapter alignment flit %0d after its entry has the bit set", adapter_aligns));
    adapter_aligns++;
  endfunction

  // Count the acknowledgements that the adapter gives and withdraws again at the pins
  function automatic void track_adapter_bit(bit value);
    if (adapter_bit_known && value != adapter_bit) begin
      if (value) adapter_bit_raised = 1;
      else if (adapter_bit_raised) begin
        withdrawn_acknowledgements++;
        adapter_bit_raised = 0;
      end
    end
    adapter_bit = value;
    adapter_bit_known = 1;
  endfunction

  // Keep the number of the last alignment flit taken, to send back as the echo
  function automatic void take_echo(logic [63:0] word);
    if (receiver_aligned && !hold_alignment) begin
      echo_valid = 1;
      echo = word[46:39];
    end
  endfunction

  function automatic void receive_flit(logic [255:0] flit, realtime pin_time);
    logic [63:0] words[4];
    bit all_align, any_align;
    int data_slots;

    flit_index++;
    if (trace) $display("%0.3f ns: partner gets %h (pins %0.3f)", $realtime, flit, pin_time);
    for (int g = 0; g < 4; g++) words[g] = flit[64*g +: 64];
    all_align = 1;
    any_align = 0;
    for (int g = 0; g < 4; g++) begin
      all_align &= is_align_word(words[g]) && words[g] == words[0];
      any_align |= words[g][63:60] == OP_ALIGN;
    end

    if (all_align) begin
      check_adapter_entry(words[0]);
      track_adapter_bit(words[0][47]);
    end
    if (state == PARTNER_RESET) begin
      if (all_align) begin
        check_align_sequence(words[0]);
        if (pin_time >= model.current_epoch().trigger) model.adapter_align_seen(pin_time);
        if (!hold_alignment) receiver_aligned = 1;
        if (receiver_aligned && is_current(words[0])) trusted = 1;
        if (receiver_aligned && !hold_alignment && !words[0][47]) seen_bitset = 0;

        // Note the adapter's entry and the echo of the own restart for the tests
        if (receiver_aligned && !words[0][38] && words[0][46:39] - entry_search_from < 8'd128)
          adapter_entry_seen = 1;
        if (restart_watch && words[0][38] && words[0][37:30] == restart_sequence) restart_echoed = 1;

        // Note which of the own alignment flits since the entry the adapter took first
        if (watch_echo && is_current(words[0])) begin
          watch_echo = 0;
          first_echo = int'(8'(words[0][37:30] - entry_sequence));
        end

        if (words[0][47] && !seen_bitset && receiver_aligned && is_current(words[0])) begin
          if (!unexpected_reset && (!first_align_sent || pin_time < first_align_pin_time))
            model.fail("adapter set alignment received before any partner alignment flit reached it");
          seen_bitset = 1;
          try_run(pin_time);
        end
        take_echo(words[0]);
      end else if (flit != '0 && receiver_aligned && !hold_alignment) begin
        model.fail($sformatf("adapter sent %h during the alignment handshake", flit));
      end
      return;
    end

    // Running: data flits first
    if (data_expected > 0) begin
      int slot = pending_slots[pending_filled / 2];
      if (pending_filled % 2 == 0) pending_data[slot][255:0] = flit;
      else pending_data[slot][511:256] = flit;
      pending_filled++;
      data_expected--;
      if (data_expected == 0) pending_commit = 1;
      return;
    end

    // Header position: a line is taken only when this flit is not an alignment flit
    if (pending_commit) begin
      pending_commit = 0;
      if (!all_align)
        foreach (pending_slots[i])
          home.receive_writeback(pending_header[pending_slots[i]], pending_data[pending_slots[i]], pending_time);
      pending_slots.delete();
    end

    if (all_align) begin
      check_align_sequence(words[0]);
      if (!words[0][47]) begin
        // Record an unexpected restart as an epoch of its own, so that the transactions
        // it ends are judged against it and one fault does not cascade.
        if (!adapter_reset_expected) begin
          model.fail("adapter started link reset with no cause");
          model.link_reset_trigger("an unexpected alignment flit from the adapter", pin_time - 30.0, 0);
          unexpected_reset = 1;
        end
        adapter_reset_expected = 0;
        model.adapter_align_seen(pin_time);
        enter_reset(1, pin_time);
      end else begin
        take_echo(words[0]);
      end
      return;
    end
    if (any_align) model.fail($sformatf("adapter header flit %h has some Align slots", flit));

    if (!adapter_seen_running) begin
      adapter_seen_running = 1;
      model.adapter_running_seen(pin_time);
    end

    for (int s = 0; s < 4; s++) begin
      logic [3:0] op = words[s][63:60];
      case (op)
        OP_EMPTY: if (words[s] != 0) model.fail($sformatf("empty slot %0d carries %h", s, words[s]));
        OP_RDSHARED, OP_RDOWN, OP_MKOWN: home.receive_request(words[s], pin_time);
        OP_WRBACK: begin
          pending_header[s] = words[s];
          pending_slots.push_back(s);
          data_slots++;
        end
        OP_SNPRESP: home.receive_snoop_response(words[s], pin_time);
        default: model.fail($sformatf("adapter sent op %0d in slot %0d", op, s));
      endcase
    end
    if (log_headers) begin
      header_record_t record;
      record.pin_time = pin_time;
      for (int s = 0; s < 4; s++)
        case (words[s][63:60])
          OP_EMPTY: record.empty++;
          OP_WRBACK: record.wrbacks++;
          OP_SNPRESP: record.responses++;
          default: record.requests++;
        endcase
      header_log.push_back(record);
    end
    if (data_slots > 0) begin
      data_expected = 2 * data_slots;
      pending_filled = 0;
      pending_time = pin_time;
    end
  endfunction

  // Controls for the tests
  function automatic bit running();
    return state == PARTNER_RUN && adapter_seen_running;
  endfunction

  function automatic bit in_reset();
    return state == PARTNER_RESET;
  endfunction

  task automatic wait_running();
    wait (state == PARTNER_RUN && adapter_seen_running);
  endtask

  function automatic void expect_adapter_reset();
    adapter_reset_expected = 1;
    unexpected_reset = 0;
  endfunction

  // Note the first current echo after the next entry
  function automatic void watch_first_echo();
    watch_echo = 1;
    first_echo = -1;
  endfunction

  function automatic void request_reset();
    inject_reset = 1;
  endfunction

  // Send this many alignment flits with the bit set, then restart the own handshake
  function automatic void restart_after_acknowledge(int flits);
    restart_after_bitset = flits;
    bitset_flits = 0;
  endfunction

  // Restart the own handshake right after the first flit with the bit set that echoes a flit
  // of the adapter's next entry. Its first flit goes with echo valid clear. The adapter's
  // flits in flight when this is armed may show echo valid clear from an earlier loss of
  // alignment, so the search skips the next four.
  function automatic void restart_after_entry_echo(bit enable);
    restart_on_entry_echo = enable;
    adapter_entry_seen = 0;
    if (enable) restart_echoed = 0;
    entry_search_from = last_align_sequence + 8'd5;
  endfunction

  // Hold the home's next answer and send it this many lane clocks ahead of the own first
  // alignment flit after the adapter's next entry
  function automatic void time_answer(int lead);
    home.hold_answers = 1;
    answer_lead = lead;
    answer_sent = 0;
    answer_ahead = -1.0;
  endfunction

  function automatic void watch_acknowledgements();
    adapter_bit_raised = 0;
    withdrawn_acknowledgements = 0;
  endfunction

  // Cut the next CompData sequence after this many data flits, or after all of them if negative
  function automatic void arm_cut(int data_flits);
    cut_armed = 1;
    cut_after = data_flits;
  endfunction

endmodule
