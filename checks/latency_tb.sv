// Pipeline latency testbench

`timescale 1ns/1ps

module latency_tb;

  localparam logic [3:0] OP_RDSHARED = 4'd1;
  localparam logic [3:0] OP_RDOWN    = 4'd2;
  localparam logic [3:0] OP_MKOWN    = 4'd3;
  localparam logic [3:0] OP_WRBACK   = 4'd4;
  localparam logic [3:0] OP_COMPDATA = 4'd6;
  localparam logic [3:0] OP_COMPOWN  = 4'd7;
  localparam logic [3:0] OP_WRACK    = 4'd8;
  localparam logic [3:0] OP_CREDIT   = 4'd10;
  localparam logic [3:0] OP_ALIGN    = 4'd15;
  localparam int         TIMEOUT     = 3000;

  // Ports
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ctrl_rst_n = 1'b0;
  logic         rx_rst_n = 1'b0;
  logic         tx_rst_n = 1'b0;
  logic         phy_link_up = 1'b1;
  logic         axi_awvalid = 1'b0;
  logic         axi_awready;
  logic [7:0]   axi_awid = '0;
  logic [47:0]  axi_awaddr = '0;
  logic [7:0]   axi_awlen = 8'd1;
  logic [2:0]   axi_awsize = 3'd5;
  logic [1:0]   axi_awburst = 2'd1;
  logic [3:0]   axi_awqos = '0;
  logic         axi_wvalid = 1'b0;
  logic         axi_wready;
  logic [255:0] axi_wdata = '0;
  logic [31:0]  axi_wstrb = '1;
  logic         axi_wlast = 1'b0;
  logic         axi_bvalid;
  logic         axi_bready = 1'b1;
  logic [7:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid = 1'b0;
  logic         axi_arready;
  logic [7:0]   axi_arid = '0;
  logic [47:0]  axi_araddr = '0;
  logic [7:0]   axi_arlen = 8'd1;
  logic [2:0]   axi_arsize = 3'd5;
  logic [1:0]   axi_arburst = 2'd1;
  logic [3:0]   axi_arqos = '0;
  logic         axi_rvalid;
  logic         axi_rready = 1'b1;
  logic [7:0]   axi_rid;
  logic [255:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         csr_awvalid = 1'b0;
  logic         csr_awready;
  logic [11:0]  csr_awaddr = '0;
  logic         csr_wvalid = 1'b0;
  logic         csr_wready;
  logic [31:0]  csr_wdata = '0;
  logic [3:0]   csr_wstrb = '0;
  logic         csr_bvalid;
  logic         csr_bready = 1'b1;
  logic [1:0]   csr_bresp;
  logic         csr_arvalid = 1'b0;
  logic         csr_arready;
  logic [11:0]  csr_araddr = '0;
  logic         csr_rvalid;
  logic         csr_rready = 1'b1;
  logic [31:0]  csr_rdata;
  logic [1:0]   csr_rresp;
  logic         csr_irq;
  logic         ctrl_clk_out;
  logic [3:0]   rx_clk = '0;
  logic [127:0] rx_data = '0;
  logic         tx_clk = 1'b0;
  logic [3:0]   tx_fwd_clk;
  logic [127:0] tx_data;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [19:0]  scan_in = '0;
  logic [19:0]  scan_out;

  cioa dut (.*);

  // Clocks: core at 1.125 GHz, lanes at 1.0 GHz
  always #0.444 core_clk = !core_clk;

  initial begin
    #0.21;
    forever #0.5 tx_clk = !tx_clk;
  end

  // Partner state
  bit          partner_running;
  bit          partner_aligned;
  bit          ack_sent;
  bit          ack_seen;
  bit          adapter_running;
  bit          failed;
  logic [7:0]  align_number;
  bit          echo_valid;
  logic [7:0]  echo_number;
  logic [255:0] send_queue [$];
  logic [255:0] lane_flit [64];
  logic [63:0] requests [$];
  logic [63:0] wrbacks [$];
  int          data_left;
  bit          hold_requests;
  bit          hold_wrbacks;

  function automatic logic [63:0] message(logic [3:0] op, logic [1:0] vc, logic [8:0] tag, logic [41:0] line);
    return {op, vc, tag, 7'd0, line};
  endfunction

  // Each Align word echoes the sequence number of the last alignment flit
  // received (Interface, Flits and Link reset), which the adapter needs to
  // take the partner's flits as current. The bench starts once, from the
  // power-on entry, so every alignment flit that it receives is current.
  function automatic logic [63:0] align_word(bit received, logic [7:0] number);
    return {OP_ALIGN, 12'hA1C, received, number, echo_valid, echo_number, 30'd0};
  endfunction

  // Data words keep their top nibble clear, so that no data word reads as a message
  function automatic logic [255:0] data_flit(logic [5:0] tag, bit half);
    logic [255:0] flit;
    for (int word = 0; word < 4; word++) begin
      flit[64*word +: 64] = {4'h0, 52'h0C10_A000_0000 + 52'(tag), 1'b0, half, 2'(word), 4'h5};
    end
    return flit;
  endfunction

  // One flit toward the adapter each lane clock
  initial begin
    int number = 0;
    #5.0;
    forever begin
      logic [255:0] flit;

      // Assign the idle flit first: Verilator 5.046 popped the queue before
      // testing its size when both branches of an if assigned the flit
      flit = '0;
      if (partner_running && send_queue.size() > 0) flit = send_queue.pop_front();
      if (!partner_running) begin
        flit = {4{align_word(partner_aligned, align_number)}};
        align_number++;
        if (partner_aligned) ack_sent = 1;
        if (ack_sent && ack_seen) partner_running = 1;
      end
      lane_flit[number % 64] = flit;
      number++;
      #1.0;
    end
  end

  // Each group on its own clock phase: bits 31:0 follow the rising edge, 63:32 the falling
  for (genvar group = 0; group < 4; group++) begin : g_lane
    initial begin
      int number = 0;
      #(5.0 + 0.07 + 0.2 * group);
      forever begin
        logic [63:0] word;
        word = lane_flit[number % 64][64*group +: 64];
        number++;
        rx_data[32*group +: 32] = word[31:0];
        #0.25 rx_clk[group] = 1'b1;
        #0.25 rx_data[32*group +: 32] = word[63:32];
        #0.25 rx_clk[group] = 1'b0;
        #0.25;
      end
    end
  end

  // Sample the adapter's lanes a quarter period after each forwarded edge
  initial begin
    logic [127:0] low;
    logic [255:0] flit;
    forever begin
      @(posedge tx_fwd_clk[0]);
      #0.25 low = tx_data;
      @(negedge tx_fwd_clk[0]);
      #0.25;
      for (int group = 0; group < 4; group++) begin
        flit[64*group +: 64] = {tx_data[32*group +: 32], low[32*group +: 32]};
      end
      receive(flit);
    end
  end

  function automatic void receive(logic [255:0] flit);
    bit all_align = 1;
    for (int slot = 0; slot < 4; slot++) begin
      all_align &= (flit[64*slot+63 -: 16] == 16'hFA1C) && (flit[64*slot +: 64] == flit[63:0]);
    end

    // Alignment handshake
    if (!partner_running) begin
      if (all_align) begin
        partner_aligned = 1;
        echo_valid = 1;
        echo_number = flit[46:39];
        if (flit[47]) ack_seen = 1;
      end
      return;
    end

    // Data flits of write-backs, then headers
    if (data_left > 0) begin
      data_left--;
      return;
    end
    if (all_align) begin
      if (!flit[47]) begin
        $display("ERROR: adapter restarted link reset at %0.3f ns", $realtime);
        failed = 1;
      end
      return;
    end
    if (!adapter_running) begin
      adapter_running = 1;
      $display("%0.3f ns: adapter running, sending credits", $realtime);
      for (int credit = 0; credit < 4; credit++) begin
        send_queue.push_back({message(OP_CREDIT, 2'd3, 9'd0, 42'd0), message(OP_CREDIT, 2'd2, 9'd0, 42'd0),
                              message(OP_CREDIT, 2'd1, 9'd0, 42'd0), message(OP_CREDIT, 2'd0, 9'd0, 42'd0)});
      end
    end
    for (int slot = 0; slot < 4; slot++) begin
      logic [63:0] word = flit[64*slot +: 64];
      case (word[63:60])
        OP_RDSHARED, OP_RDOWN, OP_MKOWN: requests.push_back(word);
        OP_WRBACK: begin
          wrbacks.push_back(word);
          data_left += 2;
        end
        default: ;
      endcase
    end
  endfunction

  // Home: answer requests and write-backs unless a test holds them
  function automatic void answer(logic [63:0] request);
    logic [8:0] tag = request[57:49];
    if (request[63:60] == OP_MKOWN) begin
      send_queue.push_back({192'd0, message(OP_COMPOWN, 2'd0, tag, 42'd0)});
    end else begin
      send_queue.push_back({192'd0, message(OP_COMPDATA, 2'd0, tag, 42'd0)});
      send_queue.push_back(data_flit(tag[5:0], 0));
      send_queue.push_back(data_flit(tag[5:0], 1));
    end
  endfunction

  initial begin
    forever begin
      @(posedge tx_clk);
      while (!hold_requests && requests.size() > 0) answer(requests.pop_front());
      while (!hold_wrbacks && wrbacks.size() > 0) begin
        send_queue.push_back({192'd0, message(OP_WRACK, 2'd0, wrbacks.pop_front()[57:49], 42'd0)});
      end
    end
  end

  // Monitors, sampled at each core_clk edge, which counts as one cycle
  int          cycle;
  int          aw_cycle;
  int          ar_cycle;
  int          w_cycles [$];
  int          r_lasts;
  int          b_count;
  logic [41:0] watch_line;
  bit          watch_line_armed;
  int          header_cycle;
  logic [63:0] watch_word;
  bit          watch_word_armed;
  int          pop_cycle;
  int          retry_slot;
  int          retry_cycle;
  logic [255:0] written_flit;

  assign written_flit = dut.fifo_flit;

  always @(posedge core_clk) begin
    cycle++;
    if (axi_awvalid && axi_awready) aw_cycle = cycle;
    if (axi_arvalid && axi_arready) ar_cycle = cycle;
    if (axi_wvalid && axi_wready) w_cycles.push_back(cycle);
    if (axi_rvalid && axi_rready && axi_rlast) r_lasts++;
    if (axi_bvalid && axi_bready) b_count++;

    // Header of the watched line written into the transmit FIFO
    if (watch_line_armed && dut.u_tx_fifo_ctrl.write) begin
      for (int slot = 0; slot < 4; slot++) begin
        logic [63:0] word;
        word = written_flit[64*slot +: 64];
        if (word[63:60] inside {OP_RDSHARED, OP_RDOWN, OP_MKOWN} && word[41:0] == watch_line) begin
          header_cycle = cycle;
          watch_line_armed = 0;
        end
      end
    end

    // Watched completion leaving the receive FIFO of group 0
    if (watch_word_armed && dut.u_rx_lane0.take && dut.u_rx_lane0.head_word == watch_word) begin
      pop_cycle = cycle;
      watch_word_armed = 0;
    end

    // Waiting request presented again at the lookup arbiter
    if (retry_cycle < 0 && pop_cycle >= 0 && dut.u_core.u_hazard.retry_valid_q
        && int'(dut.u_core.u_hazard.retry_slot_q) == retry_slot) begin
      retry_cycle = cycle;
    end
  end

  task automatic report(string name, int figure, string detail);
    if (figure < 0) begin
      $display("latency_%s missing  %s", name, detail);
      failed = 1;
    end else begin
      $display("latency_%s %0d  %s", name, figure, detail);
    end
  endtask

  task automatic settle(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // Wait for the R bursts and B responses counted so far, and for the home to drain
  task automatic drain(int reads, int writes);
    int waited = 0;
    while ((r_lasts < reads || b_count < writes || send_queue.size() > 0 || requests.size() > 0
            || wrbacks.size() > 0 || data_left > 0) && waited < TIMEOUT) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited == TIMEOUT) begin
      $display("ERROR: responses missing: %0d of %0d R bursts, %0d of %0d B", r_lasts, reads, b_count, writes);
      failed = 1;
    end
    settle(60);
  endtask

  task automatic wait_header();
    int waited = 0;
    while (header_cycle < 0 && waited < TIMEOUT) begin
      @(posedge core_clk);
      waited++;
    end
  endtask

  // Address handshake at the next edge while ready is high
  task automatic read_address(logic [47:0] address);
    @(negedge core_clk);
    axi_arvalid = 1'b1;
    axi_araddr  = address;
    axi_arid    = axi_arid + 8'd1;
    ar_cycle    = -1;
    while (ar_cycle < 0) @(negedge core_clk);
    axi_arvalid = 1'b0;
  endtask

  // AW at edge E and the two W beats at E+first and E+first+1
  task automatic write_line(logic [47:0] address, int first);
    int start = (first < 0) ? first : 0;
    aw_cycle = -1;
    w_cycles.delete();
    for (int step = start; step <= first + 2; step++) begin
      @(negedge core_clk);
      axi_awvalid = (step == 0);
      axi_awaddr  = address;
      axi_awid    = 8'd7;
      axi_wvalid  = (step == first) || (step == first + 1);
      axi_wdata   = {4{4'h0, 60'(address) + 60'(step)}};
      axi_wstrb   = '1;
      axi_wlast   = (step == first + 1);
    end
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
  endtask

  // Request latency: address handshake to the header's transmit FIFO write
  task automatic measure_read(logic [47:0] address);
    watch_line       = address[47:6];
    header_cycle     = -1;
    watch_line_armed = 1;
    read_address(address);
    wait_header();
    report("read", (header_cycle < 0) ? -1 : header_cycle - ar_cycle, "AR to RdShared header");
  endtask

  function automatic string offset(int cycles);
    return (cycles < 0) ? $sformatf("%0d", cycles) : $sformatf("+%0d", cycles);
  endfunction

  task automatic measure_write(string name, logic [47:0] address, int first);
    int figure = -1;
    string detail;
    watch_line       = address[47:6];
    header_cycle     = -1;
    watch_line_armed = 1;
    write_line(address, first);
    wait_header();
    detail = $sformatf("AW to MkOwn header, W beats at AW%s and AW%s", offset(first), offset(first + 1));
    if (w_cycles.size() != 2 || w_cycles[0] - aw_cycle != first || w_cycles[1] - aw_cycle != first + 1) begin
      detail = $sformatf("%s, but taken at %0d and %0d of AW %0d", detail,
                         (w_cycles.size() > 0) ? w_cycles[0] : -1, (w_cycles.size() > 1) ? w_cycles[1] : -1, aw_cycle);
    end else if (header_cycle >= 0) begin
      figure = header_cycle - aw_cycle;
    end
    report(name, figure, detail);
  endtask

  // Wake latency: the releasing message leaves the receive FIFO, the
  // blocked request of the same line is presented again at the arbiter
  task automatic block_behind(logic [47:0] address);
    int waited = 0;
    read_address(address);
    while (dut.u_core.u_hazard.waiting_q == '0 && waited < TIMEOUT) begin
      @(posedge core_clk);
      waited++;
    end
    retry_slot = -1;
    for (int slot = 0; slot < 64; slot++) begin
      if (dut.u_core.u_hazard.waiting_q[slot]) retry_slot = slot;
    end
    settle(20);
  endtask

  task automatic wait_retry();
    int waited = 0;
    while (retry_cycle < 0 && waited < TIMEOUT) begin
      @(posedge core_clk);
      waited++;
    end
  endtask

  task automatic measure_wake_compdata(logic [47:0] address);
    logic [63:0] request;
    int waited = 0;
    hold_requests = 1;
    read_address(address);
    while (requests.size() == 0 && waited < TIMEOUT) begin
      @(posedge core_clk);
      waited++;
    end
    block_behind(address);
    pop_cycle   = -1;
    retry_cycle = -1;
    if (requests.size() > 0 && retry_slot >= 0) begin
      request = requests.pop_front();
      watch_word       = message(OP_COMPDATA, 2'd0, request[57:49], 42'd0);
      watch_word_armed = 1;
      answer(request);
      hold_requests = 0;
      wait_retry();
    end
    hold_requests = 0;
    report("wake_compdata", (pop_cycle < 0 || retry_cycle < 0) ? -1 : retry_cycle - pop_cycle,
           $sformatf("CompData pop to the retry of slot %0d", retry_slot));
  endtask

  task automatic measure_wake_wrack(logic [47:0] address);
    logic [63:0] wrback;
    int waited = 0;
    hold_wrbacks = 1;
    write_line(address, 0);
    while (wrbacks.size() == 0 && waited < TIMEOUT) begin
      @(posedge core_clk);
      waited++;
    end
    block_behind(address);
    pop_cycle   = -1;
    retry_cycle = -1;
    if (wrbacks.size() > 0 && retry_slot >= 0) begin
      wrback = wrbacks.pop_front();
      watch_word       = message(OP_WRACK, 2'd0, wrback[57:49], 42'd0);
      watch_word_armed = 1;
      send_queue.push_back({192'd0, watch_word});
      hold_wrbacks = 0;
      wait_retry();
    end
    hold_wrbacks = 0;
    report("wake_wrack", (pop_cycle < 0 || retry_cycle < 0) ? -1 : retry_cycle - pop_cycle,
           $sformatf("WrAck pop to the retry of slot %0d", retry_slot));
  endtask

  // Run
  initial begin
    int waited = 0;
    int reads = 0;
    int writes = 0;

    // Release every reset and wait for the link and its credits
    #20.0;
    core_rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    rx_rst_n   = 1'b1;
    tx_rst_n   = 1'b1;
    while (!(adapter_running && dut.u_hdr_queue.credit_count[3] == 6'd32) && waited < 20 * TIMEOUT) begin
      @(posedge core_clk);
      waited++;
    end
    if (!adapter_running) begin
      $display("ERROR: the link did not come up");
      $finish;
    end
    $display("%0.3f ns: link up with credits after %0d cycles", $realtime, waited);
    settle(40);

    // Request pipeline
    measure_read(48'h0000_1234_5000);
    drain(++reads, writes);
    measure_write("write_w0", 48'h0000_2234_5040, -1);
    drain(reads, ++writes);
    measure_write("write_w1", 48'h0000_3234_5080, 0);
    drain(reads, ++writes);
    measure_write("write_w2", 48'h0000_4234_50C0, 1);
    drain(reads, ++writes);
    measure_write("write_late", 48'h0000_5234_5100, 2);
    drain(reads, ++writes);

    // Wake of a blocked request
    measure_wake_compdata(48'h0000_6234_5140);
    reads += 2;
    drain(reads, writes);
    measure_wake_wrack(48'h0000_7234_5180);
    writes++;
    reads++;
    drain(reads, writes);

    if (failed) $display("latency bench FAILED");
    else $display("latency bench done");
    $finish;
  end

endmodule
