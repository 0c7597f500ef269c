// Coherent I/O adapter testbench

module cioa_tb;
  import cioa_model_pkg::*;
  import home_agent_pkg::*;

  real period_ns = 0.888;

  // Clocks and resets
  logic core_clk = 0;
  logic core_rst_n = 0;
  logic ctrl_rst_n = 0;
  logic rx_rst_n = 0;
  logic tx_rst_n = 0;
  logic phy_link_up = 1;

  // AXI4
  logic         axi_awvalid, axi_awready;
  logic [7:0]   axi_awid;
  logic [47:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic [3:0]   axi_awqos;
  logic         axi_wvalid, axi_wready;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid, axi_bready;
  logic [7:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid, axi_arready;
  logic [7:0]   axi_arid;
  logic [47:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic [3:0]   axi_arqos;
  logic         axi_rvalid, axi_rready;
  logic [7:0]   axi_rid;
  logic [255:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;

  // AXI4-Lite
  logic         csr_awvalid, csr_awready;
  logic [11:0]  csr_awaddr;
  logic         csr_wvalid, csr_wready;
  logic [31:0]  csr_wdata;
  logic [3:0]   csr_wstrb;
  logic         csr_bvalid, csr_bready;
  logic [1:0]   csr_bresp;
  logic         csr_arvalid, csr_arready;
  logic [11:0]  csr_araddr;
  logic         csr_rvalid, csr_rready;
  logic [31:0]  csr_rdata;
  logic [1:0]   csr_rresp;
  logic         csr_irq;
  logic         ctrl_clk_out;

  // Lanes and test
  logic [3:0]   rx_clk;
  logic [127:0] rx_data;
  logic         tx_clk;
  logic [3:0]   tx_fwd_clk;
  logic [127:0] tx_data;
  logic         scan_en = 0;
  logic         test_mode = 0;
  logic [19:0]  scan_in = '0;
  logic [19:0]  scan_out;

  cioa_model model;
  home_agent home;

  cioa dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .ctrl_rst_n   (ctrl_rst_n),
    .rx_rst_n     (rx_rst_n),
    .tx_rst_n     (tx_rst_n),
    .phy_link_up  (phy_link_up),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_awid     (axi_awid),
    .axi_awaddr   (axi_awaddr),
    .axi_awlen    (axi_awlen),
    .axi_awsize   (axi_awsize),
    .axi_awburst  (axi_awburst),
    .axi_awqos    (axi_awqos),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_wlast    (axi_wlast),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_bid      (axi_bid),
    .axi_bresp    (axi_bresp),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_arid     (axi_arid),
    .axi_araddr   (axi_araddr),
    .axi_arlen    (axi_arlen),
    .axi_arsize   (axi_arsize),
    .axi_arburst  (axi_arburst),
    .axi_arqos    (axi_arqos),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_rid      (axi_rid),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .axi_rlast    (axi_rlast),
    .csr_awvalid  (csr_awvalid),
    .csr_awready  (csr_awready),
    .csr_awaddr   (csr_awaddr),
    .csr_wvalid   (csr_wvalid),
    .csr_wready   (csr_wready),
    .csr_wdata    (csr_wdata),
    .csr_wstrb    (csr_wstrb),
    .csr_bvalid   (csr_bvalid),
    .csr_bready   (csr_bready),
    .csr_bresp    (csr_bresp),
    .csr_arvalid  (csr_arvalid),
    .csr_arready  (csr_arready),
    .csr_araddr   (csr_araddr),
    .csr_rvalid   (csr_rvalid),
    .csr_rready   (csr_rready),
    .csr_rdata    (csr_rdata),
    .csr_rresp    (csr_rresp),
    .csr_irq      (csr_irq),
    .ctrl_clk_out (ctrl_clk_out),
    .rx_clk       (rx_clk),
    .rx_data      (rx_data),
    .tx_clk       (tx_clk),
    .tx_fwd_clk   (tx_fwd_clk),
    .tx_data      (tx_data),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  axi_master u_axi (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .awid    (axi_awid),
    .awaddr  (axi_awaddr),
    .awlen   (axi_awlen),
    .awsize  (axi_awsize),
    .awburst (axi_awburst),
    .awqos   (axi_awqos),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .wlast   (axi_wlast),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .bid     (axi_bid),
    .bresp   (axi_bresp),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .arid    (axi_arid),
    .araddr  (axi_araddr),
    .arlen   (axi_arlen),
    .arsize  (axi_arsize),
    .arburst (axi_arburst),
    .arqos   (axi_arqos),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready),
    .rid     (axi_rid),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast)
  );

  csr_master u_csr (
    .clk     (ctrl_clk_out),
    .awvalid (csr_awvalid),
    .awready (csr_awready),
    .awaddr  (csr_awaddr),
    .wvalid  (csr_wvalid),
    .wready  (csr_wready),
    .wdata   (csr_wdata),
    .wstrb   (csr_wstrb),
    .bvalid  (csr_bvalid),
    .bready  (csr_bready),
    .bresp   (csr_bresp),
    .arvalid (csr_arvalid),
    .arready (csr_arready),
    .araddr  (csr_araddr),
    .rvalid  (csr_rvalid),
    .rready  (csr_rready),
    .rdata   (csr_rdata),
    .rresp   (csr_rresp)
  );

  link_partner u_link (
    .rx_clk     (rx_clk),
    .rx_data    (rx_data),
    .tx_clk     (tx_clk),
    .tx_fwd_clk (tx_fwd_clk),
    .tx_data    (tx_data)
  );

  cioa_tests u_tests ();

  // Core clock from the period that the run is given. Its first rising edge
  // comes half a period after the start, delayed by core_phase_ns: the stream
  // tests sweep it against tx_clk's, whose first rising edge comes 0.71 ns
  // after the start.
  real core_phase_ns = 0.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("core_phase_ns=%f", core_phase_ns));
    #(core_phase_ns);
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  longint core_cycles;
  always @(posedge core_clk) core_cycles++;

  // Reset checks at the ports
  bit      core_reset_check;
  bit      ctrl_reset_check;
  int      core_reset_cycles;
  int      ctrl_reset_cycles;
  realtime irq_fall_time;

  always @(negedge csr_irq) irq_fall_time = $realtime;

  // The register port's outputs are held from the synchronized core reset
  // on, so they are judged from the third core_clk edge, whatever state the
  // ctrl registers are in. The ctrl domain itself takes the core reset only
  // at a later ctrl_clk edge, or at none where the divider powers up stopped.
  always @(posedge core_clk) begin
    core_reset_cycles = core_reset_check ? core_reset_cycles + 1 : 0;
    if (core_reset_cycles > 2 && model != null) begin
      if (csr_awready || csr_wready || csr_arready)
        model.fail("register port ready high while core_rst_n is asserted");
      if (csr_bvalid || csr_rvalid)
        model.fail("register response offered while core_rst_n is asserted");
      if (csr_irq)
        model.fail("csr_irq high while core_rst_n is asserted");
    end
    if (core_reset_cycles > 6 && model != null) begin
      if (axi_awready || axi_wready || axi_arready)
        model.fail("AXI ready high while core_rst_n is asserted");
      if (axi_bvalid || axi_rvalid)
        model.fail("AXI response offered while core_rst_n is asserted");
      if (ctrl_clk_out !== 1'b0)
        model.fail("ctrl_clk_out not stopped low while core_rst_n is asserted");
    end
  end

  always @(posedge ctrl_clk_out) begin
    ctrl_reset_cycles = ctrl_reset_check ? ctrl_reset_cycles + 1 : 0;
    if (ctrl_reset_cycles > 3) begin
      if (csr_awready || csr_wready || csr_arready)
        model.fail("register port ready high while ctrl_rst_n is asserted");
      if (csr_irq)
        model.fail("csr_irq high while ctrl_rst_n is asserted");
    end
  end

  // Count the register transfers open at the master. B and R may only answer
  // one of them, and a core reset ends them all with the master's reset.
  // The master does not sample while it is in reset.
  int register_writes_open;
  int register_reads_open;

  always @(negedge core_rst_n) begin
    register_writes_open = 0;
    register_reads_open = 0;
  end

  always @(posedge ctrl_clk_out) begin
    if (core_rst_n && model != null) begin
      if (csr_bvalid && register_writes_open == 0)
        model.fail("register write response offered with no write open");
      else if (csr_bvalid && csr_bready)
        register_writes_open--;
      if (csr_rvalid && register_reads_open == 0)
        model.fail("register read response offered with no read open");
      else if (csr_rvalid && csr_rready)
        register_reads_open--;
      if (csr_awvalid && csr_awready) register_writes_open++;
      if (csr_arvalid && csr_arready) register_reads_open++;
    end
  end

  // Register port through the power-on reset. The master is released with
  // the core, holds bready and rready high and offers a write and a read for
  // the first ctrl_clk_out edge after the release. The ctrl domain is still
  // in reset at that edge and the next, and both must be answered after them.
  realtime power_up_limit_ns = 200.0;
  bit      power_up_done;

  initial begin
    bit          write_done;
    bit          read_done;
    logic [1:0]  write_resp;
    logic [1:0]  read_resp;
    logic [31:0] read_value;
    realtime     released;

    core_reset_check = 1;
    wait (core_rst_n);
    core_reset_check = 0;
    released = $realtime;
    u_csr.bready = 1;
    u_csr.rready = 1;
    fork
      begin
        u_csr.write(REG_CTRL, 32'h0, write_resp, 0);
        write_done = 1;
      end
      begin
        u_csr.read(REG_ID, read_value, read_resp, 0);
        read_done = 1;
      end
    join_none

    // Check the outputs at the two edges that the ctrl domain takes in reset
    for (int edge_count = 1; edge_count <= 2; edge_count++) begin
      @(posedge ctrl_clk_out);
      if (csr_awready || csr_wready || csr_arready || csr_bvalid || csr_rvalid || csr_irq)
        model.fail($sformatf("register port output high at ctrl_clk_out edge %0d after the power-on reset (awready %b, wready %b, arready %b, bvalid %b, rvalid %b, irq %b)",
                             edge_count, csr_awready, csr_wready, csr_arready, csr_bvalid, csr_rvalid, csr_irq));
    end

    while (!(write_done && read_done) && $realtime - released < power_up_limit_ns) @(posedge core_clk);
    if (!write_done)
      model.fail("register write offered at the power-on release was not answered");
    else if (write_resp !== RESP_OKAY)
      model.fail($sformatf("register write at the power-on release gave response %0d", write_resp));
    if (!read_done)
      model.fail("register read offered at the power-on release was not answered");
    else if (read_value !== ID_VALUE || read_resp !== RESP_OKAY)
      model.fail($sformatf("register read at the power-on release gave %h (response %0d)", read_value, read_resp));
    if (write_done && read_done)
      $display("%0.3f ns: register write and read offered at the power-on release answered", $realtime);
    power_up_done = 1;
  end

  // Check that each group's data holds still between the edges of its forwarded
  // clock. The constraints compare each transmit bit with the same edge of its
  // forwarded clock (a multicycle of 0 for setup and -1 for hold), and this is
  // what makes that comparison the right one.
  for (genvar g = 0; g < 4; g++) begin : g_forward_check
    always @(tx_fwd_clk[g]) begin
      logic [31:0] after_edge;
      #0.01;
      after_edge = tx_data[32*g +: 32];
      #0.47;
      if (tx_data[32*g +: 32] !== after_edge && model != null)
        model.fail($sformatf("tx_data group %0d changed between edges of tx_fwd_clk[%0d] at %0.3f ns", g, g, $realtime));
    end
  end

  // Watchdog: a time limit for the run, and progress while transactions are open
  realtime time_limit = 60000.0;

  initial begin
    realtime last_progress;
    int last_responses;
    void'($value$plusargs("limit_ns=%f", time_limit));
    forever begin
      #1000.0;
      if (model == null) continue;
      if (model.open_count() == 0 || model.reads_okay + model.writes_okay + model.responses_slverr != last_responses) begin
        last_responses = model.reads_okay + model.writes_okay + model.responses_slverr;
        last_progress = $realtime;
      end
      if ($realtime - last_progress > 8000.0) begin
        model.fail($sformatf("no AXI response for 8 us with %0d transactions open", model.open_count()));
        finish_run();
      end
      if ($realtime > time_limit || model.errors > model.max_errors) begin
        if ($realtime > time_limit) model.fail($sformatf("run passed its limit of %0.0f ns", time_limit));
        finish_run();
      end
    end
  end

  task automatic finish_run();
    $display("FIGURE cycles %0d", core_cycles);
    if (model.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", model.errors);
    $finish;
  endtask

  // Find one test among the names of a run, which are joined by '+'
  function automatic bit names_test(string names, string name);
    int start = 0;
    for (int i = 0; i <= names.len(); i++)
      if (i == names.len() || names[i] == "+") begin
        if (names.substr(start, i - 1) == name) return 1;
        start = i + 1;
      end
    return 0;
  endfunction

  // Run
  initial begin
    static string test_name = "workload";
    static int    seed = 1;
    static int    delay = 4;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    seed_random(seed * 1000 + test_name.len() * 17 + int'(test_name[0]));
    if (names_test(test_name, "linkreset") || names_test(test_name, "lookalike") ||
        names_test(test_name, "lookalike_line")) delay = 12;
    if (names_test(test_name, "linkreset") || names_test(test_name, "resets")) u_link.lane_skew_words = '{0, 2, 1, 0};

    // Put groups 1 and 2 a word or two ahead of the others
    if (names_test(test_name, "align")) u_link.lane_skew_words = '{1, 0, 0, 2};

    // Groups in phase and apart by whole words. Every group's word then reaches the aligner in
    // the same cycle, so groups released on different words meet only by dropping the behind ones.
    if (names_test(test_name, "resets") || names_test(test_name, "align")) begin
      u_link.lane_phase = '{0.130, 0.130, 0.130, 0.130};
      u_link.wander_ps = '{0, 0, 0, 0};
    end

    model = new();
    home = new(model);
    void'($value$plusargs("max_errors=%d", model.max_errors));
    model.rx_margin_ns = real'(delay) + 80.0;
    home.tx_delay_ns = real'(delay) - 0.5;
    u_axi.model = model;
    u_link.model = model;
    u_link.home = home;
    u_link.tx_delay_flits = delay;
    u_link.rx_delay_flits = delay;
    u_link.trace = $test$plusargs("trace");
    u_axi.trace = $test$plusargs("trace");
    u_tests.model = model;
    u_tests.home = home;
    u_axi.configured = 1;
    u_link.configured = 1;
    $display("test %s, seed %0d, core clock %0.3f ns, link delay %0d flits each way", test_name, seed, period_ns, delay);

    // In the resets run, scan_en holds the ctrl_clk gate open within the
    // power-on reset, so ctrl_clk_out follows every core_clk pulse with the
    // divider stopped in reset. scan_en shifts every scan chain of a netlist,
    // so it is raised only where every reset is asserted and the lanes are
    // not judged yet; the interface page has it at 0 in functional operation.
    if (names_test(test_name, "resets")) fork
      begin
        #10.0;
        core_reset_check = 0;
        @(negedge core_clk);
        scan_en = 1;
        repeat (4) begin
          @(posedge core_clk);
          #0.1;
          if (ctrl_clk_out !== 1'b1)
            model.fail("ctrl_clk_out does not follow core_clk with scan_en high");
        end
        @(negedge core_clk);
        scan_en = 0;
        core_reset_check = 1;
      end
    join_none

    // Power-on reset, released in a different order for each run
    #30.0;
    for (int i = 0; i < 4; i++) begin
      case ((seed + i) % 4)
        0: core_rst_n = 1;
        1: ctrl_rst_n = 1;
        2: rx_rst_n = 1;
        3: tx_rst_n = 1;
      endcase
      if (core_rst_n && tx_rst_n) u_link.transmit_released = 1;
      #(real'(random_range(1, 9)));
    end
    #10.0;
    u_tests.wait_link_up();
    wait (power_up_done);
    $display("%0.3f ns: link up, starting %s", $realtime, test_name);

    u_tests.run(test_name, seed);

    u_tests.drain();
    model.final_check();
    home.final_check();
    finish_run();
  end

endmodule
