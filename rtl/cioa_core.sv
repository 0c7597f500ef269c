// Request side of the adapter

module cioa_core #(
  parameter int OUTSTANDING = 48
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  // AXI4 slave
  input  logic                axi_awvalid,
  output logic                axi_awready,
  input  logic [7:0]          axi_awid,
  input  logic [47:0]         axi_awaddr,
  input  logic [7:0]          axi_awlen,
  input  logic [2:0]          axi_awsize,
  input  logic [1:0]          axi_awburst,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]          axi_awqos,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                axi_wvalid,
  output logic                axi_wready,
  input  logic [255:0]        axi_wdata,
  input  logic [31:0]         axi_wstrb,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                axi_wlast,
  // verilator lint_on UNUSEDSIGNAL
  output logic                axi_bvalid,
  input  logic                axi_bready,
  output logic [7:0]          axi_bid,
  output logic [1:0]          axi_bresp,
  input  logic                axi_arvalid,
  output logic                axi_arready,
  input  logic [7:0]          axi_arid,
  input  logic [47:0]         axi_araddr,
  input  logic [7:0]          axi_arlen,
  input  logic [2:0]          axi_arsize,
  input  logic [1:0]          axi_arburst,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]          axi_arqos,
  // verilator lint_on UNUSEDSIGNAL
  output logic                axi_rvalid,
  input  logic                axi_rready,
  output logic [7:0]          axi_rid,
  output logic [255:0]        axi_rdata,
  output logic [1:0]          axi_rresp,
  output logic                axi_rlast,

  // Link side
  input  logic                link_up,
  output logic                protocol_error,
  input  logic [3:0]          hdr_space,
  output logic                hdr_valid,
  output logic [1:0]          hdr_vc,
  output logic [63:0]         hdr_word,
  output logic                rsp_valid,
  input  logic                rsp_ready,
  output logic [63:0]         rsp_word,
  output logic                rsp_data,
  output logic [5:0]          rsp_slot,
  output logic [1:0]          wb_waiting,
  input  logic                wbd_read,
  input  logic [5:0]          wbd_slot,
  input  logic                wbd_half,
  output logic [255:0]        wbd_data,
  input  logic                wb_sent,
  input  logic [5:0]          wb_sent_slot,
  input  logic [3:0]          msg_valid,
  input  logic [3:0][63:0]    msg_word,
  input  logic                rxd_valid,
  input  logic [5:0]          rxd_slot,
  input  logic                rxd_half,
  input  logic [255:0]        rxd_data,
  input  logic [3:0]          commit_valid,
  input  logic [3:0][5:0]     commit_slot,
  output logic [6:0]          slots_used,
  output logic                lost_valid,
  output logic [9:0]          lost_count
);

  localparam int SLOT_BITS    = $clog2(OUTSTANDING);
  localparam int WRITE_WINDOW = 16;

  // Start of link reset
  logic link_up_q;
  logic link_reset;

  always_ff @(posedge clk) begin
    if (rst) begin
      link_up_q <= 1'b0;
    end else begin
      link_up_q <= link_up;
    end
  end

  assign link_reset = link_up_q && !link_up;

  // Intake
  logic                 aw_valid;
  logic [7:0]           aw_id;
  logic [41:0]          aw_line;
  logic                 aw_class;
  logic [7:0]           aw_len;
  logic                 aw_legal;
  logic                 aw_take;
  logic                 ar_valid;
  logic [7:0]           ar_id;
  logic [41:0]          ar_line;
  logic                 ar_class;
  logic [7:0]           ar_len;
  logic                 ar_legal;
  logic                 ar_take;
  logic                 aw_first;
  logic [2:0]           w_count;
  logic                 w_push_now;
  logic [255:0]         w_data0;
  logic [31:0]          w_strb0;
  logic                 w_full0;
  logic [255:0]         w_data1;
  logic [31:0]          w_strb1;
  logic                 w_full1;
  logic [1:0]           w_take;
  logic                 write_bound;
  logic                 b_free;
  logic [SLOT_BITS-1:0] b_free_slot;
  logic                 r_free;
  logic [SLOT_BITS-1:0] r_free_slot;

  cioa_axi_in #(
    .OUTSTANDING (OUTSTANDING),
    .WRITE_WINDOW(WRITE_WINDOW)
  ) u_axi_in (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .link_up     (link_up),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awid    (axi_awid),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_awclass (axi_awqos[3]),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_arclass (axi_arqos[3]),
    .aw_valid    (aw_valid),
    .aw_id       (aw_id),
    .aw_line     (aw_line),
    .aw_class    (aw_class),
    .aw_len      (aw_len),
    .aw_legal    (aw_legal),
    .aw_take     (aw_take),
    .ar_valid    (ar_valid),
    .ar_id       (ar_id),
    .ar_line     (ar_line),
    .ar_class    (ar_class),
    .ar_len      (ar_len),
    .ar_legal    (ar_legal),
    .ar_take     (ar_take),
    .aw_first    (aw_first),
    .w_count     (w_count),
    .w_push_now  (w_push_now),
    .w_data0     (w_data0),
    .w_strb0     (w_strb0),
    .w_full0     (w_full0),
    .w_data1     (w_data1),
    .w_strb1     (w_strb1),
    .w_full1     (w_full1),
    .w_take      (w_take),
    .slot_release(2'(b_free) + 2'(r_free)),
    .write_bound (write_bound)
  );

  // Hazard lookup
  logic                 snoop_valid;
  logic [3:0]           snoop_tag;
  logic [41:0]          snoop_line;
  logic [3:0]           lookup_snoop_tag;
  logic [3:0]           lookup_snoop_skip;
  logic [SLOT_BITS-1:0] next_slot;
  logic                 port_retry;
  logic [SLOT_BITS-1:0] port_retry_slot;
  logic [41:0]          port_line;
  logic                 port_write;
  logic                 port_class;
  logic [3:0]           release_valid;
  logic [3:0]           own_valid;
  logic [3:0][8:0]      event_entry;
  logic                 b_okay;
  logic [SLOT_BITS-1:0] b_okay_slot;
  logic [6:0]           slot_set [OUTSTANDING];
  logic                 claim_valid;
  logic                 claim_write;
  logic                 claim_drop;
  logic [8:0]           claim_beats;
  logic                 decision_valid;
  logic                 decision_new;
  logic                 decision_snoop;
  logic                 decision_issue;
  logic                 decision_wait;
  logic                 decision_error;
  logic [SLOT_BITS-1:0] decision_slot;
  logic [8:0]           decision_entry;
  logic [41:0]          decision_line;
  logic [7:0]           decision_id;
  logic                 decision_write;
  logic                 decision_class;
  logic [7:0]           decision_len;
  logic [3:0]           decision_snoop_tag;
  logic [3:0]           wrack_valid;
  logic                 wrack_error;

  cioa_hazard #(
    .OUTSTANDING(OUTSTANDING)
  ) u_hazard (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .link_up           (link_up),
    .link_reset        (link_reset),
    .aw_valid          (aw_valid),
    .aw_id             (aw_id),
    .aw_line           (aw_line),
    .aw_class          (aw_class),
    .aw_len            (aw_len),
    .aw_legal          (aw_legal),
    .aw_take           (aw_take),
    .ar_valid          (ar_valid),
    .ar_id             (ar_id),
    .ar_line           (ar_line),
    .ar_class          (ar_class),
    .ar_len            (ar_len),
    .ar_legal          (ar_legal),
    .ar_take           (ar_take),
    .aw_first          (aw_first),
    .snoop_valid       (snoop_valid),
    .snoop_tag         (snoop_tag),
    .snoop_line        (snoop_line),
    .lookup_snoop_tag  (lookup_snoop_tag),
    .lookup_snoop_skip (lookup_snoop_skip),
    .next_slot         (next_slot),
    .slot_set          (slot_set),
    .claim_valid       (claim_valid),
    .claim_write       (claim_write),
    .claim_drop        (claim_drop),
    .claim_beats       (claim_beats),
    .port_retry        (port_retry),
    .port_retry_slot   (port_retry_slot),
    .port_line         (port_line),
    .port_write        (port_write),
    .port_class        (port_class),
    .msg_valid         (msg_valid),
    .msg_word          (msg_word),
    .release_valid     (release_valid),
    .own_valid         (own_valid),
    .event_entry       (event_entry),
    .decision_valid    (decision_valid),
    .decision_new      (decision_new),
    .decision_snoop    (decision_snoop),
    .decision_issue    (decision_issue),
    .decision_wait     (decision_wait),
    .decision_error    (decision_error),
    .decision_slot     (decision_slot),
    .decision_entry    (decision_entry),
    .decision_line     (decision_line),
    .decision_id       (decision_id),
    .decision_write    (decision_write),
    .decision_class    (decision_class),
    .decision_len      (decision_len),
    .decision_snoop_tag(decision_snoop_tag),
    .wrack_valid       (wrack_valid),
    .wrack_error       (wrack_error)
  );

  // Snoops
  logic        answer_valid;
  logic [3:0]  answer_tag;
  logic [41:0] answer_line;
  logic        answer_take;
  logic        snoop_overflow;

  cioa_snoop u_snoop (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .link_up           (link_up),
    .link_reset        (link_reset),
    .msg_valid         (msg_valid),
    .msg_word          (msg_word),
    .own_valid         (own_valid),
    .event_entry       (event_entry),
    .lookup_valid      (snoop_valid),
    .lookup_tag        (snoop_tag),
    .lookup_line       (snoop_line),
    .lookup_snoop_tag  (lookup_snoop_tag),
    .lookup_snoop_skip (lookup_snoop_skip),
    .decision_valid    (decision_valid),
    .decision_snoop    (decision_snoop),
    .decision_wait     (decision_wait),
    .decision_entry    (decision_entry),
    .decision_snoop_tag(decision_snoop_tag),
    .answer_valid      (answer_valid),
    .answer_tag        (answer_tag),
    .answer_line       (answer_line),
    .answer_take       (answer_take),
    .overflow_error    (snoop_overflow)
  );

  // Received data flits, registered before the buffers
  logic [SLOT_BITS-1:0] rxd_slot_q;
  logic                 rxd_half_q;
  logic [255:0]         rxd_data_q;

  always_ff @(posedge clk) begin
    rxd_slot_q <= SLOT_BITS'(rxd_slot);
    rxd_half_q <= rxd_half;
    rxd_data_q <= rxd_data;
  end

  // Transactions
  logic [1:0]             beat_write;
  logic [SLOT_BITS-1:0]   beat_slot;
  logic [255:0]           beat_data0;
  logic [31:0]            beat_strb0;
  logic [255:0]           beat_data1;
  logic [31:0]            beat_strb1;
  logic                   rxd_to_wbuf;
  logic                   rxd_to_rbuf;
  logic [31:0]            rxd_merge_strobe;
  logic                   response_error;
  logic [OUTSTANDING-1:0] write_done;
  logic [OUTSTANDING-1:0] chain_head;
  logic [OUTSTANDING-1:0] read_done;
  logic [OUTSTANDING-1:0] slot_error;
  logic [OUTSTANDING-1:0] slot_write;
  logic [SLOT_BITS-1:0]   rsp_slot_core;
  logic                   mask_write;
  logic [63:0]            mask_bits;
  logic [63:0]            mask_enable;
  logic                   mask_read;
  logic [63:0]            mask_data;

  cioa_txn #(
    .OUTSTANDING (OUTSTANDING),
    .WRITE_WINDOW(WRITE_WINDOW)
  ) u_txn (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .link_up         (link_up),
    .link_reset      (link_reset),
    .next_slot       (next_slot),
    .claim_valid     (claim_valid),
    .claim_write     (claim_write),
    .claim_drop      (claim_drop),
    .claim_beats     (claim_beats),
    .decision_valid  (decision_valid),
    .decision_new    (decision_new),
    .decision_issue  (decision_issue),
    .decision_error  (decision_error),
    .decision_slot   (decision_slot),
    .decision_entry  (decision_entry),
    .decision_line   (decision_line),
    .decision_write  (decision_write),
    .decision_class  (decision_class),
    .port_retry      (port_retry),
    .port_retry_slot (port_retry_slot),
    .port_line       (port_line),
    .port_write      (port_write),
    .port_class      (port_class),
    .w_count         (w_count),
    .w_push_now      (w_push_now),
    .w_data0         (w_data0),
    .w_strb0         (w_strb0),
    .w_full0         (w_full0),
    .w_data1         (w_data1),
    .w_strb1         (w_strb1),
    .w_full1         (w_full1),
    .w_take          (w_take),
    .write_bound     (write_bound),
    .beat_write      (beat_write),
    .beat_slot       (beat_slot),
    .beat_data0      (beat_data0),
    .beat_strb0      (beat_strb0),
    .beat_data1      (beat_data1),
    .beat_strb1      (beat_strb1),
    .mask_write      (mask_write),
    .mask_bits       (mask_bits),
    .mask_enable     (mask_enable),
    .mask_read       (mask_read),
    .mask_data       (mask_data),
    .rxd_valid       (rxd_valid),
    .rxd_slot        (rxd_slot),
    .rxd_half_q      (rxd_half_q),
    .rxd_to_wbuf     (rxd_to_wbuf),
    .rxd_to_rbuf     (rxd_to_rbuf),
    .rxd_merge_strobe(rxd_merge_strobe),
    .msg_valid       (msg_valid),
    .msg_word        (msg_word),
    .release_valid   (release_valid),
    .own_valid       (own_valid),
    .event_entry     (event_entry),
    .response_error  (response_error),
    .commit_valid    (commit_valid),
    .commit_slot     (commit_slot),
    .hdr_space       (hdr_space),
    .hdr_valid       (hdr_valid),
    .hdr_vc          (hdr_vc),
    .hdr_word        (hdr_word),
    .rsp_valid       (rsp_valid),
    .rsp_ready       (rsp_ready),
    .rsp_word        (rsp_word),
    .rsp_data        (rsp_data),
    .rsp_slot        (rsp_slot_core),
    .wb_waiting      (wb_waiting),
    .wb_sent         (wb_sent),
    .wb_sent_slot    (wb_sent_slot),
    .answer_valid    (answer_valid),
    .answer_tag      (answer_tag),
    .answer_line     (answer_line),
    .answer_take     (answer_take),
    .write_done      (write_done),
    .read_done       (read_done),
    .slot_error      (slot_error),
    .slot_write      (slot_write),
    .chain_head      (chain_head),
    .b_free          (b_free),
    .b_free_slot     (b_free_slot),
    .r_free          (r_free),
    .r_free_slot     (r_free_slot),
    .b_okay          (b_okay),
    .b_okay_slot     (b_okay_slot),
    .wrack_valid     (wrack_valid),
    .slots_used      (slots_used),
    .slot_set        (slot_set),
    .lost_valid      (lost_valid),
    .lost_count      (lost_count)
  );

  assign rsp_slot = 6'(rsp_slot_core);

  // Line buffers
  logic                 rbuf_read;
  logic [SLOT_BITS-1:0] rbuf_slot;
  logic                 rbuf_half;
  logic [255:0]         rbuf_data;

  cioa_wbuf #(
    .SLOT_BITS(SLOT_BITS)
  ) u_wbuf (
    .clk         (clk),
    .scan_en     (scan_en),
    .beat_write  (beat_write),
    .beat_slot   (beat_slot),
    .beat_data0  (beat_data0),
    .beat_strb0  (beat_strb0),
    .beat_data1  (beat_data1),
    .beat_strb1  (beat_strb1),
    .merge_write (rxd_to_wbuf),
    .merge_half  (rxd_half_q),
    .merge_slot  (rxd_slot_q),
    .merge_data  (rxd_data_q),
    .merge_strobe(rxd_merge_strobe),
    .wbd_read    (wbd_read),
    .wbd_slot    (SLOT_BITS'(wbd_slot)),
    .wbd_half    (wbd_half),
    .wbd_data    (wbd_data)
  );

  cioa_rbuf #(
    .SLOT_BITS(SLOT_BITS)
  ) u_rbuf (
    .clk            (clk),
    .scan_en        (scan_en),
    .fill_write     (rxd_to_rbuf),
    .fill_half      (rxd_half_q),
    .fill_slot      (rxd_slot_q),
    .fill_data      (rxd_data_q),
    .beat_read      (rbuf_read),
    .beat_slot      (rbuf_slot),
    .beat_half      (rbuf_half),
    .beat_data      (rbuf_data),
    .mask_write     (mask_write),
    .mask_write_slot(beat_slot),
    .mask_bits      (mask_bits),
    .mask_enable    (mask_enable),
    .mask_read      (mask_read),
    .mask_read_slot (SLOT_BITS'(rxd_slot)),
    .mask_data      (mask_data)
  );

  // Responses in order per ID
  cioa_axi_out #(
    .OUTSTANDING(OUTSTANDING)
  ) u_axi_out (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .link_reset    (link_reset),
    .decision_valid(decision_valid),
    .decision_new  (decision_new),
    .decision_slot (decision_slot),
    .decision_id   (decision_id),
    .decision_write(decision_write),
    .decision_len  (decision_len),
    .slot_write    (slot_write),
    .write_done    (write_done),
    .read_done     (read_done),
    .slot_error    (slot_error),
    .rbuf_read     (rbuf_read),
    .rbuf_slot     (rbuf_slot),
    .rbuf_half     (rbuf_half),
    .rbuf_data     (rbuf_data),
    .rbuf_low_busy (mask_read),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bid       (axi_bid),
    .axi_bresp     (axi_bresp),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rid       (axi_rid),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rlast     (axi_rlast),
    .b_free        (b_free),
    .b_free_slot   (b_free_slot),
    .r_free        (r_free),
    .r_free_slot   (r_free_slot),
    .b_okay        (b_okay),
    .b_okay_slot   (b_okay_slot),
    .chain_head    (chain_head)
  );

  // Protocol errors
  always_ff @(posedge clk) begin
    if (rst) begin
      protocol_error <= 1'b0;
    end else begin
      protocol_error <= wrack_error || response_error || snoop_overflow;
    end
  end

endmodule
