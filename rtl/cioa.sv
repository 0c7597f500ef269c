// Coherent I/O adapter

module cioa (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ctrl_rst_n,
  input  logic         rx_rst_n,
  input  logic         tx_rst_n,
  input  logic         phy_link_up,

  // AXI4 slave
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [7:0]   axi_awid,
  input  logic [47:0]  axi_awaddr,
  input  logic [7:0]   axi_awlen,
  input  logic [2:0]   axi_awsize,
  input  logic [1:0]   axi_awburst,
  input  logic [3:0]   axi_awqos,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [255:0] axi_wdata,
  input  logic [31:0]  axi_wstrb,
  input  logic         axi_wlast,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [7:0]   axi_bid,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [7:0]   axi_arid,
  input  logic [47:0]  axi_araddr,
  input  logic [7:0]   axi_arlen,
  input  logic [2:0]   axi_arsize,
  input  logic [1:0]   axi_arburst,
  input  logic [3:0]   axi_arqos,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [7:0]   axi_rid,
  output logic [255:0] axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast,

  // AXI4-Lite registers
  input  logic         csr_awvalid,
  output logic         csr_awready,
  input  logic [11:0]  csr_awaddr,
  input  logic         csr_wvalid,
  output logic         csr_wready,
  input  logic [31:0]  csr_wdata,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]   csr_wstrb,
  // verilator lint_on UNUSEDSIGNAL
  output logic         csr_bvalid,
  input  logic         csr_bready,
  output logic [1:0]   csr_bresp,
  input  logic         csr_arvalid,
  output logic         csr_arready,
  input  logic [11:0]  csr_araddr,
  output logic         csr_rvalid,
  input  logic         csr_rready,
  output logic [31:0]  csr_rdata,
  output logic [1:0]   csr_rresp,
  output logic         csr_irq,
  output logic         ctrl_clk_out,

  // Lanes
  input  logic [3:0]   rx_clk,
  input  logic [127:0] rx_data,
  input  logic         tx_clk,
  output logic [3:0]   tx_fwd_clk,
  output logic [127:0] tx_data,

  // Test
  input  logic         scan_en,
  // Unread since release 1.1, kept for the tester's mode sequence
  // verilator lint_off UNUSEDSIGNAL
  input  logic         test_mode,
  // verilator lint_on UNUSEDSIGNAL
  // verilator lint_off UNUSEDSIGNAL
  input  logic [19:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [19:0]  scan_out
);

  // Reset synchronizer outputs, active low
  logic             core_rst_n_sync;
  logic             rx_rst_n_core;
  logic             tx_rst_n_core;
  logic             phy_up;
  logic             ctrl_rst_n_sync;
  logic [1:0]       tx_rst_n_tx;
  logic [3:0][1:0]  rx_rst_n_rx;

  // Resets by domain
  logic             core_reset;
  logic             rx_core_reset;
  logic             tx_core_reset;
  logic             rx_reset_core;
  logic             tx_reset_core;
  logic [3:0]       rx_lane_reset;
  logic             tx_lane_reset_sync;
  logic [1:0]       tx_lane_reset_tail;
  logic             tx_lane_reset;
  logic             tx_lane_restart;
  logic             ctrl_clk;
  logic             ctrl_hold;
  logic             ctrl_reset;

  // Request side boundary
  logic             link_up;
  logic             protocol_error;
  logic [3:0]       hdr_space;
  logic             hdr_valid;
  logic [1:0]       hdr_vc;
  logic [63:0]      hdr_word;
  logic             rsp_valid;
  logic             rsp_ready;
  logic [63:0]      rsp_word;
  logic             rsp_data;
  logic [5:0]       rsp_slot;
  logic [1:0]       wb_waiting;
  logic             wbd_read;
  logic [5:0]       wbd_slot;
  logic             wbd_half;
  logic [255:0]     wbd_data;
  logic             wb_sent;
  logic [5:0]       wb_sent_slot;
  logic [3:0]       msg_valid;
  logic [3:0][63:0] msg_word;
  logic [3:0][12:0] msg_head;
  logic             rxd_valid;
  logic [5:0]       rxd_slot;
  logic             rxd_half;
  logic [255:0]     rxd_data;
  logic [3:0]       commit_valid;
  logic [3:0][5:0]  commit_slot;
  logic [6:0]       slots_used;
  logic             lost_valid;
  logic [9:0]       lost_count;

  // Receive path
  logic [3:0]       lane_available;
  logic [3:0][63:0] lane_word;
  logic [3:0]       lane_word_align;
  logic [3:0]       lane_pop;
  logic [3:0]       lane_overflow;
  logic             flit_valid;
  logic [255:0]     flit;
  logic             aligned;
  logic             settled;
  logic             realign;
  logic             restart;
  logic             trusted;
  logic             align_valid;
  logic             align_ack;
  logic [7:0]       align_sequence;
  logic             align_echo_valid;
  logic [7:0]       align_echo;
  logic             echo_valid;
  logic [7:0]       echo;
  logic             unpack_error;
  logic [255:0]     flit_word;
  logic [3:0]       credit_valid;
  logic [3:0][1:0]  credit_vc;

  // Transmit path
  logic             credit_error;
  logic [3:0][5:0]  credit_count;
  logic             offer_valid;
  logic [63:0]      offer_word;
  logic             offer_take;
  logic [4:0]       fifo_read_pointer;
  logic             fifo_write;
  logic [255:0]     fifo_flit;
  logic [1:0]       fifo_follow;
  logic [15:0]      fifo_row_enable;
  logic             fifo_pop;
  logic [3:0]       fifo_read_row;
  logic             align_write;
  logic [7:0]       sequence_number;
  logic             ack_sent;

  // Status
  logic [1:0]       link_state;
  logic [2:0]       error;
  logic [15:0]      lost_writes;
  logic [15:0]      link_resets;
  logic             link_reset_request;
  logic [2:0]       error_clear;

  // Ctrl domain outputs ahead of the hold
  logic             register_awready;
  logic             register_wready;
  logic             register_bvalid;
  logic             register_arready;
  logic             register_rvalid;
  logic             register_irq;
  logic             register_link_reset;
  logic [2:0]       register_error_clear;

  assign scan_out = 20'd0;

  // Synchronize each reset into every domain that it resets
  cioa_sync u_core_reset_sync (
    .clk     (core_clk),
    .reset   (1'b0),
    .async_in(core_rst_n),
    .sync_out(core_rst_n_sync)
  );

  cioa_sync u_rx_reset_core_sync (
    .clk     (core_clk),
    .reset   (1'b0),
    .async_in(rx_rst_n),
    .sync_out(rx_rst_n_core)
  );

  cioa_sync u_tx_reset_core_sync (
    .clk     (core_clk),
    .reset   (1'b0),
    .async_in(tx_rst_n),
    .sync_out(tx_rst_n_core)
  );

  cioa_sync u_phy_up_sync (
    .clk     (core_clk),
    .reset   (1'b0),
    .async_in(phy_link_up),
    .sync_out(phy_up)
  );

  cioa_sync u_ctrl_reset_sync (
    .clk     (ctrl_clk),
    .reset   (1'b0),
    .async_in(ctrl_rst_n),
    .sync_out(ctrl_rst_n_sync)
  );

  cioa_sync #(.WIDTH(2)) u_tx_reset_sync (
    .clk     (tx_clk),
    .reset   (1'b0),
    .async_in({core_rst_n, tx_rst_n}),
    .sync_out(tx_rst_n_tx)
  );

  cioa_sync #(.WIDTH(2)) u_rx_reset_sync0 (
    .clk     (rx_clk[0]),
    .reset   (1'b0),
    .async_in({core_rst_n, rx_rst_n}),
    .sync_out(rx_rst_n_rx[0])
  );

  cioa_sync #(.WIDTH(2)) u_rx_reset_sync1 (
    .clk     (rx_clk[1]),
    .reset   (1'b0),
    .async_in({core_rst_n, rx_rst_n}),
    .sync_out(rx_rst_n_rx[1])
  );

  cioa_sync #(.WIDTH(2)) u_rx_reset_sync2 (
    .clk     (rx_clk[2]),
    .reset   (1'b0),
    .async_in({core_rst_n, rx_rst_n}),
    .sync_out(rx_rst_n_rx[2])
  );

  cioa_sync #(.WIDTH(2)) u_rx_reset_sync3 (
    .clk     (rx_clk[3]),
    .reset   (1'b0),
    .async_in({core_rst_n, rx_rst_n}),
    .sync_out(rx_rst_n_rx[3])
  );

  // Hold both sides of each crossing FIFO while either side is in reset
  assign core_reset    = !core_rst_n_sync;
  assign rx_reset_core = !rx_rst_n_core;
  assign tx_reset_core = !tx_rst_n_core;
  assign rx_core_reset = core_reset || rx_reset_core;
  assign tx_core_reset = core_reset || tx_reset_core;
  assign tx_lane_reset_sync = !(&tx_rst_n_tx);
  assign ctrl_reset    = !ctrl_rst_n_sync || ctrl_hold;

  // Hold the transmit lanes two lane clocks past the release. The output
  // flops of every pin restart in those clocks (cioa_tx_lane), while the
  // lanes still send alignment words.
  always_ff @(posedge tx_clk) begin
    tx_lane_reset_tail <= {tx_lane_reset_tail[0], tx_lane_reset_sync};
  end

  assign tx_lane_reset   = tx_lane_reset_sync || (|tx_lane_reset_tail);
  assign tx_lane_restart = tx_lane_reset && !tx_lane_reset_sync;

  assign rx_lane_reset[0] = !(&rx_rst_n_rx[0]);
  assign rx_lane_reset[1] = !(&rx_rst_n_rx[1]);
  assign rx_lane_reset[2] = !(&rx_rst_n_rx[2]);
  assign rx_lane_reset[3] = !(&rx_rst_n_rx[3]);

  // Control clock
  cioa_clock_div u_clock_div (
    .clk         (core_clk),
    .rst         (core_reset),
    .scan_en     (scan_en),
    .ctrl_clk    (ctrl_clk),
    .ctrl_clk_out(ctrl_clk_out),
    .ctrl_hold   (ctrl_hold)
  );

  // Request side
  cioa_core u_core (
    .clk           (core_clk),
    .rst           (core_reset),
    .scan_en       (scan_en),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awid      (axi_awid),
    .axi_awaddr    (axi_awaddr),
    .axi_awlen     (axi_awlen),
    .axi_awsize    (axi_awsize),
    .axi_awburst   (axi_awburst),
    .axi_awqos     (axi_awqos),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wlast     (axi_wlast),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bid       (axi_bid),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_arid      (axi_arid),
    .axi_araddr    (axi_araddr),
    .axi_arlen     (axi_arlen),
    .axi_arsize    (axi_arsize),
    .axi_arburst   (axi_arburst),
    .axi_arqos     (axi_arqos),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rid       (axi_rid),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rlast     (axi_rlast),
    .link_up       (link_up),
    .protocol_error(protocol_error),
    .hdr_space     (hdr_space),
    .hdr_valid     (hdr_valid),
    .hdr_vc        (hdr_vc),
    .hdr_word      (hdr_word),
    .rsp_valid     (rsp_valid),
    .rsp_ready     (rsp_ready),
    .rsp_word      (rsp_word),
    .rsp_data      (rsp_data),
    .rsp_slot      (rsp_slot),
    .wb_waiting    (wb_waiting),
    .wbd_read      (wbd_read),
    .wbd_slot      (wbd_slot),
    .wbd_half      (wbd_half),
    .wbd_data      (wbd_data),
    .wb_sent       (wb_sent),
    .wb_sent_slot  (wb_sent_slot),
    .msg_valid     (msg_valid),
    .msg_word      (msg_word),
    .rxd_valid     (rxd_valid),
    .rxd_slot      (rxd_slot),
    .rxd_half      (rxd_half),
    .rxd_data      (rxd_data),
    .commit_valid  (commit_valid),
    .commit_slot   (commit_slot),
    .slots_used    (slots_used),
    .lost_valid    (lost_valid),
    .lost_count    (lost_count)
  );

  // Receive lanes
  cioa_rx_lane u_rx_lane0 (
    .rx_clk    (rx_clk[0]),
    .rx_reset  (rx_lane_reset[0]),
    .rx_pins   (rx_data[31:0]),
    .clk       (core_clk),
    .reset     (rx_core_reset),
    .scan_en   (scan_en),
    .pop       (lane_pop[0]),
    .available (lane_available[0]),
    .word      (lane_word[0]),
    .word_align(lane_word_align[0]),
    .overflow  (lane_overflow[0])
  );

  cioa_rx_lane u_rx_lane1 (
    .rx_clk    (rx_clk[1]),
    .rx_reset  (rx_lane_reset[1]),
    .rx_pins   (rx_data[63:32]),
    .clk       (core_clk),
    .reset     (rx_core_reset),
    .scan_en   (scan_en),
    .pop       (lane_pop[1]),
    .available (lane_available[1]),
    .word      (lane_word[1]),
    .word_align(lane_word_align[1]),
    .overflow  (lane_overflow[1])
  );

  cioa_rx_lane u_rx_lane2 (
    .rx_clk    (rx_clk[2]),
    .rx_reset  (rx_lane_reset[2]),
    .rx_pins   (rx_data[95:64]),
    .clk       (core_clk),
    .reset     (rx_core_reset),
    .scan_en   (scan_en),
    .pop       (lane_pop[2]),
    .available (lane_available[2]),
    .word      (lane_word[2]),
    .word_align(lane_word_align[2]),
    .overflow  (lane_overflow[2])
  );

  cioa_rx_lane u_rx_lane3 (
    .rx_clk    (rx_clk[3]),
    .rx_reset  (rx_lane_reset[3]),
    .rx_pins   (rx_data[127:96]),
    .clk       (core_clk),
    .reset     (rx_core_reset),
    .scan_en   (scan_en),
    .pop       (lane_pop[3]),
    .available (lane_available[3]),
    .word      (lane_word[3]),
    .word_align(lane_word_align[3]),
    .overflow  (lane_overflow[3])
  );

  cioa_lane_align u_lane_align (
    .clk       (core_clk),
    .reset     (rx_core_reset),
    .scan_en   (scan_en),
    .available (lane_available),
    .word      (lane_word),
    .word_align(lane_word_align),
    .realign   (realign),
    .restart   (restart),
    .pop       (lane_pop),
    .flit_valid(flit_valid),
    .flit      (flit),
    .aligned   (aligned),
    .settled   (settled)
  );

  cioa_rx_unpack u_rx_unpack (
    .clk             (core_clk),
    .reset           (rx_core_reset),
    .scan_en         (scan_en),
    .running         (link_up),
    .aligned         (aligned),
    .flit_valid      (flit_valid),
    .flit            (flit),
    .realign         (realign),
    .align_valid     (align_valid),
    .align_ack       (align_ack),
    .align_sequence  (align_sequence),
    .align_echo_valid(align_echo_valid),
    .align_echo      (align_echo),
    .protocol_error  (unpack_error),
    .msg_valid       (msg_valid),
    .flit_word       (flit_word),
    .msg_head        (msg_head),
    .rxd_valid       (rxd_valid),
    .rxd_slot        (rxd_slot),
    .rxd_half        (rxd_half),
    .commit_valid    (commit_valid),
    .commit_slot     (commit_slot),
    .credit_valid    (credit_valid),
    .credit_vc       (credit_vc)
  );

  assign rxd_data = flit_word;

  // Messages for the core, with the op and entry fields from their own copy
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      msg_word[slot] = {msg_head[slot][12:9], flit_word[64*slot+59 -: 2], msg_head[slot][8:0], flit_word[64*slot+48 -: 49]};
    end
  end

  // Transmit path
  cioa_hdr_queue u_hdr_queue (
    .clk         (core_clk),
    .scan_en     (scan_en),
    .reset       (core_reset),
    .clear       (!link_up),
    .hdr_valid   (hdr_valid),
    .hdr_vc      (hdr_vc),
    .hdr_word    (hdr_word),
    .hdr_space   (hdr_space),
    .credit_valid(credit_valid),
    .credit_vc   (credit_vc),
    .credit_error(credit_error),
    .credit_count(credit_count),
    .offer_valid (offer_valid),
    .offer_word  (offer_word),
    .offer_take  (offer_take)
  );

  cioa_tx_pack u_tx_pack (
    .clk              (core_clk),
    .reset            (tx_core_reset),
    .running          (link_up),
    .aligned          (settled),
    .restart          (restart),
    .trusted          (trusted),
    .echo_valid       (echo_valid),
    .echo             (echo),
    .rsp_valid        (rsp_valid),
    .rsp_ready        (rsp_ready),
    .rsp_word         (rsp_word),
    .rsp_data         (rsp_data),
    .rsp_slot         (rsp_slot),
    .wb_waiting       (wb_waiting),
    .offer_valid      (offer_valid),
    .offer_word       (offer_word),
    .offer_take       (offer_take),
    .wbd_read         (wbd_read),
    .wbd_slot         (wbd_slot),
    .wbd_half         (wbd_half),
    .wbd_data         (wbd_data),
    .wb_sent          (wb_sent),
    .wb_sent_slot     (wb_sent_slot),
    .fifo_read_pointer(fifo_read_pointer),
    .fifo_write       (fifo_write),
    .fifo_flit        (fifo_flit),
    .fifo_follow      (fifo_follow),
    .align_write      (align_write),
    .align_sequence   (sequence_number),
    .ack_sent         (ack_sent)
  );

  cioa_tx_fifo_ctrl u_tx_fifo_ctrl (
    .clk              (core_clk),
    .reset            (tx_core_reset),
    .write            (fifo_write),
    .follow           (fifo_follow),
    .row_enable       (fifo_row_enable),
    .read_pointer_core(fifo_read_pointer),
    .tx_clk           (tx_clk),
    .tx_reset         (tx_lane_reset),
    .pop              (fifo_pop),
    .read_row         (fifo_read_row)
  );

  cioa_tx_lane u_tx_lane0 (
    .clk       (core_clk),
    .scan_en   (scan_en),
    .row_enable(fifo_row_enable),
    .write_word(fifo_flit[63:0]),
    .tx_clk    (tx_clk),
    .tx_reset  (tx_lane_reset),
    .tx_restart(tx_lane_restart),
    .pop       (fifo_pop),
    .read_row  (fifo_read_row),
    .tx_data   (tx_data[31:0]),
    .tx_fwd_clk(tx_fwd_clk[0])
  );

  cioa_tx_lane u_tx_lane1 (
    .clk       (core_clk),
    .scan_en   (scan_en),
    .row_enable(fifo_row_enable),
    .write_word(fifo_flit[127:64]),
    .tx_clk    (tx_clk),
    .tx_reset  (tx_lane_reset),
    .tx_restart(tx_lane_restart),
    .pop       (fifo_pop),
    .read_row  (fifo_read_row),
    .tx_data   (tx_data[63:32]),
    .tx_fwd_clk(tx_fwd_clk[1])
  );

  cioa_tx_lane u_tx_lane2 (
    .clk       (core_clk),
    .scan_en   (scan_en),
    .row_enable(fifo_row_enable),
    .write_word(fifo_flit[191:128]),
    .tx_clk    (tx_clk),
    .tx_reset  (tx_lane_reset),
    .tx_restart(tx_lane_restart),
    .pop       (fifo_pop),
    .read_row  (fifo_read_row),
    .tx_data   (tx_data[95:64]),
    .tx_fwd_clk(tx_fwd_clk[2])
  );

  cioa_tx_lane u_tx_lane3 (
    .clk       (core_clk),
    .scan_en   (scan_en),
    .row_enable(fifo_row_enable),
    .write_word(fifo_flit[255:192]),
    .tx_clk    (tx_clk),
    .tx_reset  (tx_lane_reset),
    .tx_restart(tx_lane_restart),
    .pop       (fifo_pop),
    .read_row  (fifo_read_row),
    .tx_data   (tx_data[127:96]),
    .tx_fwd_clk(tx_fwd_clk[3])
  );

  // Hold the ctrl domain's port handshakes, interrupt and core strobes
  // at their reset values through ctrl_hold. The divider can power up
  // stopped, and the ctrl registers then keep their power-up values until
  // the first ctrl_clk edges after the release, where the master already
  // samples them. ctrl_hold falls at a ctrl_clk edge that resets these
  // registers once more, so the outputs cannot pulse there.
  assign csr_awready        = register_awready && !ctrl_hold;
  assign csr_wready         = register_wready && !ctrl_hold;
  assign csr_bvalid         = register_bvalid && !ctrl_hold;
  assign csr_arready        = register_arready && !ctrl_hold;
  assign csr_rvalid         = register_rvalid && !ctrl_hold;
  assign csr_irq            = register_irq && !ctrl_hold;
  assign link_reset_request = register_link_reset && !ctrl_hold;
  assign error_clear        = register_error_clear & {3{!ctrl_hold}};

  // Link control and registers
  cioa_link u_link (
    .clk               (core_clk),
    .reset             (core_reset),
    .rx_reset          (rx_reset_core),
    .tx_reset          (tx_reset_core),
    .phy_up            (phy_up),
    .link_reset_request(link_reset_request),
    .error_clear       (error_clear),
    .status_clear      (ctrl_reset),
    .unpack_error      (unpack_error),
    .lane_overflow     (lane_overflow),
    .core_error        (protocol_error),
    .credit_error      (credit_error),
    .aligned           (aligned),
    .align_valid       (align_valid),
    .align_ack         (align_ack),
    .align_sequence    (align_sequence),
    .align_echo_valid  (align_echo_valid),
    .align_echo        (align_echo),
    .align_write       (align_write),
    .sequence_number   (sequence_number),
    .ack_sent          (ack_sent),
    .lost_valid        (lost_valid),
    .lost_count        (lost_count),
    .link_up           (link_up),
    .restart           (restart),
    .trusted           (trusted),
    .echo_valid        (echo_valid),
    .echo              (echo),
    .link_state        (link_state),
    .error             (error),
    .lost_writes       (lost_writes),
    .link_resets       (link_resets)
  );

  cioa_csr u_csr (
    .clk               (ctrl_clk),
    .reset             (ctrl_reset),
    .csr_awvalid       (csr_awvalid),
    .csr_awready       (register_awready),
    .csr_awaddr        (csr_awaddr),
    .csr_wvalid        (csr_wvalid),
    .csr_wready        (register_wready),
    .csr_wdata         (csr_wdata),
    .csr_bvalid        (register_bvalid),
    .csr_bready        (csr_bready),
    .csr_bresp         (csr_bresp),
    .csr_arvalid       (csr_arvalid),
    .csr_arready       (register_arready),
    .csr_araddr        (csr_araddr),
    .csr_rvalid        (register_rvalid),
    .csr_rready        (csr_rready),
    .csr_rdata         (csr_rdata),
    .csr_rresp         (csr_rresp),
    .csr_irq           (register_irq),
    .link_state        (link_state),
    .aligned           (aligned),
    .phy_up            (phy_up),
    .slots_used        (slots_used),
    .error             (error),
    .lost_writes       (lost_writes),
    .link_resets       (link_resets),
    .credit_count      (credit_count),
    .link_reset_request(register_link_reset),
    .error_clear       (register_error_clear)
  );

endmodule
