// Test sequences of the adapter bench

module cioa_tests;
  import cioa_model_pkg::*;
  import home_agent_pkg::*;

  localparam int WRITE_FULL    = 0;
  localparam int WRITE_PARTIAL = 1;
  localparam int WRITE_ZERO    = 2;
  localparam int WRITE_BYTE    = 3;
  localparam int WRITE_HALF    = 4;
  localparam int WRITE_ANY     = 5;

  cioa_model model;
  home_agent home;

  line_addr_t region_base;
  int         next_line;
  int         counter_base;
  logic [31:0] lost_at_clear = '0;
  int         w_delay_choice = 0;

  // Addresses
  function automatic void new_region();
    region_base = {random32(), 10'd0} & ~42'h7F;
    next_line = 0;
  endfunction

  function automatic line_addr_t fresh_line();
    return region_base + line_addr_t'(next_line++);
  endfunction

  function automatic line_addr_t line_in_set(int set, int way);
    return (region_base & ~42'h7F) + (line_addr_t'(way + 64) << 7) + line_addr_t'(set);
  endfunction

  // Transactions
  function automatic int pick_w_delay();
    if (w_delay_choice >= -1 && w_delay_choice <= 2) return w_delay_choice;
    return random_range(-1, 2);
  endfunction

  function automatic logic [31:0] strobes(int kind, int beat);
    case (kind)
      WRITE_FULL: return '1;
      WRITE_ZERO: return '0;
      WRITE_BYTE: return beat == 0 ? 32'(1) << random_range(0, 31) : '0;
      WRITE_HALF: return beat == 0 ? '1 : '0;
      default: begin
        logic [31:0] value = random32();
        if (beat == 1 && random_chance(30)) value = '1;
        return value;
      end
    endcase
  endfunction

  function automatic axi_txn make_write(int id, line_addr_t line, int kind = WRITE_ANY, int traffic_class = 0);
    axi_txn txn = new();
    if (kind == WRITE_ANY) kind = random_chance(50) ? WRITE_FULL : WRITE_PARTIAL;
    txn.is_write = 1;
    txn.id = 8'(id);
    txn.addr = {line, 6'd0};
    txn.len = 8'd1;
    txn.size = 3'd5;
    txn.burst = 2'd1;
    txn.qos = {traffic_class[0], 3'(random_range(0, 7))};
    for (int beat = 0; beat < 2; beat++) begin
      txn.wdata.push_back(random_beat());
      txn.wstrb.push_back(strobes(kind, beat));
    end
    if (kind == WRITE_PARTIAL && &{txn.wstrb[1], txn.wstrb[0]}) txn.wstrb[0][random_range(0, 31)] = 1'b0;
    txn.w_delay = pick_w_delay();
    return txn;
  endfunction

  function automatic axi_txn make_read(int id, line_addr_t line, int traffic_class = 0);
    axi_txn txn = new();
    txn.is_write = 0;
    txn.id = 8'(id);
    txn.addr = {line, 6'd0};
    txn.len = 8'd1;
    txn.size = 3'd5;
    txn.burst = 2'd1;
    txn.qos = {traffic_class[0], 3'(random_range(0, 7))};
    return txn;
  endfunction

  // Every shape that the slave must refuse
  function automatic axi_txn make_illegal(bit is_write, int id, line_addr_t line, int variant);
    axi_txn txn = is_write ? make_write(id, line, WRITE_PARTIAL, random_range(0, 1)) : make_read(id, line, random_range(0, 1));
    case (variant % 13)
      0: txn.len = 8'd0;
      1: txn.len = 8'd2;
      2: txn.len = 8'd3;
      3: txn.len = 8'd7;
      4: txn.size = 3'd4;
      5: txn.size = 3'd6;
      6: txn.size = 3'd0;
      7: txn.burst = 2'd0;
      8: txn.burst = 2'd2;
      9: txn.burst = 2'd3;
      10: txn.addr[5:0] = 6'd32;
      11: txn.addr[5:0] = 6'(random_range(1, 31));
      12: txn.len = 8'd255;
    endcase
    if (is_write) begin
      txn.wdata.delete();
      txn.wstrb.delete();
      for (int beat = 0; beat <= int'(txn.len); beat++) begin
        txn.wdata.push_back(random_beat());
        txn.wstrb.push_back(random32());
      end
    end
    return txn;
  endfunction

  function automatic void write(axi_txn txn);
    cioa_tb.u_axi.push_write(txn);
  endfunction

  function automatic void read(axi_txn txn);
    cioa_tb.u_axi.push_read(txn);
  endfunction

  // Time
  task automatic cycles(int count);
    repeat (count) @(posedge cioa_tb.core_clk);
  endtask

  task automatic wait_ns(realtime delay);
    #(delay);
  endtask

  task automatic wait_accepted(axi_txn txn);
    while (!txn.accepted) @(posedge cioa_tb.core_clk);
  endtask

  task automatic wait_link_up();
    realtime start = $realtime;
    while (!(model.link_running() && cioa_tb.u_link.running())) begin
      @(posedge cioa_tb.core_clk);
      if ($realtime - start > 5000.0) begin
        model.fail("link did not come up within 5 us");
        return;
      end
    end
    cycles(20);
    cioa_tb.u_axi.hold = 0;
  endtask

  // Random snoops go on until the AXI side is idle, then stop so that the home can empty
  task automatic drain(realtime limit = 6000.0);
    realtime start = $realtime;
    realtime snoop_interval = home.snoop_interval;
    $display("%0.3f ns: draining", $realtime);
    while (!(cioa_tb.u_axi.idle() && home.idle())) begin
      @(posedge cioa_tb.core_clk);
      if (cioa_tb.u_axi.idle()) home.snoop_interval = 0.0;
      if ($realtime - start > limit) begin
        model.fail($sformatf("traffic did not drain within %0.0f ns (%0d AXI open, %0d lines at the home, %0d snoops)",
                             limit, model.open_count() + cioa_tb.u_axi.queued(), home.lines_held(),
                             home.snoops_outstanding()));
        foreach (home.snoops[i])
          if (home.snoops[i].valid)
            $display("    snoop %0d to line %h sent %0.3f ns, waits for grant %0d", i, home.snoops[i].line,
                     home.snoops[i].sent, home.snoops[i].wait_grant);
        $display("    AXI: awvalid %b awready %b wvalid %b wready %b arvalid %b arready %b bvalid %b rvalid %b, %0d writes and %0d reads queued",
                 cioa_tb.axi_awvalid, cioa_tb.axi_awready, cioa_tb.axi_wvalid, cioa_tb.axi_wready, cioa_tb.axi_arvalid,
                 cioa_tb.axi_arready, cioa_tb.axi_bvalid, cioa_tb.axi_rvalid, cioa_tb.u_axi.write_pending.size(),
                 cioa_tb.u_axi.read_pending.size());
        home.snoop_interval = snoop_interval;
        return;
      end
    end
    cycles(10);
    home.snoop_interval = snoop_interval;
  endtask

  // Registers
  task automatic csr_write(logic [11:0] address, logic [31:0] value, logic [1:0] expected = RESP_OKAY);
    logic [1:0] resp;
    cioa_tb.u_csr.write(address, value, resp);
    if (resp !== expected)
      model.fail($sformatf("register write %h to %h answered %0d, expected %0d", value, address, resp, expected));
  endtask

  task automatic csr_read(logic [11:0] address, output logic [31:0] value, input logic [1:0] expected = RESP_OKAY);
    logic [1:0] resp;
    cioa_tb.u_csr.read(address, value, resp);
    if (resp !== expected)
      model.fail($sformatf("register read of %h answered %0d, expected %0d", address, resp, expected));
  endtask

  task automatic check_register(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = '1);
    logic [31:0] value;
    csr_read(address, value);
    if ((value & mask) !== (expected & mask))
      model.fail($sformatf("register %h reads %h, expected %h (mask %h)", address, value, expected, mask));
  endtask

  task automatic check_irq();
    logic [31:0] control, error;
    csr_read(REG_CTRL, control);
    csr_read(REG_ERROR, error);
    @(posedge cioa_tb.ctrl_clk_out);
    if (cioa_tb.csr_irq !== (control[1] && error[2:0] != 0))
      model.fail($sformatf("csr_irq %b with CTRL %h and ERROR %h", cioa_tb.csr_irq, control, error));
  endtask

  // Link reset counters against the model, from the last clear of the counters
  task automatic check_counters(string where);
    logic [31:0] resets, lost, error;
    int low, high;
    csr_read(REG_LINK_RESETS, resets);
    csr_read(REG_LOST_WRITES, lost);
    csr_read(REG_ERROR, error);
    model.lost_write_range(counter_base, low, high);
    if (resets !== 32'(model.counted_resets(counter_base)))
      model.fail($sformatf("%s: LINK_RESETS %0d, expected %0d", where, resets, model.counted_resets(counter_base)));
    if (int'(lost) < low || int'(lost) > high)
      model.fail($sformatf("%s: LOST_WRITES %0d, expected %0d to %0d", where, lost, low, high));
    if (lost > lost_at_clear && !error[2])
      model.fail($sformatf("%s: LOST_WRITES rose to %0d but ERROR.LOST is clear", where, lost));
    $display("%0.3f ns: %s: LINK_RESETS %0d, LOST_WRITES %0d (model %0d to %0d), error bits %h",
             $realtime, where, resets, lost, low, high, error);
  endtask

  task automatic check_idle_registers(string where);
    logic [31:0] status, credits;
    csr_read(REG_STATUS, status);
    if (status[1:0] != 2'd2 || !status[2] || !status[3] || status[14:8] != 0)
      model.fail($sformatf("%s: STATUS %h, expected running, aligned, PHY up and no slot in use", where, status));
    csr_read(REG_CREDITS, credits);
    if (credits !== home.expected_credits())
      model.fail($sformatf("%s: CREDITS %h, expected %h", where, credits, home.expected_credits()));
    check_counters(where);
  endtask

  // ERROR.LOST must be set again only when LOST_WRITES grows past its value at the clear
  task automatic clear_errors();
    logic [31:0] lost;
    csr_read(REG_LOST_WRITES, lost);
    lost_at_clear = lost;
    csr_write(REG_ERROR, 32'h7);
  endtask

  // Link reset causes on the adapter's side
  // New requests wait from the cause until the link runs again, so that none is taken in the
  // few nanoseconds around link-up where the bench cannot tell whether the adapter runs.
  task automatic announce_reset(string cause, bit counted = 1);
    quiet_requests();
    cioa_tb.u_link.expect_adapter_reset();
    model.link_reset_trigger(cause, $realtime, counted);
  endtask

  // Hold new requests and let the ones on offer be taken
  task automatic quiet_requests();
    cioa_tb.u_axi.hold = 1;
    while (cioa_tb.u_axi.offering()) @(posedge cioa_tb.core_clk);
  endtask

  task automatic software_link_reset(bit keep_irq = 0);
    announce_reset("CTRL.LINK_RESET");
    csr_write(REG_CTRL, {30'd0, keep_irq, 1'b1});
  endtask

  task automatic phy_link_drop(realtime duration);
    announce_reset("phy_link_up falling");
    cioa_tb.phy_link_up = 0;
    #(duration);
    cioa_tb.phy_link_up = 1;
  endtask

  // Background traffic
  int background_ids = 4;
  int background_full = 50;

  task automatic random_traffic(int count, int line_pool, int illegal_percent = 0, int read_percent = 50,
                                int classes = 2);
    line_addr_t pool[$];
    for (int i = 0; i < line_pool; i++) pool.push_back(fresh_line());
    for (int i = 0; i < count; i++) begin
      line_addr_t line = pool[random_range(0, pool.size() - 1)];
      int id = random_range(0, background_ids - 1);
      int traffic_class = random_range(0, classes - 1);
      if (random_chance(illegal_percent))
        if (random_chance(50)) write(make_illegal(1, id, line, random_range(0, 11)));
        else read(make_illegal(0, id, line, random_range(0, 12)));
      else if (random_chance(read_percent)) read(make_read(id, line, traffic_class));
      else write(make_write(id, line, random_chance(background_full) ? WRITE_FULL : WRITE_PARTIAL, traffic_class));
    end
  endtask

  // A request taken in the first cycle after a reset, while the link is still down
  function automatic void expect_slverr(axi_txn txn, string where);
    if (!txn.responded || txn.resp !== RESP_SLVERR)
      model.fail($sformatf("%s, taken at %0.3f ns right after %s, answered %0d at %0.3f ns, expected SLVERR",
                           txn.describe(), txn.accept_time, where, txn.resp, txn.response_time));
  endfunction

  task automatic traffic_runs_again(string where);
    line_addr_t line = fresh_line();
    axi_txn first = make_write(1, line, WRITE_PARTIAL);
    axi_txn second = make_read(2, line);
    write(first);
    cycles(2);
    read(second);
    drain();
    if (first.resp !== RESP_OKAY || second.resp !== RESP_OKAY)
      model.fail($sformatf("%s: traffic did not run again after link reset", where));
  endtask

  // Mean time from acceptance to each step at the pins, over a window of transactions
  function automatic void report_life(string kind, int from, int to);
    real request, answer, response;
    for (int i = from; i < to; i++) begin
      axi_txn txn = model.all_txns[i];
      request += txn.request_time - txn.accept_time;
      answer += (txn.is_write ? txn.grant_time : txn.response_time) - txn.accept_time;
      response += txn.response_time - txn.accept_time;
    end
    $display("%0.3f ns: %s slots: request at the pins after %0.1f ns, %s after %0.1f ns, response after %0.1f ns",
             $realtime, kind, request / (to - from), kind == "write" ? "grant at the pins" : "R", answer / (to - from),
             response / (to - from));
  endfunction

  // Round a span between pin times to whole picoseconds. The difference of two realtime
  // values can land a hair above its exact value and fail a limit that it meets.
  function automatic realtime pin_span(realtime from_time, realtime to_time);
    return real'(longint'((to_time - from_time) * 1000.0)) / 1000.0;
  endfunction

  //--------------------------------------------------------------------------------------------
  // Sustained write stream, then sustained read stream, on one traffic class
  task automatic test_workload();
    int lines = 400;
    int first = 100;
    int window = 250;
    realtime tx_span, rx_span;
    real tx_figure, rx_figure;
    line_addr_t stream[$];
    int written_before;

    realtime answer_ns = 75.0;
    bit held_to_rate;
    void'($value$plusargs("home_latency_ns=%f", answer_ns));
    $display("%0.3f ns: home answers %0.1f ns after a request at the pins", $realtime, answer_ns);

    // The slots carry the full rate only while the home answers within 75 ns at the pins. A
    // slower home is run to measure the rate that the slots allow, which no limit applies to.
    held_to_rate = answer_ns <= 75.0;
    if (!held_to_rate)
      $display("%0.3f ns: the home is slower than 75 ns, so the streams are measured and not held to 2.5",
               $realtime);
    home.latency_min = answer_ns;
    home.latency_max = answer_ns;
    home.wrack_min = 20.0;
    home.wrack_max = 40.0;
    for (int i = 0; i < lines; i++) stream.push_back(fresh_line());

    $display("%0.3f ns: write stream of %0d lines", $realtime, lines);
    for (int i = 0; i < lines; i++) begin
      axi_txn txn = make_write(i % 4, stream[i], WRITE_FULL, 0);
      txn.w_delay = 0;
      write(txn);
    end
    drain();
    report_life("write", first, first + window);
    tx_span = pin_span(home.writeback_times[first], home.writeback_times[first + window]);
    tx_figure = tx_span / 1.0 / real'(window);
    $display("%0.3f ns: fewest credit entries left on the write VC: %0d", $realtime, home.lowest_available[1]);
    $display("FIGURE tx_lane_clocks_per_line %0.3f", tx_figure);
    if (held_to_rate && tx_figure > 2.5) model.fail($sformatf("write stream took %0.3f lane clocks per line, limit 2.5", tx_figure));

    $display("%0.3f ns: read stream of %0d lines", $realtime, lines);
    written_before = home.compdata_times.size();
    for (int i = 0; i < lines; i++) read(make_read(i % 4, stream[i], 0));
    drain();
    report_life("read", lines + first, lines + first + window);
    rx_span = pin_span(home.compdata_times[written_before + first], home.compdata_times[written_before + first + window]);
    rx_figure = rx_span / 1.0 / real'(window);
    $display("%0.3f ns: fewest credit entries left on the read VC: %0d", $realtime, home.lowest_available[0]);
    $display("FIGURE rx_lane_clocks_per_line %0.3f", rx_figure);
    if (held_to_rate && rx_figure > 2.5) model.fail($sformatf("read stream took %0.3f lane clocks per line, limit 2.5", rx_figure));

  endtask

  //--------------------------------------------------------------------------------------------
  // Sustained write streams with a home that answers sooner than the bound.
  // Specification, Throughput: in its first lines a stream's write-backs
  // follow the first grants, and a header flit may leave with one or the link
  // idle; from then on every header flit carries two write-backs while they
  // wait, so the stream runs at the link's rate. From the first header flit
  // with two WrBack that starts at line 8 or later, each header flit up to
  // the last with a request is held to two, and every window of 150 lines to
  // 2.5 lane clocks per line. The run sweeps nothing itself: make
  // bench-phases runs it with core_clk's start moved against tx_clk's.
  task automatic fast_stream(realtime answer_ns, int lines);
    int window = 150;
    int settle = 8;
    int written_before;
    int logged_before;
    int lines_before;
    int first_two = -1;
    int first_line = -1;
    int last_request = -1;
    int short_flits;
    int checked_flits;
    real worst = 0.0;
    int worst_from;
    realtime tx_span;

    home.wrack_min = answer_ns;
    home.wrack_max = answer_ns;
    home.latency_min = answer_ns;
    home.latency_max = answer_ns;
    written_before = home.writeback_times.size();
    logged_before = cioa_tb.u_link.header_log.size();
    cioa_tb.u_link.log_headers = 1;
    $display("%0.3f ns: write stream of %0d lines with the home answering in %0.1f ns", $realtime, lines, answer_ns);
    for (int i = 0; i < lines; i++) begin
      axi_txn txn = make_write(i % 4, fresh_line(), WRITE_FULL, 0);
      txn.w_delay = 0;
      write(txn);
    end
    drain();
    cioa_tb.u_link.log_headers = 0;

    // Header flits of this stream: the first with two WrBack from line 8 on,
    // the line it starts with, and the last flit with a request
    for (int i = logged_before; i < cioa_tb.u_link.header_log.size(); i++) begin
      if (first_two < 0 && cioa_tb.u_link.header_log[i].wrbacks == 2 && lines_before >= settle) begin
        first_two = i;
        first_line = lines_before;
      end
      lines_before += cioa_tb.u_link.header_log[i].wrbacks;
      if (cioa_tb.u_link.header_log[i].requests > 0) last_request = i;
    end
    if (first_two < 0 || last_request < first_two) begin
      model.fail($sformatf("write stream with the home at %0.1f ns: no header flit with two WrBack from line %0d before the last request",
                           answer_ns, settle));
      return;
    end
    for (int i = first_two; i <= last_request; i++) begin
      checked_flits++;
      if (cioa_tb.u_link.header_log[i].wrbacks != 2) begin
        short_flits++;
        if (short_flits <= 4)
          $display("%0.3f ns: header flit at the pins at %0.3f ns carries %0d WrBack, %0d requests, %0d SnpResp, %0d Empty",
                   $realtime, cioa_tb.u_link.header_log[i].pin_time, cioa_tb.u_link.header_log[i].wrbacks,
                   cioa_tb.u_link.header_log[i].requests, cioa_tb.u_link.header_log[i].responses,
                   cioa_tb.u_link.header_log[i].empty);
      end
    end

    // Every window of 150 lines from that flit's first line on
    if (home.writeback_times.size() - written_before != lines)
      model.fail($sformatf("write stream with the home at %0.1f ns: %0d of %0d write-backs at the pins", answer_ns,
                           home.writeback_times.size() - written_before, lines));
    for (int i = written_before + first_line; i + window < home.writeback_times.size(); i++) begin
      tx_span = pin_span(home.writeback_times[i], home.writeback_times[i + window]);
      if (tx_span / real'(window) > worst) begin
        worst = tx_span / real'(window);
        worst_from = i - written_before;
      end
    end
    $display("%0.3f ns: write stream with the home answering in %0.1f ns: first header flit with two WrBack from line %0d at line %0d, %0d of %0d header flits from it short of two WrBack, worst window of %0d lines %0.3f lane clocks per line (from line %0d)",
             $realtime, answer_ns, settle, first_line, short_flits, checked_flits, window, worst, worst_from);
    if (short_flits > 0)
      model.fail($sformatf("write stream with the home at %0.1f ns: %0d of %0d header flits carry other than two WrBack",
                           answer_ns, short_flits, checked_flits));
    if (worst > 2.5)
      model.fail($sformatf("write stream with the home at %0.1f ns took %0.3f lane clocks per line over lines %0d to %0d, limit 2.5",
                           answer_ns, worst, worst_from, worst_from + window));
  endtask

  task automatic test_fast_home();
    int lines = 400;
    realtime only_ns = 0.0;
    void'($value$plusargs("stream_lines=%d", lines));
    void'($value$plusargs("stream_home_ns=%f", only_ns));
    if (only_ns > 0.0) fast_stream(only_ns, lines);
    else begin
      fast_stream(40.0, lines);
      fast_stream(60.0, lines);
    end
  endtask

  //--------------------------------------------------------------------------------------------
  task automatic test_hazards();
    line_addr_t line;
    int set;

    home.latency_min = 30.0;
    home.latency_max = 30.0;
    home.wrack_min = 10.0;
    home.wrack_max = 10.0;

    // Same line back to back, on each pair of channels
    $display("%0.3f ns: same line back to back", $realtime);
    for (int i = 0; i < 8; i++) begin
      line = fresh_line();
      read(make_read(1, line));
      read(make_read(2, line));
      write(make_write(3, line, WRITE_FULL));
      write(make_write(3, line, WRITE_PARTIAL));
      read(make_read(1, line));
    end
    drain();
    for (int i = 0; i < 8; i++) begin
      line = fresh_line();
      write(make_write(4, line, i % 2 ? WRITE_FULL : WRITE_PARTIAL));
      read(make_read(4, line));
      write(make_write(5, line, WRITE_PARTIAL));
    end
    drain();

    // A second request swept across the release of the first
    $display("%0.3f ns: requests around the release cycle", $realtime);
    for (int variant = 0; variant < 3; variant++)
      for (int batch = 0; batch < 8; batch++) begin
        for (int i = 0; i < 8; i++) begin
          automatic int delay = (variant == 1 ? 50 : 20) + 8 * i + batch;
          automatic line_addr_t target = fresh_line();
          automatic int kind = variant;
          fork
            begin
              axi_txn first = kind == 1 ? make_write(6, target, WRITE_FULL) : make_read(6, target);
              if (kind == 1) write(first);
              else read(first);
              wait_accepted(first);
              cycles(delay);
              if (kind == 2) write(make_write(7, target, WRITE_PARTIAL));
              else read(make_read(7, target));
            end
          join_none
        end
        cycles(130);
      end
    drain();

    // Full set: four lines held, a fifth waits, and more waiters queue behind it
    $display("%0.3f ns: full set and waiters", $realtime);
    set = random_range(0, 127);
    for (int way = 0; way < 4; way++) home.line_latency[line_in_set(set, way)] = 400.0;
    for (int way = 0; way < 4; way++) write(make_write(8, line_in_set(set, way), WRITE_FULL));
    cycles(40);
    write(make_write(9, line_in_set(set, 4), WRITE_PARTIAL));
    wait_ns(60.0);
    read(make_read(10, line_in_set(set, 5)));
    wait_ns(60.0);
    write(make_write(9, line_in_set(set, 6), WRITE_FULL));
    wait_ns(60.0);
    read(make_read(10, line_in_set(set, 4)));
    write(make_write(11, line_in_set(set, 4), WRITE_FULL));
    read(make_read(12, line_in_set(set, 7), 1));
    write(make_write(12, line_in_set(set, 0), WRITE_PARTIAL));
    drain();
    home.line_latency.delete();

    // A newer write to a line must not overtake an older waiting write to it
    $display("%0.3f ns: newer write behind a waiting write", $realtime);
    for (int i = 0; i < 4; i++) begin
      line = fresh_line();
      home.line_latency[line] = 300.0;
      read(make_read(13, line));
      cycles(5);
      write(make_write(14, line, i % 2 ? WRITE_FULL : WRITE_PARTIAL));
      cycles(3);
      write(make_write(14, line, WRITE_PARTIAL));
      write(make_write(15, line, WRITE_FULL));
    end
    drain();
    home.line_latency.delete();

    // Random traffic on few sets
    $display("%0.3f ns: random traffic on few sets", $realtime);
    home.latency_min = 20.0;
    home.latency_max = 200.0;
    for (int i = 0; i < 300; i++) begin
      line = line_in_set(random_range(0, 3), random_range(0, 6));
      if (random_chance(50)) read(make_read(random_range(0, 5), line, random_range(0, 1)));
      else write(make_write(random_range(0, 5), line, WRITE_ANY, random_range(0, 1)));
    end
    drain();
  endtask

  //--------------------------------------------------------------------------------------------
  task automatic test_snoops();
    line_addr_t line;
    int answered;
    int set;

    home.latency_min = 40.0;
    home.latency_max = 40.0;

    // Free line
    $display("%0.3f ns: snoop to a free line", $realtime);
    for (int i = 0; i < 4; i++) home.send_snoop(fresh_line(), 200.0);
    drain();

    // Requested line: answered at once, the home holds its answer until then
    $display("%0.3f ns: snoop to a requested line", $realtime);
    for (int kind = 0; kind < 3; kind++) begin
      line = fresh_line();
      home.line_latency[line] = 600.0;
      if (kind == 0) read(make_read(1, line));
      else write(make_write(1, line, kind == 1 ? WRITE_FULL : WRITE_PARTIAL));
      while (!home.lines.exists(line)) @(posedge cioa_tb.core_clk);
      home.send_snoop(line, 200.0);
      drain();
    end
    home.line_latency.delete();

    // Owned line: answered after WrAck
    $display("%0.3f ns: snoop to an owned line", $realtime);
    home.wrack_min = 300.0;
    home.wrack_max = 300.0;
    for (int kind = 0; kind < 4; kind++) begin
      line = fresh_line();
      write(make_write(2, line, kind % 2 ? WRITE_FULL : WRITE_PARTIAL));
      if (kind < 2) begin
        while (!(home.lines.exists(line) && home.lines[line].state == LINE_GRANTED)) @(posedge cioa_tb.core_clk);
      end else begin
        while (!(home.lines.exists(line) && home.lines[line].state == LINE_WRITTEN)) @(posedge cioa_tb.core_clk);
      end
      home.send_snoop(line);
      drain();
    end

    // Grant and snoop of one line in one header flit
    $display("%0.3f ns: grant and snoop in one header flit", $realtime);
    home.wrack_min = 60.0;
    home.wrack_max = 60.0;
    for (int kind = 0; kind < 4; kind++) begin
      line = fresh_line();
      home.snoop_with_grant[line] = 1;
      write(make_write(3, line, kind % 2 ? WRITE_FULL : WRITE_PARTIAL, kind / 2));
    end
    drain();
    if (home.snoops_waited < 8) model.fail($sformatf("only %0d snoops waited for WrAck", home.snoops_waited));

    // Snoop ahead of the grant in one header flit: answered at once, with every WrAck held
    $display("%0.3f ns: snoop ahead of the grant in one header flit", $realtime);
    home.wrack_hold = 1;
    answered = home.snoops_answered;
    for (int kind = 0; kind < 6; kind++) begin
      axi_txn txn;
      line = fresh_line();
      home.snoop_before_grant[line] = kind % 3;
      txn = make_write(3, line, kind % 2 ? WRITE_FULL : WRITE_PARTIAL, kind / 3);
      write(txn);
      while (!txn.responded) @(posedge cioa_tb.core_clk);
    end
    wait_ns(300.0);
    if (home.snoops_answered - answered != 6 || home.snoops_outstanding() != 0)
      model.fail($sformatf("%0d of 6 snoops ahead of their grant answered with WrAck held, %0d still waiting",
                           home.snoops_answered - answered, home.snoops_outstanding()));
    home.release_wracks($realtime);
    drain();

    // Grant one or two flits after a snoop to its line, in every way of a set. The snoop was
    // judged before the grant arrived, so it must not wait for the held WrAck.
    $display("%0.3f ns: grant in the flits just after a snoop, in every way", $realtime);
    home.wrack_hold = 1;
    answered = home.snoops_answered;
    for (int gap = 1; gap <= 2; gap++) begin
      set = random_range(0, 63) + 64 * (gap - 1);
      for (int way = 0; way < 4; way++) begin
        axi_txn txn;
        line = line_in_set(set, way);
        home.grant_after_snoop[line] = gap;
        txn = make_write(5, line, way % 2 ? WRITE_FULL : WRITE_PARTIAL);
        write(txn);
        while (!txn.responded) @(posedge cioa_tb.core_clk);
      end
    end
    wait_ns(300.0);
    if (home.snoops_answered - answered != 8 || home.snoops_outstanding() != 0)
      model.fail($sformatf("%0d of 8 snoops followed by their grant answered with WrAck held, %0d still waiting",
                           home.snoops_answered - answered, home.snoops_outstanding()));
    home.release_wracks($realtime);
    drain();

    // The same with every snoop tag, the grant in way 1 of its set. Each answered snoop leaves a
    // snoop waiting on its owned line, so that the next one takes the next tag.
    $display("%0.3f ns: grant in the flit just after a snoop, with every snoop tag", $realtime);
    home.wrack_hold = 1;
    for (int tag = 0; tag < 16; tag++) write(make_write(6, line_in_set(tag, 0), WRITE_FULL));
    cioa_tb.u_axi.wait_idle();
    for (int tag = 0; tag < 16; tag++) begin
      axi_txn txn;
      answered = home.snoops_answered;
      line = line_in_set(tag, 1);
      home.grant_after_snoop[line] = 1;
      txn = make_write(7, line, WRITE_FULL);
      write(txn);
      while (!txn.responded) @(posedge cioa_tb.core_clk);
      wait_ns(60.0);
      if (home.snoops_answered - answered != 1 || home.snoops_outstanding() != tag)
        model.fail($sformatf("snoop with tag %0d followed by its grant not answered with WrAck held", tag));
      home.send_snoop(line);
      while (home.snoops_outstanding() != tag + 1) @(posedge cioa_tb.core_clk);
    end
    home.release_wracks($realtime);
    drain();

    // Sixteen snoops wait on owned lines until their WrAcks go
    $display("%0.3f ns: sixteen snoops waiting", $realtime);
    home.wrack_hold = 1;
    for (int i = 0; i < 16; i++) begin
      line = fresh_line();
      home.snoop_with_grant[line] = 1;
      write(make_write(4 + i % 4, line, WRITE_FULL));
    end
    while (home.snoops_outstanding() < 16 || !cioa_tb.u_axi.idle()) @(posedge cioa_tb.core_clk);
    answered = home.snoops_answered;
    wait_ns(400.0);
    if (home.snoops_answered != answered) model.fail("a snoop to an owned line was answered before its WrAck");
    home.release_wracks($realtime);
    drain();

    // Snoops mixed into random traffic
    $display("%0.3f ns: snoops in random traffic", $realtime);
    home.wrack_min = 10.0;
    home.wrack_max = 80.0;
    home.latency_min = 20.0;
    home.latency_max = 120.0;
    home.snoop_interval = 15.0;
    random_traffic(400, 24);
    drain();
    home.snoop_interval = 0.0;
    drain();
  endtask

  //--------------------------------------------------------------------------------------------
  task automatic test_writes();
    line_addr_t lines[$];
    home.latency_min = 30.0;
    home.latency_max = 90.0;

    $display("%0.3f ns: every strobe pattern and W timing", $realtime);
    for (int kind = WRITE_FULL; kind <= WRITE_HALF; kind++)
      for (int delay = -1; delay <= 2; delay++)
        for (int traffic_class = 0; traffic_class < 2; traffic_class++) begin
          axi_txn txn;
          line_addr_t line = fresh_line();
          lines.push_back(line);
          txn = make_write(kind, line, kind, traffic_class);
          txn.w_delay = delay;
          write(txn);
        end
    drain();
    foreach (lines[i]) read(make_read(i % 3, lines[i]));
    drain();

    // Partial writes merge into the line that the home returns, in order
    $display("%0.3f ns: merges on one line", $realtime);
    lines.delete();
    for (int i = 0; i < 4; i++) lines.push_back(fresh_line());
    for (int i = 0; i < 40; i++) begin
      axi_txn txn = make_write(i % 5, lines[i % 4], i % 7 == 0 ? WRITE_FULL : (i % 7 == 1 ? WRITE_ZERO : WRITE_PARTIAL));
      txn.w_delay = random_range(-1, 2);
      write(txn);
      if (i % 6 == 5) read(make_read(6, lines[i % 4]));
    end
    drain();

    // W ahead of AW, with the address channel held back
    $display("%0.3f ns: W beats ahead of AW", $realtime);
    cioa_tb.u_axi.request_gap_percent = 70;
    for (int i = 0; i < 60; i++) begin
      axi_txn txn = make_write(i % 3, fresh_line(), WRITE_ANY, i % 2);
      txn.w_delay = -1;
      write(txn);
    end
    drain();
    cioa_tb.u_axi.request_gap_percent = 0;

    // Late W beats and back-pressure
    $display("%0.3f ns: late W beats and back-pressure", $realtime);
    cioa_tb.u_axi.beat_gap_percent = 40;
    cioa_tb.u_axi.ready_percent = 60;
    w_delay_choice = 9;
    random_traffic(200, 16, 0, 30);
    drain();
    cioa_tb.u_axi.beat_gap_percent = 0;
    cioa_tb.u_axi.ready_percent = 100;
    w_delay_choice = 0;
  endtask

  //--------------------------------------------------------------------------------------------
  task automatic test_order();
    line_addr_t held;
    axi_txn blocker, waiting;
    axi_txn followers[$];
    logic [31:0] status;
    int accepted;

    // Out-of-order home answers on few IDs
    $display("%0.3f ns: per-ID order with out-of-order home answers", $realtime);
    home.latency_min = 20.0;
    home.latency_max = 300.0;
    home.wrack_min = 10.0;
    home.wrack_max = 200.0;
    cioa_tb.u_axi.ready_percent = 70;
    background_ids = 3;
    w_delay_choice = 9;
    random_traffic(400, 200);
    drain();
    cioa_tb.u_axi.ready_percent = 100;

    // A read waits on a held line, then more reads of its ID follow than there are slots
    $display("%0.3f ns: waiting read followed by %0d reads of its ID", $realtime, OUTSTANDING);
    home.latency_min = 30.0;
    home.latency_max = 30.0;
    home.wrack_min = 20.0;
    home.wrack_max = 20.0;
    held = fresh_line();
    home.wrack_hold = 1;
    blocker = make_write(9, held, WRITE_FULL);
    write(blocker);
    while (!blocker.responded) @(posedge cioa_tb.core_clk);
    waiting = make_read(5, held);
    read(waiting);
    for (int i = 0; i < OUTSTANDING; i++) begin
      axi_txn txn = make_read(5, fresh_line());
      followers.push_back(txn);
      read(txn);
    end
    wait_ns(500.0);
    csr_read(REG_STATUS, status);
    accepted = 0;
    foreach (followers[i]) accepted += followers[i].accepted;
    $display("%0.3f ns: %0d of %0d later reads taken, STATUS %h", $realtime, accepted, OUTSTANDING, status);
    if (status[14:8] != 7'(OUTSTANDING))
      model.fail($sformatf("STATUS shows %0d slots in use with a full table, expected %0d", status[14:8], OUTSTANDING));
    if (accepted != OUTSTANDING - 1)
      model.fail($sformatf("%0d later reads taken beside the waiting one, expected %0d", accepted, OUTSTANDING - 1));
    if (waiting.responded) model.fail("read of a held line completed before the line was released");
    foreach (followers[i])
      if (followers[i].responded) model.fail("a later read of ID 5 returned ahead of the waiting one");
    home.release_wracks($realtime);
    drain();
  endtask

  //--------------------------------------------------------------------------------------------
  task automatic test_credits();
    int seen;
    logic [31:0] credits;

    home.latency_min = 40.0;
    home.latency_max = 40.0;

    // Exhaustion: requests wait for credits, then go on
    $display("%0.3f ns: credit exhaustion on the TC0 read VC", $realtime);
    home.hold_credits(0);
    seen = home.requests_seen;
    for (int i = 0; i < 48; i++) read(make_read(i % 4, fresh_line(), 0));
    for (int i = 0; i < 8; i++) write(make_write(4, fresh_line(), WRITE_FULL, 1));
    wait_ns(600.0);
    if (home.requests_seen - seen != 40)
      model.fail($sformatf("%0d requests reached the home with 32 read credits and 8 writes", home.requests_seen - seen));
    csr_read(REG_CREDITS, credits);
    if (credits[5:0] != 0) model.fail($sformatf("CREDITS VC0 reads %0d with every entry used", credits[5:0]));
    home.release_credits(0);
    drain();
    check_idle_registers("after credit exhaustion");

    // Write VC out of credits while snoops wait on owned lines
    $display("%0.3f ns: write VC empty while snoops wait on owned lines", $realtime);
    home.hold_credits(1);
    home.snoop_after_grants = 1;
    seen = home.requests_seen;
    home.wrack_min = 80.0;
    home.wrack_max = 120.0;
    for (int i = 0; i < 44; i++) write(make_write(i % 4, fresh_line(), i % 3 ? WRITE_FULL : WRITE_PARTIAL, 0));
    while (home.requests_seen - seen < 32) @(posedge cioa_tb.core_clk);
    home.snoop_after_grants = 0;
    while (home.snoops_outstanding() != 0 || home.lines_held() != 0) @(posedge cioa_tb.core_clk);
    home.release_credits(1);
    drain();
    check_idle_registers("after snoops with the write VC empty");

    // Excess credit in the flit that frees waiting reads: credit error and link reset. The VC0
    // Credit puts a waiting read on offer in the cycle before the reset starts, and the reset must
    // drop it, so no request may reach the home after the restart until new traffic is sent.
    $display("%0.3f ns: excess credit beside a Credit for waiting reads", $realtime);
    home.hold_credits(0);
    seen = home.requests_seen;
    for (int i = 0; i < 36; i++) read(make_read(i % 4, fresh_line(), 0));
    while (home.requests_seen - seen < 32) @(posedge cioa_tb.core_clk);
    wait_ns(100.0);
    announce_reset("excess credit");
    home.raw_slots.push_back(home.slot_word(OP_CREDIT, 2, 0, '0));
    home.send_held_credit(0);
    while (home.running) @(posedge cioa_tb.core_clk);
    seen = home.requests_seen;
    home.release_credits(0);
    wait_link_up();
    wait_ns(200.0);
    if (home.requests_seen != seen)
      model.fail($sformatf("%0d requests reached the home after the credit error with no AXI request open",
                           home.requests_seen - seen));
    random_traffic(60, 40);
    drain();
    check_register(REG_ERROR, 32'h1, 32'h3);
    check_counters("after credit error");
    check_irq();
    clear_errors();
    check_register(REG_ERROR, 32'h0);
    traffic_runs_again("after credit error");
    check_idle_registers("end of credits");
  endtask

  //--------------------------------------------------------------------------------------------
  task automatic check_lost_increment(logic [31:0] earlier, int expected, string what);
    logic [31:0] after;
    csr_read(REG_LOST_WRITES, after);
    if (after - earlier != 32'(expected))
      model.fail($sformatf("LOST_WRITES rose by %0d for %s, expected %0d", after - earlier, what, expected));
  endtask

  // The partner restarts its own handshake right after its acknowledged flit, and that flit is the
  // first current one that the adapter gets, so the adapter receives it before it sends its own. A
  // short drop of phy_link_up restarts the adapter's handshake while the partner holds its bit and
  // sends no echo. After its restart the partner holds its receiver unaligned for 300 ns. An adapter
  // that runs before the restart's first flit arrives withdraws its bit once, with one entry. One
  // that gets the flit first, which its echo of that flit shows, drops the acknowledgement and
  // neither runs nor withdraws its bit.
  task automatic restart_behind_acknowledge();
    logic [31:0] resets_before, resets_after, status;
    realtime start;
    int      first_epoch, entries;

    $display("%0.3f ns: partner restarting its handshake after its acknowledged flit", $realtime);
    cioa_tb.u_link.hold_bitset = 1;
    software_link_reset();
    while (!(cioa_tb.u_link.in_reset() && cioa_tb.u_link.seen_bitset)) @(posedge cioa_tb.core_clk);
    csr_read(REG_LINK_RESETS, resets_before);

    // Drop phy_link_up for one core cycle while the partner's receiver is held
    cioa_tb.u_link.hold_alignment = 1;
    @(posedge cioa_tb.core_clk);
    model.link_reset_trigger("phy_link_up falling while aligning", $realtime, 0);
    cioa_tb.phy_link_up = 0;
    @(posedge cioa_tb.core_clk);
    cioa_tb.phy_link_up = 1;
    wait_ns(60.0 + 2.0 * real'(cioa_tb.u_link.tx_delay_flits));

    // Release the receiver between two flits, and the bit once the echo names a new flit, so that
    // the flit with the bit set is the partner's first with a current echo. Then restart the partner
    // after that flit, with its receiver held.
    @(cioa_tb.u_link.produced);
    wait_ns(0.5);
    first_epoch = model.epochs.size();
    cioa_tb.u_link.restart_after_acknowledge(1);
    cioa_tb.u_link.hold_alignment = 0;
    wait (cioa_tb.u_link.echo_valid);
    cioa_tb.u_link.hold_bitset = 0;
    wait (cioa_tb.u_link.bitset_flits == 1);
    cioa_tb.u_link.hold_alignment = 1;
    cioa_tb.u_link.watch_acknowledgements();

    // Watch the adapter's bit at the pins
    start = $realtime;
    while ($realtime - start < 300.0) @(posedge cioa_tb.core_clk);
    entries = cioa_tb.u_link.restart_echoed ? 0 : 1;
    if (cioa_tb.u_link.restart_echoed)
      $display("%0.3f ns: the adapter echoed the partner's first flit after the restart while it aligned", $realtime);
    else
      $display("%0.3f ns: the adapter ran before the partner's first flit after the restart arrived", $realtime);
    if (cioa_tb.u_link.withdrawn_acknowledgements != entries)
      model.fail($sformatf("the adapter withdrew its alignment received bit %0d times after the partner's restart, expected %0d",
                           cioa_tb.u_link.withdrawn_acknowledgements, entries));
    csr_read(REG_STATUS, status);
    if (status[1:0] != 2'd1)
      model.fail($sformatf("STATUS %h after the partner's restart, expected the link aligning", status));

    cioa_tb.u_link.hold_alignment = 0;
    wait_link_up();
    csr_read(REG_LINK_RESETS, resets_after);
    $display("%0.3f ns: LINK_RESETS %0d before the partner's acknowledged flit, %0d after", $realtime, resets_before,
             resets_after);
    if (resets_after != resets_before + entries)
      model.fail($sformatf("LINK_RESETS went from %0d to %0d over the partner's restart, expected %0d entries",
                           resets_before, resets_after, entries));
    model.recount(first_epoch, entries);
    drain();
    check_counters("after the partner's restart behind its acknowledged flit");
    traffic_runs_again("after the partner's restart behind its acknowledged flit");
  endtask

  task automatic test_linkreset();
    axi_txn lost_writes[$];
    axi_txn early[$];
    logic [31:0] error;
    logic [31:0] lost_before;
    line_addr_t line;

    home.latency_min = 30.0;
    home.latency_max = 150.0;
    home.wrack_min = 10.0;
    home.wrack_max = 60.0;
    cioa_tb.u_axi.ready_percent = 80;

    // Software link reset in traffic
    $display("%0.3f ns: CTRL.LINK_RESET in traffic", $realtime);
    random_traffic(120, 80);
    wait_ns(250.0);
    software_link_reset();
    wait_link_up();
    drain();
    check_counters("after software link reset");
    traffic_runs_again("after software link reset");

    // PHY link drop in traffic
    $display("%0.3f ns: phy_link_up falling in traffic", $realtime);
    random_traffic(120, 80);
    wait_ns(200.0);
    phy_link_drop(30.0);
    wait_link_up();
    drain();
    check_counters("after PHY link drop");
    traffic_runs_again("after PHY link drop");

    // Partner restarts the link
    $display("%0.3f ns: alignment flit with the bit clear while running", $realtime);
    random_traffic(120, 80);
    wait_ns(220.0);
    quiet_requests();
    cioa_tb.u_link.request_reset();
    wait_ns(50.0);
    wait_link_up();
    drain();
    check_counters("after partner alignment flit");
    traffic_runs_again("after partner alignment flit");

    restart_behind_acknowledge();

    // CompData cut short, in the middle of its data and right after it
    for (int variant = 0; variant < 2; variant++) begin
      $display("%0.3f ns: CompData cut short by alignment flits (%s)", $realtime, variant ? "after the line" : "within the line");
      home.max_data_slots = 1;
      home.latency_min = 60.0;
      home.latency_max = 60.0;
      for (int i = 0; i < 6; i++) read(make_read(i, fresh_line()));
      write(make_write(7, fresh_line(), WRITE_PARTIAL));
      wait_ns(20.0);
      quiet_requests();
      cioa_tb.u_link.arm_cut(variant ? -1 : 1);
      wait_ns(200.0);
      wait_link_up();
      drain();
      check_counters("after a cut CompData");
      home.max_data_slots = 4;
      home.latency_max = 150.0;
      traffic_runs_again("after a cut CompData");
    end

    // Writes that had B but no WrAck are counted as lost
    $display("%0.3f ns: lost writes", $realtime);
    clear_errors();
    csr_write(REG_CTRL, 32'h2);
    home.wrack_hold = 1;
    for (int i = 0; i < 10; i++) begin
      axi_txn txn = make_write(i % 3, fresh_line(), i % 2 ? WRITE_FULL : WRITE_PARTIAL);
      lost_writes.push_back(txn);
      write(txn);
    end
    cioa_tb.u_axi.ready_percent = 100;
    cioa_tb.u_axi.wait_idle();
    foreach (lost_writes[i])
      if (lost_writes[i].resp !== RESP_OKAY)
        model.fail($sformatf("%s did not answer OKAY while its WrAck was held", lost_writes[i].describe()));
    csr_read(REG_LOST_WRITES, lost_before);
    software_link_reset(1);
    wait_link_up();
    home.wrack_hold = 0;
    drain();
    check_lost_increment(lost_before, 10, "ten writes with B and no WrAck");
    check_counters("after lost writes");
    check_register(REG_ERROR, 32'h4, 32'h4);
    @(posedge cioa_tb.ctrl_clk_out);
    if (cioa_tb.csr_irq !== 1'b1) model.fail("csr_irq low with IRQ_ENABLE and ERROR.LOST set");
    clear_errors();
    cycles(4);
    if (cioa_tb.csr_irq !== 1'b0) model.fail("csr_irq still high after ERROR was cleared");
    csr_write(REG_CTRL, 32'h0);

    // Grants and WrAcks come several to a header flit, and 485 writes set most bits of the count.
    // A read followed by a write of its line must leave no owner behind in the read's slot.
    $display("%0.3f ns: lost writes in bulk", $realtime);
    home.latency_min = 40.0;
    home.latency_max = 40.0;
    home.wrack_min = 30.0;
    home.wrack_max = 30.0;
    for (int i = 0; i < 4; i++) begin
      axi_txn first, second;
      line = fresh_line();
      first = make_read(i, line);
      second = make_write(i, line, WRITE_FULL);
      read(first);
      wait_accepted(first);
      cycles(2);
      write(second);
      while (!first.responded || !second.responded || !home.idle()) @(posedge cioa_tb.core_clk);
    end
    for (int i = 0; i < 48; i++) write(make_write(i % 4, fresh_line(), i % 4 == 3 ? WRITE_PARTIAL : WRITE_FULL));
    cioa_tb.u_axi.wait_idle();
    while (!home.idle()) @(posedge cioa_tb.core_clk);
    home.wrack_hold = 1;
    for (int i = 0; i < 485; i++) write(make_write(i % 4, fresh_line(), i % 5 == 4 ? WRITE_PARTIAL : WRITE_FULL));
    cioa_tb.u_axi.wait_idle();
    csr_read(REG_LOST_WRITES, lost_before);
    software_link_reset();
    wait_link_up();
    home.wrack_hold = 0;
    drain();
    check_lost_increment(lost_before, 485, "485 writes with B and no WrAck");
    check_counters("after lost writes in bulk");
    clear_errors();

    // WrAcks ahead of B, which waits behind an older write of the ID. Rounds 0 and 1 give B before
    // the link reset and the others hold it across, with the WrAcks pinned to each slot of the flit
    // in turn. The older write takes slot 0 or slot 1, so that every slot is met.
    for (int round = 0; round < 10; round++) begin
      axi_txn blocker;
      bit b_first = round < 2;
      $display("%0.3f ns: WrAck ahead of B, round %0d", $realtime, round);
      home.response_slot = b_first ? 0 : (round - 2) / 2;
      if (round % 2 == 1) begin
        axi_txn first = make_read(10, fresh_line());
        read(first);
        wait_accepted(first);
        blocker = make_write(9, fresh_line(), WRITE_FULL);
        home.line_latency[blocker.addr[47:6]] = b_first ? 400.0 : 5000.0;
        write(blocker);
        while (!first.responded) @(posedge cioa_tb.core_clk);
      end else begin
        blocker = make_write(9, fresh_line(), WRITE_FULL);
        home.line_latency[blocker.addr[47:6]] = b_first ? 400.0 : 5000.0;
        write(blocker);
      end
      wait_accepted(blocker);
      early.delete();
      for (int i = 0; i < OUTSTANDING - 1; i++) begin
        axi_txn txn = make_write(9, fresh_line(), WRITE_FULL);
        early.push_back(txn);
        write(txn);
      end
      foreach (early[i]) while (!early[i].wrack_sent) @(posedge cioa_tb.core_clk);
      if (b_first) cioa_tb.u_axi.wait_idle();
      wait_ns(60.0);
      csr_read(REG_LOST_WRITES, lost_before);
      software_link_reset();
      wait_link_up();
      drain();
      check_lost_increment(lost_before, 0, $sformatf("writes acknowledged ahead of B, round %0d", round));
      home.line_latency.delete();
    end
    home.response_slot = -1;
    check_counters("after WrAcks ahead of B");
    clear_errors();
    home.latency_min = 30.0;
    home.latency_max = 150.0;
    home.wrack_min = 10.0;
    home.wrack_max = 60.0;

    // Protocol errors: an outbound op, a partial alignment flit, a seventeenth snoop
    $display("%0.3f ns: protocol errors", $realtime);
    announce_reset("received RdShared");
    home.raw_slots.push_back(home.slot_word(OP_RDSHARED, 0, 0, fresh_line()));
    wait_ns(100.0);
    wait_link_up();
    drain();
    check_register(REG_ERROR, 32'h2, 32'h2);
    check_counters("after an inbound RdShared");
    clear_errors();
    traffic_runs_again("after an inbound RdShared");

    announce_reset("partial alignment flit");
    cioa_tb.u_link.inject_partial_align = 1;
    wait_ns(100.0);
    wait_link_up();
    drain();
    check_register(REG_ERROR, 32'h2, 32'h2);
    check_counters("after a partial alignment flit");
    clear_errors();
    traffic_runs_again("after a partial alignment flit");

    home.wrack_hold = 1;
    for (int i = 0; i < 16; i++) begin
      line = fresh_line();
      home.snoop_with_grant[line] = 1;
      write(make_write(i % 4, line, WRITE_FULL));
    end
    while (home.snoops_outstanding() < 16 || !cioa_tb.u_axi.idle()) @(posedge cioa_tb.core_clk);
    wait_ns(100.0);
    csr_read(REG_LOST_WRITES, lost_before);
    // Sixteen tags are all in use, so the seventeenth snoop reuses tag 0.
    announce_reset("seventeenth snoop");
    home.raw_slots.push_back(home.slot_word(OP_SNOOP, 0, 0, fresh_line()));
    wait_ns(100.0);
    wait_link_up();
    home.wrack_hold = 0;
    drain();
    check_register(REG_ERROR, 32'h6, 32'h6);
    check_lost_increment(lost_before, 16, "sixteen owned lines with B and no WrAck");
    check_counters("after a seventeenth snoop");
    clear_errors();
    traffic_runs_again("after a seventeenth snoop");

    // Requests while the link is down complete with SLVERR
    $display("%0.3f ns: requests while the link is down", $realtime);
    cioa_tb.u_link.hold_alignment = 1;
    software_link_reset();
    wait_ns(300.0);
    cioa_tb.u_axi.hold = 0;
    csr_read(REG_STATUS, error);
    if (error[1:0] == 2'd2) model.fail($sformatf("STATUS %h shows running while the partner holds alignment", error));
    for (int i = 0; i < 6; i++) begin
      axi_txn txn = make_read(i, fresh_line());
      read(txn);
      write(make_write(i, fresh_line(), WRITE_ANY));
    end
    cioa_tb.u_axi.wait_idle();
    cioa_tb.u_link.hold_alignment = 0;
    wait_link_up();
    drain();
    check_counters("after requests with the link down");
    clear_errors();
    traffic_runs_again("after requests with the link down");
    check_idle_registers("end of linkreset");
  endtask

  //--------------------------------------------------------------------------------------------
  // Link reset handshakes against a partner that keeps the adapter's own rules, with its receiver
  // never held. Each case must bring the link up within 3 us with the count of its first cause
  // and at most one more in LINK_RESETS, and the link must then stay up.
  localparam int HS_PARTNER_RESTART = 0;
  localparam int HS_WRITE_RESTART   = 1;
  localparam int HS_TWO_WRITES      = 2;
  localparam int HS_ADAPTER_FIRST   = 3;
  localparam int HS_PARTNER_FIRST   = 4;
  localparam int HS_WRITE_THEN_PHY  = 5;
  localparam int HS_CLEAR_AFTER_ACK = 6;

  typedef struct {
    int      kind;
    realtime lead;
    realtime offset;
    int      partner_delay;
  } handshake_t;

  // The partner's receive delay in lane clocks, near zero and near the adapter's own
  int      partner_delays[2] = '{0, 10};
  realtime stay_ns = 150.0;
  int      handshake_cases;
  int      handshake_extra;
  realtime handshake_slowest;

  function automatic realtime half_cycle();
    return cioa_tb.period_ns / 2.0;
  endfunction

  function automatic string describe_handshake(handshake_t hs);
    string text;
    case (hs.kind)
      HS_PARTNER_RESTART: text = "partner's cause, partner restarts after its acknowledged flit";
      HS_WRITE_RESTART:   text = "CTRL.LINK_RESET, partner restarts after its acknowledged flit";
      HS_TWO_WRITES:      text = $sformatf("two CTRL.LINK_RESET writes %0d ctrl_clk_out cycles apart", int'(hs.offset));
      HS_ADAPTER_FIRST:   text = $sformatf("both sides, the adapter first by %0.3f ns", hs.offset);
      HS_PARTNER_FIRST:   text = $sformatf("both sides, the partner first by %0.3f ns", hs.offset);
      HS_CLEAR_AFTER_ACK: text = $sformatf("partner's cause, phy_link_up low %0.3f ns after the partner trusts, partner restarts after the adapter's first current flit", hs.offset);
      default:            text = $sformatf("CTRL.LINK_RESET, phy_link_up low 6 ns from %0.3f ns later", hs.offset);
    endcase
    return $sformatf("%s, %0.3f ns after a partner flit, partner receive delay %0d ns", text, hs.lead, hs.partner_delay);
  endfunction

  // Start link reset on the partner's side at its next flit
  task automatic partner_cause();
    cioa_tb.u_link.expect_adapter_reset();
    cioa_tb.u_link.request_reset();
  endtask

  // A second CTRL.LINK_RESET write that takes effect this many ctrl_clk_out edges after the first.
  // The first write returns just after the edge that presents its B, one edge after its effect.
  task automatic second_link_reset_write(int edges);
    realtime first = cioa_tb.u_csr.last_write_time;
    repeat (edges - 3) @(posedge cioa_tb.ctrl_clk_out);
    announce_reset("CTRL.LINK_RESET again", 0);
    csr_write(REG_CTRL, 32'h1);
    $display("%0.3f ns: second CTRL.LINK_RESET %0.3f ns after the first", $realtime,
             cioa_tb.u_csr.last_write_time - first);
  endtask

  // Causes of one case, then link-up, the stay and the count
  task automatic handshake_case(handshake_t hs);
    logic [31:0] resets_before, resets_after, status;
    string   name = describe_handshake(hs);
    int      first_epoch, epochs_at_up, count, most;
    realtime start, up_time, written;
    bit      failed;

    cioa_tb.u_link.rx_delay_flits = hs.partner_delay;
    quiet_requests();
    csr_read(REG_LINK_RESETS, resets_before);
    first_epoch = model.epochs.size();
    @(cioa_tb.u_link.produced);
    wait_ns(hs.lead);
    start = $realtime;

    case (hs.kind)
      HS_PARTNER_RESTART: begin
        cioa_tb.u_link.restart_after_acknowledge(1);
        partner_cause();
      end

      HS_WRITE_RESTART: begin
        cioa_tb.u_link.restart_after_acknowledge(1);
        software_link_reset();
      end

      HS_TWO_WRITES: begin
        software_link_reset();
        second_link_reset_write(int'(hs.offset));
      end

      // The partner takes its cause with its flit 21 ns after the start, unless the adapter's
      // flits have started its link reset already
      HS_ADAPTER_FIRST: begin
        fork
          begin
            wait_ns(21.0 - hs.offset);
            phy_link_drop(2.0 * cioa_tb.period_ns);
          end
          begin
            wait_ns(20.5);
            partner_cause();
            wait_ns(1.0);
            cioa_tb.u_link.inject_reset = 0;
          end
        join
      end

      // The adapter restarts while the partner already trusts it, so the partner's first flit
      // that echoes the adapter's new entry carries the bit set and brings the adapter trust and
      // its acknowledgement at once. The partner's restart right after that flit sends clear
      // flits that reach the adapter before it can run.
      HS_CLEAR_AFTER_ACK: begin
        partner_cause();
        while (!(cioa_tb.u_link.in_reset() && cioa_tb.u_link.trusted)) @(posedge cioa_tb.core_clk);
        wait_ns(hs.offset);
        @(posedge cioa_tb.core_clk);
        cioa_tb.u_link.restart_after_entry_echo(1);
        phy_link_drop(cioa_tb.period_ns);
      end

      HS_PARTNER_FIRST: begin
        partner_cause();
        @(cioa_tb.u_link.produced);
        wait_ns(hs.offset);
        phy_link_drop(2.0 * cioa_tb.period_ns);
      end

      HS_WRITE_THEN_PHY: begin
        written = cioa_tb.u_csr.last_write_time;
        fork
          software_link_reset();
          begin
            while (cioa_tb.u_csr.last_write_time == written) @(posedge cioa_tb.core_clk);
            wait_ns(hs.offset - ($realtime - cioa_tb.u_csr.last_write_time));
            announce_reset("phy_link_up falling", 0);
            cioa_tb.phy_link_up = 0;
            wait_ns(6.0);
            cioa_tb.phy_link_up = 1;
          end
        join
      end
    endcase

    // Wait for the first cause and link-up, then watch the link stay up
    while (!(model.epochs.size() > first_epoch && model.link_running() && cioa_tb.u_link.running())
           && $realtime - start < 3000.0)
      @(posedge cioa_tb.core_clk);
    up_time = $realtime - start;
    cioa_tb.u_link.restart_after_acknowledge(0);
    cioa_tb.u_link.restart_after_entry_echo(0);
    if (hs.kind == HS_CLEAR_AFTER_ACK && !cioa_tb.u_link.restart_echoed)
      model.fail($sformatf("%s: the adapter echoed no flit of the partner's restart while it aligned, so the case missed its timing",
                           name));
    if (!(model.link_running() && cioa_tb.u_link.running())) begin
      model.fail($sformatf("%s: the link did not come up within 3 us", name));
      failed = 1;
    end else begin
      epochs_at_up = model.epochs.size();
      while ($realtime - start - up_time < stay_ns) begin
        @(posedge cioa_tb.core_clk);
        if (model.epochs.size() != epochs_at_up || !cioa_tb.u_link.running()) begin
          model.fail($sformatf("%s: the link went down again %0.1f ns after it came up", name,
                               $realtime - start - up_time));
          failed = 1;
          break;
        end
      end
    end

    // Break a loop of link resets with a pause of the partner's receiver, so that the next case
    // starts from a running link
    if (failed) begin
      cioa_tb.u_link.hold_alignment = 1;
      wait_ns(300.0);
      cioa_tb.u_link.hold_alignment = 0;
      wait_link_up();
    end

    // One count for the first cause and at most one more. A restart whose first flit reached
    // the adapter while it aligned leaves it waiting for a new acknowledgement, so it adds none.
    csr_read(REG_LINK_RESETS, resets_after);
    csr_read(REG_STATUS, status);
    count = int'(resets_after - resets_before);
    most = hs.kind == HS_CLEAR_AFTER_ACK ? 1 : 2;
    if (status[1:0] != 2'd2)
      model.fail($sformatf("%s: STATUS %h at the end, expected running", name, status));
    if (count < 1 || count > most)
      model.fail($sformatf("%s: LINK_RESETS rose by %0d, expected 1 to %0d", name, count, most));
    model.recount(first_epoch, count);

    handshake_cases++;
    if (count > 1) handshake_extra++;
    if (up_time > handshake_slowest) handshake_slowest = up_time;
    $display("%0.3f ns: %s: LINK_RESETS +%0d, up %0.1f ns after the start", $realtime, name, count, up_time);
  endtask

  // Run the cases in turn, then traffic and the counters
  task automatic run_handshakes(string what, handshake_t cases[$]);
    handshake_cases = 0;
    handshake_extra = 0;
    handshake_slowest = 0.0;
    foreach (cases[i]) handshake_case(cases[i]);
    cioa_tb.u_link.rx_delay_flits = cioa_tb.u_link.tx_delay_flits;
    cioa_tb.u_axi.hold = 0;
    traffic_runs_again(what);
    check_counters(what);
    $display("%0.3f ns: %s: %0d cases, %0d with one more link reset, the slowest up after %0.1f ns", $realtime,
             what, handshake_cases, handshake_extra, handshake_slowest);
  endtask

  // Restarts behind the acknowledged flit, two writes, and a write followed by a fall of phy_link_up.
  // The restarts after the adapter's first current flit place that flit at two points of the beat
  // between the lane and core clocks.
  task automatic test_handshakes();
    handshake_t cases[$];
    foreach (partner_delays[d]) begin
      cases.push_back('{HS_PARTNER_RESTART, 0.0, 0.0, partner_delays[d]});
      cases.push_back('{HS_WRITE_RESTART, 0.0, 0.0, partner_delays[d]});
      cases.push_back('{HS_CLEAR_AFTER_ACK, 0.0, 1.0, partner_delays[d]});
      cases.push_back('{HS_CLEAR_AFTER_ACK, 0.0, 2.0, partner_delays[d]});
      for (int lead = 0; lead < 4; lead++)
        for (int edges = 5; edges <= 6; edges++)
          cases.push_back('{HS_TWO_WRITES, real'(lead) * half_cycle(), real'(edges), partner_delays[d]});
      for (int step = 0; step <= 4; step++)
        cases.push_back('{HS_WRITE_THEN_PHY, 0.0, 18.0 + real'(step) * half_cycle(), partner_delays[d]});
    end
    run_handshakes("handshakes", cases);
  endtask

  // Both sides entering link reset, 0 to 18 ns apart in half core cycles with the partner first,
  // and in steps of two core cycles with the adapter first
  task automatic test_entries();
    handshake_t cases[$];
    foreach (partner_delays[d])
      for (int step = 0; step <= 40; step++) begin
        cases.push_back('{HS_PARTNER_FIRST, 0.0, real'(step) * half_cycle(), partner_delays[d]});
        if (step % 4 == 0) cases.push_back('{HS_ADAPTER_FIRST, 0.0, real'(step) * half_cycle(), partner_delays[d]});
      end
    run_handshakes("entries", cases);
  endtask

  // A transmit reset whose release lasts one lane clock, too short for the lanes to restart. The
  // groups must go on sending Align words with sequence 0. Each output flop pair holds the parity
  // of the bits sent since the last restart, which the traffic before each round sets at random,
  // so a pin that restarts a flop wrongly shows it in about every second round. Eight rounds leave
  // it unseen in about one run of 256, where four missed it on tx_data[66] in a whole run.
  int short_release_rounds = 8;

  task automatic short_transmit_release(int round);
    $display("%0.3f ns: tx_rst_n released for one lane clock, round %0d", $realtime, round);
    random_traffic(24, 24, 0, 25);
    drain();
    announce_reset("tx_rst_n");
    cioa_tb.u_link.sequence_restart = 1;
    cioa_tb.tx_rst_n = 0;
    cioa_tb.u_link.judging = 0;
    wait_ns(20.0);
    cioa_tb.u_link.judging = 1;
    cioa_tb.u_link.expect_reset_words = 1;

    // Release between two falling edges, so that tx_clk rises once while it is high
    @(negedge cioa_tb.tx_clk);
    cioa_tb.tx_rst_n = 1;
    @(negedge cioa_tb.tx_clk);
    cioa_tb.tx_rst_n = 0;
    wait_ns(16.0);

    cioa_tb.u_link.expect_reset_words = 0;
    cioa_tb.tx_rst_n = 1;
    wait_link_up();
  endtask

  //--------------------------------------------------------------------------------------------
  task automatic test_resets();
    axi_txn first_read, first_write;
    logic [31:0] value;
    logic [1:0] resp;
    realtime held_from;
    bit register_read_open;

    home.latency_min = 30.0;
    home.latency_max = 120.0;
    home.wrack_min = 10.0;
    home.wrack_max = 60.0;

    // Core reset alone
    $display("%0.3f ns: core_rst_n in traffic", $realtime);
    csr_write(REG_CTRL, 32'h2);
    random_traffic(150, 100);
    cioa_tb.u_axi.wait_accepted();
    wait_ns(50.0);
    announce_reset("core_rst_n", 0);
    cioa_tb.u_link.sequence_restart = 1;

    // Assert core_rst_n with a register read open, its address taken and
    // rready held off, and reset the master with the core
    cioa_tb.u_csr.rready_delay = 8;
    register_read_open = 1;
    fork
      begin
        logic [31:0] open_value;
        logic [1:0]  open_resp;
        cioa_tb.u_csr.read(REG_ID, open_value, open_resp);
        register_read_open = 0;
      end
    join_none
    do @(posedge cioa_tb.ctrl_clk_out); while (!(cioa_tb.csr_arvalid && cioa_tb.csr_arready));
    @(posedge cioa_tb.ctrl_clk_out);
    #0.3;
    $display("%0.3f ns: core_rst_n with a register read open (rvalid %b, rready %b)", $realtime,
             cioa_tb.csr_rvalid, cioa_tb.csr_rready);
    cioa_tb.core_rst_n = 0;
    cioa_tb.u_csr.reset();
    cioa_tb.core_reset_check = 1;
    model.cancel_open($realtime);
    wait_ns(12.0);

    cioa_tb.u_link.expect_align_words = 1;
    first_read = make_read(1, fresh_line());
    first_write = make_write(2, fresh_line(), WRITE_PARTIAL);
    wait_ns(18.0);
    cioa_tb.u_axi.hold = 0;
    read(first_read);
    write(first_write);
    cioa_tb.u_link.expect_align_words = 0;
    cioa_tb.core_reset_check = 0;
    cioa_tb.core_rst_n = 1;
    counter_base = model.epochs.size();
    lost_at_clear = 0;

    // The ctrl domain takes the first two ctrl_clk edges after the restart in
    // reset. The reset master has ended its read by then, and a read offered
    // for the next edge, the first out of reset, is answered.
    repeat (2) @(posedge cioa_tb.ctrl_clk_out);
    if (register_read_open || !cioa_tb.u_csr.aborted)
      model.fail("the register read open at the core reset did not end with the master's reset");
    cioa_tb.u_csr.rready_delay = 0;
    cioa_tb.u_csr.read(REG_ID, value, resp, 0);
    $display("%0.3f ns: first register read after the core reset gave %h", $realtime, value);
    if (value !== ID_VALUE || resp !== RESP_OKAY)
      model.fail($sformatf("first register read after core reset gave %h (response %0d)", value, resp));
    wait_link_up();
    drain();
    expect_slverr(first_read, "core reset");
    expect_slverr(first_write, "core reset");
    check_register(REG_CTRL, 32'h0);
    check_register(REG_ERROR, 32'h0);
    check_counters("after core reset");
    traffic_runs_again("after core reset");

    // ctrl reset alone: registers clear, traffic and link go on
    $display("%0.3f ns: ctrl_rst_n in traffic", $realtime);
    csr_write(REG_CTRL, 32'h2);
    software_link_reset();
    wait_link_up();
    check_register(REG_LINK_RESETS, 32'h1);
    random_traffic(150, 100);
    wait_ns(150.0);
    @(posedge cioa_tb.ctrl_clk_out);
    #0.3;
    cioa_tb.ctrl_rst_n = 0;
    cioa_tb.ctrl_reset_check = 1;
    wait_ns(30.0);
    cioa_tb.ctrl_reset_check = 0;
    cioa_tb.ctrl_rst_n = 1;
    counter_base = model.epochs.size();
    lost_at_clear = 0;
    cioa_tb.u_csr.read(REG_ID, value, resp, 0);
    if (value !== ID_VALUE || resp !== RESP_OKAY)
      model.fail($sformatf("first register read after ctrl reset gave %h (response %0d)", value, resp));
    check_register(REG_CTRL, 32'h0);
    check_register(REG_ERROR, 32'h0);
    check_register(REG_LINK_RESETS, 32'h0);
    check_register(REG_LOST_WRITES, 32'h0);
    drain();
    check_idle_registers("after ctrl reset");

    // Receive lane reset alone
    $display("%0.3f ns: rx_rst_n in traffic", $realtime);
    random_traffic(150, 100);
    cioa_tb.u_axi.wait_accepted();
    wait_ns(50.0);
    announce_reset("rx_rst_n");
    cioa_tb.rx_rst_n = 0;
    held_from = $realtime;
    wait_ns(8.0);
    csr_read(REG_STATUS, value);
    if (value[1:0] == 2'd2 || value[2])
      model.fail($sformatf("STATUS %h while rx_rst_n is asserted, expected link reset and receiver not aligned", value));
    wait_ns(40.0 - ($realtime - held_from));
    cioa_tb.u_axi.hold = 0;
    first_read = make_read(3, fresh_line());
    first_write = make_write(3, fresh_line(), WRITE_FULL);
    read(first_read);
    write(first_write);
    cioa_tb.rx_rst_n = 1;
    wait_link_up();
    drain();
    expect_slverr(first_read, "rx reset");
    expect_slverr(first_write, "rx reset");
    check_register(REG_ERROR, 32'h0, 32'h3);
    check_counters("after rx reset");
    traffic_runs_again("after rx reset");

    // Transmit lane reset alone
    $display("%0.3f ns: tx_rst_n in traffic", $realtime);
    random_traffic(150, 100);
    cioa_tb.u_axi.wait_accepted();
    wait_ns(50.0);
    announce_reset("tx_rst_n");
    cioa_tb.u_link.sequence_restart = 1;
    cioa_tb.tx_rst_n = 0;
    cioa_tb.u_link.judging = 0;
    wait_ns(20.0);
    cioa_tb.u_link.judging = 1;
    cioa_tb.u_link.expect_reset_words = 1;
    csr_read(REG_STATUS, value);
    if (value[1:0] == 2'd2)
      model.fail($sformatf("STATUS %h while tx_rst_n is asserted, expected link reset", value));
    wait_ns(20.0);
    cioa_tb.u_axi.hold = 0;
    first_read = make_read(4, fresh_line());
    first_write = make_write(4, fresh_line(), WRITE_PARTIAL);
    read(first_read);
    write(first_write);
    cioa_tb.u_link.expect_reset_words = 0;
    cioa_tb.tx_rst_n = 1;
    wait_link_up();
    drain();
    expect_slverr(first_read, "tx reset");
    expect_slverr(first_write, "tx reset");
    check_counters("after tx reset");
    traffic_runs_again("after tx reset");

    // Transmit resets released for one lane clock only
    for (int round = 0; round < short_release_rounds; round++) short_transmit_release(round);
    check_counters("after the short tx_rst_n releases");
    traffic_runs_again("after the short tx_rst_n releases");
    clear_errors();

    // Core and ctrl resets together, released in both orders
    for (int order = 0; order < 2; order++) begin
      $display("%0.3f ns: core and ctrl reset, %s released first", $realtime, order ? "core" : "ctrl");
      csr_write(REG_CTRL, 32'h2);
      drain();
      announce_reset("core_rst_n and ctrl_rst_n", 0);
      cioa_tb.u_link.sequence_restart = 1;
      cioa_tb.core_rst_n = 0;
      cioa_tb.ctrl_rst_n = 0;
      cioa_tb.core_reset_check = 1;
      wait_ns(30.0);
      if (order == 0) begin
        cioa_tb.ctrl_rst_n = 1;
      end else begin
        cioa_tb.core_reset_check = 0;
        cioa_tb.core_rst_n = 1;
      end
      wait_ns(30.0);
      cioa_tb.core_reset_check = 0;
      if (order == 0) cioa_tb.core_rst_n = 1;
      else cioa_tb.ctrl_rst_n = 1;
      counter_base = model.epochs.size();
      lost_at_clear = 0;
      cioa_tb.u_csr.read(REG_ID, value, resp, 0);
      if (value !== ID_VALUE || resp !== RESP_OKAY)
        model.fail($sformatf("first register read after the resets gave %h (response %0d)", value, resp));
      check_register(REG_CTRL, 32'h0);
      check_register(REG_ERROR, 32'h0);
      wait_link_up();
      check_counters("after core and ctrl reset");
      traffic_runs_again("after core and ctrl reset");
    end
    check_idle_registers("end of resets");
  endtask

  //--------------------------------------------------------------------------------------------
  // Searches of the receive aligner with groups 1 and 2 ahead. Each cause is held while the
  // partner's alignment flits arrive, and the aligner drains the groups meanwhile, so that the
  // search starts from each group's newest word, and these differ by the skew.
  task automatic test_align();
    home.latency_min = 30.0;
    home.latency_max = 120.0;

    for (int round = 0; round < 2; round++) begin
      $display("%0.3f ns: phy_link_up low across the partner's alignment flits, round %0d", $realtime, round);
      random_traffic(20, 20);
      drain();
      phy_link_drop(60.0 + 7.0 * round);
      wait_link_up();
      check_counters($sformatf("after phy_link_up low, round %0d", round));
    end

    $display("%0.3f ns: rx_rst_n across the partner's alignment flits", $realtime);
    announce_reset("rx_rst_n");
    cioa_tb.rx_rst_n = 0;
    wait_ns(60.0);
    cioa_tb.rx_rst_n = 1;
    wait_link_up();
    check_counters("after rx_rst_n");

    traffic_runs_again("after the skewed searches");
    check_idle_registers("end of align");
  endtask

  //--------------------------------------------------------------------------------------------
  // The adapter must take one of the partner's first alignment flits after the entry. Its
  // aligner waits at most eight core_clk cycles for the groups to meet, and the groups are
  // skewed by at most two lane clocks, with one more for the phase.
  task automatic check_first_echo(string where);
    int bound = int'($ceil(8.0 * cioa_tb.period_ns)) + 3;
    if (cioa_tb.u_link.first_echo < 0)
      model.fail($sformatf("%s: the adapter echoed no partner alignment flit", where));
    else if (cioa_tb.u_link.first_echo > bound)
      model.fail($sformatf("%s: the adapter first took partner alignment flit %0d after the entry, later than flit %0d",
                           where, cioa_tb.u_link.first_echo, bound));
    else
      $display("%0.3f ns: %s: the adapter first took partner alignment flit %0d after the entry (at most %0d)",
               $realtime, where, cioa_tb.u_link.first_echo, bound);
  endtask

  // One word in the form of an Align word, reserved bits clear, in one group, while the aligner
  // searches after CTRL.LINK_RESET and the partner still runs. Its number leads the partner's
  // next alignment flits by 7, and it reaches the aligner long before them, so the aligner must
  // give it up.
  task automatic test_lookalike();
    home.latency_min = 30.0;
    home.latency_max = 60.0;
    for (int group = 0; group < 4; group++) begin
      string where = $sformatf("after a look-alike word in group %0d", group);
      logic [7:0] number = cioa_tb.u_link.align_sequence + 8'd7;

      $display("%0.3f ns: Align look-alike word with number %0d in group %0d", $realtime, number, group);
      random_traffic(20, 20);
      drain();
      cioa_tb.u_link.watch_first_echo();
      software_link_reset();
      cioa_tb.u_link.lookalike_group = group;
      cioa_tb.u_link.lookalike_word = {OP_ALIGN, ALIGN_MARK, 1'b0, number, 9'(random32()), 30'd0};
      cioa_tb.u_link.lookalike_time = $realtime;
      cioa_tb.u_link.inject_lookalike = 1;
      wait_link_up();
      drain();
      check_counters(where);
      check_first_echo(where);
      traffic_runs_again(where);
    end
    check_idle_registers("end of lookalike");
  endtask

  // Read data whose words in one group all start like Align words, streaming while the aligner
  // searches after CTRL.LINK_RESET. Their numbers lead the partner's next alignment flits by 7.
  // With exact set, their reserved bits are clear too, so the aligner holds each of them.
  task automatic test_lookalike_stream(bit exact = 0);
    home.latency_min = 40.0;
    home.latency_max = 40.0;
    home.max_data_slots = 4;
    for (int group = 0; group < 4; group++) begin
      string where = $sformatf("after look-alike read data in group %0d", group);
      line_addr_t lines[$];
      logic [7:0] number = cioa_tb.u_link.align_sequence + 8'd7;

      $display("%0.3f ns: read data with Align look-alike words, number %0d, in group %0d", $realtime, number, group);
      for (int i = 0; i < 24; i++) begin
        axi_txn txn = make_write(i % 4, fresh_line(), WRITE_FULL);
        for (int beat = 0; beat < 2; beat++)
          txn.wdata[beat][64*group +: 64] = exact ? {OP_ALIGN, ALIGN_MARK, 1'b0, number, 9'(random32()), 30'd0}
                                                  : {OP_ALIGN, ALIGN_MARK, 1'b0, number, 39'(random32())};
        lines.push_back(txn.addr[47:6]);
        write(txn);
      end
      drain();

      // Start link reset once the partner sends the lines back
      foreach (lines[i]) read(make_read(i % 4, lines[i]));
      wait (cioa_tb.u_link.tx_sequence.size() > 0);
      cioa_tb.u_link.watch_first_echo();
      software_link_reset();
      wait_link_up();
      drain();
      check_counters(where);
      check_first_echo(where);
      traffic_runs_again(where);
    end
    check_idle_registers("end of lookalike_stream");
  endtask

  // One Align look-alike word in the read data of the partner's last line before its link reset.
  // The partner answers the read, open since before CTRL.LINK_RESET, while the adapter's first
  // alignment flit is in its receive path, the header 3 to 10 lane clocks ahead of its own first
  // alignment flit (a header and its two data flits take three). The word thus reaches the aligner
  // just before the partner's alignment flits. Every other word has its reserved bits clear. The
  // open read ends with SLVERR, and the line read again must bring the word back.
  task automatic test_lookalike_line();
    int leads[8] = '{3, 10, 6, 8, 4, 9, 5, 7};
    home.latency_min = 30.0;
    home.latency_max = 30.0;
    for (int group = 0; group < 4; group++)
      for (int trial = 0; trial < 4; trial++) begin
        int lead = leads[(4 * group + trial) % 8];
        int flit = (group + trial) % 2;
        int ahead = random_range(1, 15);
        logic [7:0] number;
        logic [63:0] word;
        logic [31:0] resets_before, resets_after;
        int epoch;
        line_addr_t line = fresh_line();
        axi_txn txn = make_write(0, line, WRITE_FULL);
        axi_txn open_read, again;
        string where;

        // Number the word ahead of the partner's next alignment flit, or at random
        if (trial >= 2) number = 8'(random_range(0, 255));
        else number = cioa_tb.u_link.align_sequence + 8'(ahead);
        if (trial % 2 == 1) word = {OP_ALIGN, ALIGN_MARK, 1'b0, number, 9'(random32()), 30'd0};
        else word = {OP_ALIGN, ALIGN_MARK, 1'b0, number, 39'({random32(), random32()})};
        where = $sformatf("after a look-alike word %h in group %0d of data flit %0d, %0d lane clocks ahead",
                          word, group, flit, lead);
        $display("%0.3f ns: look-alike word with number %0d in group %0d of data flit %0d, header %0d lane clocks ahead",
                 $realtime, number, group, flit, lead);

        // Write the line
        txn.wdata[flit][64*group +: 64] = word;
        write(txn);
        drain();

        // Read it with the answer held at the home
        cioa_tb.u_link.time_answer(lead);
        open_read = make_read(1, line);
        read(open_read);
        for (int wait_cycles = 0; home.answers_held() == 0 && wait_cycles < 500; wait_cycles++) cycles(1);
        if (home.answers_held() == 0) model.fail($sformatf("%s: the read did not reach the home", where));

        // Start link reset once
        csr_read(REG_LINK_RESETS, resets_before);
        cioa_tb.u_link.entries = 0;
        cioa_tb.u_link.run_starts = 0;
        cioa_tb.u_link.watch_first_echo();
        epoch = model.epochs.size();
        software_link_reset();
        wait_link_up();
        drain();

        // Check the answer's lead
        if (!cioa_tb.u_link.answer_sent)
          model.fail($sformatf("%s: the held CompData did not leave", where));
        else if (pin_span(0.0, cioa_tb.u_link.answer_ahead) != real'(lead))
          model.fail($sformatf("%s: the CompData header left %0.3f ns ahead of the partner's first alignment flit",
                               where, cioa_tb.u_link.answer_ahead));
        else
          $display("%0.3f ns: the CompData header left %0.3f ns ahead of the partner's first alignment flit",
                   $realtime, cioa_tb.u_link.answer_ahead);

        // Check one link reset at each side. A wrong count is taken as the model's, so that the
        // later trials are judged alone.
        csr_read(REG_LINK_RESETS, resets_after);
        if (resets_after != resets_before + 1) begin
          model.fail($sformatf("%s: LINK_RESETS went from %0d to %0d, expected one more", where, resets_before,
                               resets_after));
          model.recount(epoch, int'(resets_after - resets_before));
        end
        if (cioa_tb.u_link.entries != 1)
          model.fail($sformatf("%s: the partner entered link reset %0d times, expected once", where,
                               cioa_tb.u_link.entries));
        if (cioa_tb.u_link.run_starts != 1)
          model.fail($sformatf("%s: the partner started to run %0d times, expected once", where,
                               cioa_tb.u_link.run_starts));
        if (!open_read.responded || open_read.resp !== RESP_SLVERR)
          model.fail($sformatf("%s: the read open at the link reset answered %0d, expected SLVERR", where,
                               open_read.resp));
        check_counters(where);
        check_first_echo(where);

        // Read the line again
        again = make_read(2, line);
        read(again);
        drain();
        if (!again.responded || again.resp !== RESP_OKAY || again.comp_data[256*flit + 64*group +: 64] !== word)
          model.fail($sformatf("%s: the line read again answered %0d with %h, expected OKAY with the look-alike word",
                               where, again.resp, again.comp_data[256*flit + 64*group +: 64]));
        traffic_runs_again(where);
      end
    check_idle_registers("end of lookalike_line");
  endtask

  //--------------------------------------------------------------------------------------------
  task automatic test_illegal();
    line_addr_t lines[$];
    home.latency_min = 30.0;
    home.latency_max = 100.0;
    for (int i = 0; i < 16; i++) lines.push_back(fresh_line());

    $display("%0.3f ns: every illegal shape between legal requests", $realtime);
    for (int variant = 0; variant < 13; variant++) begin
      int id = variant % 4;
      line_addr_t line = lines[variant % 16];
      write(make_write(id, line, WRITE_ANY));
      write(make_illegal(1, id, line, variant));
      read(make_illegal(0, id, line, variant));
      read(make_read(id, line));
      write(make_write(id, line, WRITE_PARTIAL, 1));
    end
    drain();

    $display("%0.3f ns: illegal requests mixed into traffic", $realtime);
    cioa_tb.u_axi.ready_percent = 70;
    w_delay_choice = 9;
    for (int i = 0; i < 300; i++) begin
      line_addr_t line = lines[random_range(0, 15)];
      int id = random_range(0, 5);
      case (random_range(0, 3))
        0: write(make_illegal(1, id, line, random_range(0, 11)));
        1: read(make_illegal(0, id, line, random_range(0, 11)));
        2: write(make_write(id, line, WRITE_ANY, random_range(0, 1)));
        3: read(make_read(id, line, random_range(0, 1)));
      endcase
    end
    drain();
    foreach (lines[i]) read(make_read(7, lines[i]));
    drain();
  endtask

  //--------------------------------------------------------------------------------------------
  task automatic test_csr();
    logic [31:0] value;
    logic [1:0] resp;
    logic [11:0] read_only[5] = '{REG_STATUS, REG_LOST_WRITES, REG_LINK_RESETS, REG_CREDITS, REG_ID};
    logic [11:0] unmapped[8] = '{12'h01C, 12'h020, 12'h100, 12'h800, 12'hFFC, 12'h001, 12'h006, 12'h01B};
    realtime written;

    $display("%0.3f ns: reset values", $realtime);
    check_register(REG_ID, ID_VALUE);
    check_register(REG_CTRL, 32'h0);
    check_register(REG_ERROR, 32'h0);
    check_register(REG_LOST_WRITES, 32'h0);
    check_register(REG_LINK_RESETS, 32'h0);
    check_register(REG_CREDITS, 32'h2020_2020);
    check_register(REG_STATUS, 32'h0000_000E);

    $display("%0.3f ns: read data held while rready is low", $realtime);
    cioa_tb.u_csr.rready_delay = 4;
    check_register(REG_ID, ID_VALUE);
    if (cioa_tb.u_csr.held_read_changed) model.fail("ID read data changed while rready was low");
    csr_read(12'h020, value, RESP_SLVERR);
    if (cioa_tb.u_csr.held_read_changed || value !== 32'h0)
      model.fail($sformatf("unmapped read held with rready low gave %h", value));
    cioa_tb.u_csr.rready_delay = 0;

    $display("%0.3f ns: CTRL", $realtime);
    csr_write(REG_CTRL, 32'h2);
    check_register(REG_CTRL, 32'h2);
    csr_write(REG_CTRL, 32'hFFFF_FFFC);
    check_register(REG_CTRL, 32'h0, 32'h3);
    csr_write(REG_CTRL, 32'h2);

    $display("%0.3f ns: read-only and unmapped addresses", $realtime);
    foreach (read_only[i]) csr_write(read_only[i], 32'hFFFF_FFFF, RESP_SLVERR);
    foreach (unmapped[i]) begin
      csr_write(unmapped[i], 32'hFFFF_FFFF, RESP_SLVERR);
      csr_read(unmapped[i], value, RESP_SLVERR);
      if (value !== 32'h0) model.fail($sformatf("read of unmapped address %h returned %h", unmapped[i], value));
    end
    check_register(REG_ID, ID_VALUE);
    check_register(REG_CTRL, 32'h2);
    check_register(REG_ERROR, 32'h0);
    check_register(REG_LOST_WRITES, 32'h0);
    check_register(REG_LINK_RESETS, 32'h0);
    check_register(REG_CREDITS, 32'h2020_2020);
    check_register(REG_STATUS, 32'h0000_000E);

    $display("%0.3f ns: STATUS slots in use and CREDITS under load", $realtime);
    home.hold_credits(2);
    home.latency_min = 2000.0;
    home.latency_max = 2000.0;
    for (int i = 0; i < 40; i++) read(make_read(i % 4, fresh_line(), 1));
    wait_ns(400.0);
    check_register(REG_STATUS, 32'(40) << 8, 32'h7F00);
    csr_read(REG_CREDITS, value);
    if (value[21:16] != 0) model.fail($sformatf("CREDITS %h, expected VC2 empty", value));
    home.latency_min = 60.0;
    home.latency_max = 60.0;
    home.release_credits(2);
    drain();
    check_register(REG_CREDITS, home.expected_credits());

    $display("%0.3f ns: error bits, IRQ_ENABLE and csr_irq", $realtime);
    csr_write(REG_CTRL, 32'h0);
    announce_reset("excess credit");
    home.raw_slots.push_back(home.slot_word(OP_CREDIT, 0, 0, '0));
    wait_ns(100.0);
    wait_link_up();
    check_register(REG_ERROR, 32'h1);
    check_register(REG_LINK_RESETS, 32'h1);
    if (cioa_tb.csr_irq !== 1'b0) model.fail("csr_irq high with IRQ_ENABLE clear");
    csr_write(REG_CTRL, 32'h2);
    cycles(4);
    if (cioa_tb.csr_irq !== 1'b1) model.fail("csr_irq low with IRQ_ENABLE and ERROR.CREDIT set");
    csr_write(REG_ERROR, 32'h6);
    check_register(REG_ERROR, 32'h1);
    if (cioa_tb.csr_irq !== 1'b1) model.fail("csr_irq fell with ERROR.CREDIT still set");
    cioa_tb.u_csr.write(REG_ERROR, 32'h1, resp);
    written = cioa_tb.u_csr.last_write_time;
    if (cioa_tb.irq_fall_time < written || cioa_tb.irq_fall_time > written + 2.0 * 1.776 + 0.01)
      model.fail($sformatf("csr_irq fell at %0.3f ns after the clearing write at %0.3f ns", cioa_tb.irq_fall_time, written));
    check_register(REG_ERROR, 32'h0);

    $display("%0.3f ns: CTRL.LINK_RESET", $realtime);
    software_link_reset(1);
    check_register(REG_CTRL, 32'h2);
    wait_link_up();
    check_register(REG_LINK_RESETS, 32'h2);
    check_register(REG_STATUS, 32'h0000_000E);

    $display("%0.3f ns: STATUS while the PHY is down", $realtime);
    announce_reset("phy_link_up falling");
    cioa_tb.phy_link_up = 0;
    wait_ns(60.0);
    csr_read(REG_STATUS, value);
    if (value[3] || value[1:0] == 2'd2) model.fail($sformatf("STATUS %h with phy_link_up low", value));
    cioa_tb.phy_link_up = 1;
    wait_link_up();
    check_register(REG_LINK_RESETS, 32'h3);
    clear_errors();
    csr_write(REG_CTRL, 32'h0);
    traffic_runs_again("end of csr");
    check_idle_registers("end of csr");
  endtask

  //--------------------------------------------------------------------------------------------
  task automatic test_random(int seed);
    int rounds = 3;
    $display("%0.3f ns: random traffic with seed %0d", $realtime, seed);
    for (int round = 0; round < rounds; round++) begin
      home.latency_min = real'(random_range(10, 60));
      home.latency_max = home.latency_min + real'(random_range(0, 80));
      home.wrack_min = real'(random_range(5, 30));
      home.wrack_max = home.wrack_min + real'(random_range(0, 60));
      home.max_data_slots = random_range(1, 4);
      home.snoop_interval = random_chance(70) ? real'(random_range(10, 60)) : 0.0;
      cioa_tb.u_axi.ready_percent = random_range(50, 100);
      cioa_tb.u_axi.request_gap_percent = random_range(0, 30);
      cioa_tb.u_axi.beat_gap_percent = random_range(0, 30);
      background_ids = random_range(1, 8);
      background_full = random_range(10, 90);
      w_delay_choice = 9;
      $display("%0.3f ns: round %0d, latency %0.0f to %0.0f ns, %0d data slots, snoop every %0.0f ns, %0d IDs",
               $realtime, round, home.latency_min, home.latency_max, home.max_data_slots, home.snoop_interval,
               background_ids);
      random_traffic(250, random_range(8, 120), 5, random_range(30, 70));
      if (round == 1 && seed % 2 == 0) begin
        wait_ns(200.0);
        software_link_reset();
        wait_link_up();
      end
      drain();
    end
    home.snoop_interval = 0.0;
    drain();
    cioa_tb.u_axi.ready_percent = 100;
    cioa_tb.u_axi.request_gap_percent = 0;
    cioa_tb.u_axi.beat_gap_percent = 0;
    clear_errors();
    check_idle_registers("end of random");
  endtask

  // A run may name several tests, joined by '+', which then run in turn
  task automatic run(string names, int seed);
    string name;
    int start;
    model = cioa_tb.model;
    home = cioa_tb.home;
    start = 0;
    for (int i = 0; i <= names.len(); i++) begin
      if (i == names.len() || names[i] == "+") begin
        name = names.substr(start, i - 1);
        start = i + 1;
        run_one(name, seed);
      end
    end
  endtask

  task automatic run_one(string name, int seed);
    $display("%0.3f ns: test %s", $realtime, name);
    new_region();
    case (name)
      "workload": test_workload();
      "fast_home": test_fast_home();
      "hazards": test_hazards();
      "snoops": test_snoops();
      "writes": test_writes();
      "order": test_order();
      "credits": test_credits();
      "linkreset": test_linkreset();
      "align": test_align();
      "lookalike": test_lookalike();
      "lookalike_stream": test_lookalike_stream();
      "lookalike_exact_stream": test_lookalike_stream(1);
      "lookalike_line": test_lookalike_line();
      "resets": test_resets();
      "illegal": test_illegal();
      "csr": test_csr();
      "random": test_random(seed);
      "handshakes": test_handshakes();
      "entries": test_entries();
      default: model.fail($sformatf("no test named %s", name));
    endcase
  endtask

endmodule
