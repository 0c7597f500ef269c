// AXI4 master for the adapter's slave port

module axi_master
  import cioa_model_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  output logic         awvalid,
  input  logic         awready,
  output logic [7:0]   awid,
  output logic [47:0]  awaddr,
  output logic [7:0]   awlen,
  output logic [2:0]   awsize,
  output logic [1:0]   awburst,
  output logic [3:0]   awqos,

  output logic         wvalid,
  input  logic         wready,
  output logic [255:0] wdata,
  output logic [31:0]  wstrb,
  output logic         wlast,

  input  logic         bvalid,
  output logic         bready,
  input  logic [7:0]   bid,
  input  logic [1:0]   bresp,

  output logic         arvalid,
  input  logic         arready,
  output logic [7:0]   arid,
  output logic [47:0]  araddr,
  output logic [7:0]   arlen,
  output logic [2:0]   arsize,
  output logic [1:0]   arburst,
  output logic [3:0]   arqos,

  input  logic         rvalid,
  output logic         rready,
  input  logic [7:0]   rid,
  input  logic [255:0] rdata,
  input  logic [1:0]   rresp,
  input  logic         rlast
);

  cioa_model model;
  bit        configured;

  // Settings
  int      ready_percent = 100;
  int      request_gap_percent = 0;
  int      beat_gap_percent = 0;
  realtime drive_delay = 0.100;
  bit      hold;
  bit      trace;

  axi_txn write_pending[$];
  axi_txn w_pending[$];
  axi_txn read_pending[$];
  axi_txn aw_current;
  axi_txn ar_current;
  int     w_beat;
  longint cycle;
  longint aw_cycle[int unsigned];
  bit     in_reset;

  function automatic void push_write(axi_txn txn);
    write_pending.push_back(txn);
    w_pending.push_back(txn);
  endfunction

  function automatic void push_read(axi_txn txn);
    read_pending.push_back(txn);
  endfunction

  function automatic int queued();
    return write_pending.size() + w_pending.size() + read_pending.size() +
           (aw_current != null) + (ar_current != null);
  endfunction

  function automatic bit idle();
    return queued() == 0 && model.open_count() == 0;
  endfunction

  task automatic wait_idle();
    while (!idle()) @(posedge clk);
  endtask

  task automatic wait_accepted();
    while (queued() != 0) @(posedge clk);
  endtask

  // Each test of a handle against null stands alone: Verilator 5.046 folds
  // "handle == null && !flag" wrongly.
  function automatic bit offering();
    if (aw_current != null) return 1;
    if (ar_current != null) return 1;
    return 0;
  endfunction

  function automatic void drop_all();
    write_pending.delete();
    w_pending.delete();
    read_pending.delete();
    aw_current = null;
    ar_current = null;
    w_beat = 0;
  endfunction

  function automatic bit w_allowed(axi_txn txn);
    if (txn.w_delay < 0) return 1;
    if (txn.w_delay == 0) begin
      if (aw_current == txn) return 1;
      return aw_cycle.exists(txn.serial);
    end
    return aw_cycle.exists(txn.serial) && cycle >= aw_cycle[txn.serial] + txn.w_delay - 1;
  endfunction

  initial begin
    awvalid = 0;
    wvalid = 0;
    arvalid = 0;
    bready = 0;
    rready = 0;
    {awid, awaddr, awlen, awsize, awburst, awqos} = '0;
    {wdata, wstrb, wlast} = '0;
    {arid, araddr, arlen, arsize, arburst, arqos} = '0;
    wait (configured);
    forever begin
      bit aw_fire, w_fire, ar_fire, aw_free, ar_free;
      @(posedge clk);
      cycle++;

      // Fabric reset drops everything in flight
      if (!rst_n) begin
        if (!in_reset) drop_all();
        in_reset = 1;
        #(drive_delay);
        awvalid = 0;
        wvalid = 0;
        arvalid = 0;
        bready = 0;
        rready = 0;
        continue;
      end
      in_reset = 0;

      // Handshakes at this edge
      aw_fire = awvalid && awready;
      w_fire = wvalid && wready;
      ar_fire = arvalid && arready;
      if (w_fire) begin
        w_beat++;
        if (w_beat == int'(w_pending[0].len) + 1) begin
          void'(w_pending.pop_front());
          w_beat = 0;
        end
      end
      if (aw_fire) begin
        automatic int waiting_for_data = 0;
        foreach (w_pending[i])
          if (aw_cycle.exists(w_pending[i].serial)) waiting_for_data++;
        if (waiting_for_data >= WRITES_AHEAD)
          model.fail($sformatf("AW taken with %0d write bursts still waiting for W beats", waiting_for_data));
        model.write_accepted(aw_current, $realtime);
        aw_cycle[aw_current.serial] = cycle;
        aw_current = null;
      end
      if (bvalid && bready) begin
        model.write_response(bid, bresp, $realtime);
      end
      if (ar_fire) begin
        model.read_accepted(ar_current, $realtime);
        ar_current = null;
      end
      if (rvalid && rready) begin
        model.read_beat(rid, rdata, rresp, rlast, $realtime);
      end
      if (trace && (aw_fire || w_fire || ar_fire || (bvalid && bready) || (rvalid && rready)))
        $display("%0.3f ns: AXI%s%s%s%s%s", $realtime, aw_fire ? $sformatf(" AW id %0d %h", awid, awaddr) : "",
                 w_fire ? $sformatf(" W %0s", wlast ? "last" : "first") : "", ar_fire ? $sformatf(" AR id %0d %h", arid, araddr) : "",
                 (bvalid && bready) ? $sformatf(" B id %0d %0d", bid, bresp) : "",
                 (rvalid && rready) ? $sformatf(" R id %0d %0d%s", rid, rresp, rlast ? " last" : "") : "");

      #(drive_delay);

      // Write address
      aw_free = aw_current == null;
      if (aw_free && write_pending.size() > 0 && !hold && !random_chance(request_gap_percent)) begin
        aw_current = write_pending.pop_front();
        awid = aw_current.id;
        awaddr = aw_current.addr;
        awlen = aw_current.len;
        awsize = aw_current.size;
        awburst = aw_current.burst;
        awqos = aw_current.qos;
      end
      awvalid = aw_current != null;

      // Write data, in the order of the write addresses
      if (!(wvalid && !w_fire)) begin
        wvalid = 0;
        if (w_pending.size() > 0 && w_allowed(w_pending[0]) && !random_chance(beat_gap_percent)) begin
          automatic axi_txn txn = w_pending[0];
          wdata = txn.wdata[w_beat];
          wstrb = txn.wstrb[w_beat];
          wlast = w_beat == int'(txn.len);
          wvalid = 1;
        end
      end

      // Read address
      ar_free = ar_current == null;
      if (ar_free && read_pending.size() > 0 && !hold && !random_chance(request_gap_percent)) begin
        ar_current = read_pending.pop_front();
        arid = ar_current.id;
        araddr = ar_current.addr;
        arlen = ar_current.len;
        arsize = ar_current.size;
        arburst = ar_current.burst;
        arqos = ar_current.qos;
      end
      arvalid = ar_current != null;

      bready = random_chance(ready_percent);
      rready = random_chance(ready_percent);
    end
  end

endmodule
