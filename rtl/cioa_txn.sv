// Transaction slots

module cioa_txn #(
  parameter int OUTSTANDING  = 64,
  parameter int SLOT_BITS    = $clog2(OUTSTANDING),
  parameter int WRITE_WINDOW = 16
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   link_up,
  input  logic                   link_reset,

  // Slot claimed by the request in the lookup stage
  output logic [SLOT_BITS-1:0]   next_slot,
  input  logic                   claim_valid,
  input  logic                   claim_write,
  input  logic                   claim_drop,
  input  logic [8:0]             claim_beats,

  // Decision record
  input  logic                   decision_valid,
  input  logic                   decision_new,
  input  logic                   decision_issue,
  input  logic                   decision_error,
  input  logic [SLOT_BITS-1:0]   decision_slot,
  input  logic [8:0]             decision_entry,
  input  logic [41:0]            decision_line,
  input  logic                   decision_write,
  input  logic                   decision_class,

  // Slot read port
  input  logic                   port_retry,
  input  logic [SLOT_BITS-1:0]   port_retry_slot,
  output logic [41:0]            port_line,
  output logic                   port_write,
  output logic                   port_class,

  // W beats
  input  logic [2:0]             w_count,
  input  logic                   w_push_now,
  input  logic [255:0]           w_data0,
  input  logic [31:0]            w_strb0,
  input  logic                   w_full0,
  input  logic [255:0]           w_data1,
  input  logic [31:0]            w_strb1,
  input  logic                   w_full1,
  output logic [1:0]             w_take,
  output logic                   write_bound,

  // Write buffer writes
  output logic [1:0]             beat_write,
  output logic [SLOT_BITS-1:0]   beat_slot,
  output logic [255:0]           beat_data0,
  output logic [31:0]            beat_strb0,
  output logic [255:0]           beat_data1,
  output logic [31:0]            beat_strb1,

  // Byte masks, kept in the read buffer line of the write slot
  output logic                   mask_write,
  output logic [63:0]            mask_bits,
  output logic [63:0]            mask_enable,
  output logic                   mask_read,
  input  logic [63:0]            mask_data,

  // Received data flit
  input  logic                   rxd_valid,
  input  logic [5:0]             rxd_slot,
  input  logic                   rxd_half_q,
  output logic                   rxd_to_wbuf,
  output logic                   rxd_to_rbuf,
  output logic [31:0]            rxd_merge_strobe,

  // Received messages
  input  logic [3:0]             msg_valid,
  input  logic [3:0][63:0]       msg_word,
  output logic [3:0]             release_valid,
  output logic [3:0]             own_valid,
  output logic [3:0][8:0]        event_entry,
  output logic                   response_error,
  input  logic [3:0]             commit_valid,
  input  logic [3:0][5:0]        commit_slot,

  // Request headers
  input  logic [3:0]             hdr_space,
  output logic                   hdr_valid,
  output logic [1:0]             hdr_vc,
  output logic [63:0]            hdr_word,

  // Response queue head
  output logic                   rsp_valid,
  input  logic                   rsp_ready,
  output logic [63:0]            rsp_word,
  output logic                   rsp_data,
  output logic [SLOT_BITS-1:0]   rsp_slot,
  output logic [1:0]             wb_waiting,
  input  logic                   wb_sent,
  input  logic [5:0]             wb_sent_slot,
  input  logic                   answer_valid,
  input  logic [3:0]             answer_tag,
  input  logic [41:0]            answer_line,
  output logic                   answer_take,

  // Completion
  output logic [OUTSTANDING-1:0] write_done,
  output logic [OUTSTANDING-1:0] read_done,
  output logic [OUTSTANDING-1:0] slot_error,
  output logic [OUTSTANDING-1:0] slot_write,
  input  logic [OUTSTANDING-1:0] chain_head,
  input  logic                   b_free,
  input  logic [SLOT_BITS-1:0]   b_free_slot,
  input  logic                   r_free,
  input  logic [SLOT_BITS-1:0]   r_free_slot,
  input  logic                   b_okay,
  input  logic [SLOT_BITS-1:0]   b_okay_slot,
  input  logic [3:0]             wrack_valid,
  output logic [6:0]             slots_used,
  output logic [6:0]             slot_set [OUTSTANDING],
  output logic                   lost_valid,
  output logic [9:0]             lost_count
);

  localparam logic [3:0] OP_RDSHARED = 4'd1;
  localparam logic [3:0] OP_RDOWN    = 4'd2;
  localparam logic [3:0] OP_MKOWN    = 4'd3;
  localparam logic [3:0] OP_WRBACK   = 4'd4;
  localparam logic [3:0] OP_SNPRESP  = 4'd5;
  localparam logic [3:0] OP_COMPDATA = 4'd6;
  localparam logic [3:0] OP_COMPOWN  = 4'd7;

  // Slot state
  logic [OUTSTANDING-1:0] used_q;
  logic [OUTSTANDING-1:0] error_q;
  logic [OUTSTANDING-1:0] header_wait_q;
  logic [OUTSTANDING-1:0] header_pending_q;
  logic [OUTSTANDING-1:0] expect_q;
  logic [OUTSTANDING-1:0] data_wait_q;
  logic [OUTSTANDING-1:0] committed_q;
  logic [OUTSTANDING-1:0] wrback_pending_q;
  logic [OUTSTANDING-1:0] wrback_out_q;
  logic [OUTSTANDING-1:0] wrback_sent_q;
  logic [OUTSTANDING-1:0] w_done_q;
  logic [OUTSTANDING-1:0] full_low_q;
  logic [OUTSTANDING-1:0] full_high_q;

  // Slot rows, written through clock gates
  logic [41:0]            line_q  [OUTSTANDING];
  logic [8:0]             entry_q [OUTSTANDING];
  logic [OUTSTANDING-1:0] write_q;
  logic [OUTSTANDING-1:0] class_q;

  // Reads past the last slot take slots 32 to 47, so a bad slot from the link or an empty pick reads a defined value
  function automatic logic slot_flag(input logic [OUTSTANDING-1:0] flags, input logic [SLOT_BITS-1:0] slot);
    return (slot < OUTSTANDING) ? flags[slot] : flags[{2'b10, slot[SLOT_BITS-3:0]}];
  endfunction

  function automatic logic [41:0] slot_line(input logic [41:0] lines [OUTSTANDING], input logic [SLOT_BITS-1:0] slot);
    return (slot < OUTSTANDING) ? lines[slot] : lines[{2'b10, slot[SLOT_BITS-3:0]}];
  endfunction

  function automatic logic [8:0] slot_entry(input logic [8:0] entries [OUTSTANDING], input logic [SLOT_BITS-1:0] slot);
    return (slot < OUTSTANDING) ? entries[slot] : entries[{2'b10, slot[SLOT_BITS-3:0]}];
  endfunction

  // Next free slot, with this cycle's claims taken out
  logic [OUTSTANDING-1:0] claimed;
  logic                   free_found;
  logic [SLOT_BITS-1:0]   free_slot;

  always_comb begin
    for (int s = 0; s < OUTSTANDING; s++) begin
      claimed[s] = (claim_valid && (next_slot == SLOT_BITS'(s))) || (decision_valid && decision_new && (decision_slot == SLOT_BITS'(s)));
    end
  end

  cioa_first_set #(.WIDTH(OUTSTANDING)) u_free_pick (
    .vector(~used_q & ~claimed),
    .found (free_found),
    .index (free_slot)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      next_slot <= '0;
    end else if (free_found) begin
      next_slot <= free_slot;
    end
  end

  // Decoded slot events
  logic [OUTSTANDING-1:0] allocate;
  logic [OUTSTANDING-1:0] issue;
  logic [OUTSTANDING-1:0] release_slot;
  logic                   decision_live;

  assign decision_live = decision_valid && !link_reset;

  always_comb begin
    for (int s = 0; s < OUTSTANDING; s++) begin
      allocate[s]     = decision_valid && decision_new && (decision_slot == SLOT_BITS'(s));
      issue[s]        = decision_live && decision_issue && (decision_slot == SLOT_BITS'(s));
      release_slot[s] = (b_free && (b_free_slot == SLOT_BITS'(s))) || (r_free && (r_free_slot == SLOT_BITS'(s)));
    end
  end

  // Write-order queue: every write in the order of its AW, bound to W beats
  localparam int ORDER_BITS = $clog2(WRITE_WINDOW);

  logic [SLOT_BITS-1:0]  order_slot  [WRITE_WINDOW];
  logic                  order_drop  [WRITE_WINDOW];
  logic [8:0]            order_beats [WRITE_WINDOW];
  logic [ORDER_BITS-1:0] order_write_ptr;
  logic [ORDER_BITS-1:0] order_read_ptr;
  logic [ORDER_BITS:0]   order_fill;

  logic                  bind_valid;
  logic [SLOT_BITS-1:0]  bind_slot;
  logic                  bind_drop;
  logic [8:0]            bind_left;
  logic                  bind_high;
  logic                  bind_full_low;
  logic                  bind_finish;
  logic                  bind_next;
  logic                  order_push;
  logic                  order_pop;
  logic                  claim_bind;

  assign claim_bind = claim_valid && claim_write;
  assign bind_next  = !bind_valid || bind_finish;
  assign order_pop  = bind_next && (order_fill != '0);
  assign order_push = claim_bind && !(bind_next && (order_fill == '0));

  always_ff @(posedge clk) begin
    if (rst) begin
      order_write_ptr <= '0;
      order_read_ptr  <= '0;
      order_fill      <= '0;
    end else begin
      order_write_ptr <= order_write_ptr + ORDER_BITS'(order_push);
      order_read_ptr  <= order_read_ptr + ORDER_BITS'(order_pop);
      order_fill      <= order_fill + (ORDER_BITS+1)'(order_push) - (ORDER_BITS+1)'(order_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (order_push) begin
      order_slot[order_write_ptr]  <= next_slot;
      order_drop[order_write_ptr]  <= claim_drop;
      order_beats[order_write_ptr] <= claim_beats;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bind_valid <= 1'b0;
    end else if (bind_next) begin
      bind_valid <= (order_fill != '0) || claim_bind;
    end
  end

  // Beats of the bound write: two per cycle, receive data first on each half
  logic       half_low_busy;
  logic       half_high_busy;
  logic       take_low;
  logic       take_high;
  logic       take_drop;
  logic       high_from_second;
  logic       finish_full;

  logic       mask_busy;

  assign half_low_busy  = rxd_to_wbuf && !rxd_half_q;
  assign half_high_busy = rxd_to_wbuf && rxd_half_q;
  assign mask_busy      = rxd_to_rbuf && !rxd_half_q;

  assign take_low         = bind_valid && !bind_drop && !bind_high && (w_count != 3'd0) && !half_low_busy && !mask_busy;
  assign high_from_second = !bind_high;
  assign take_high        = bind_valid && !bind_drop && !half_high_busy && !mask_busy && (bind_high ? (w_count != 3'd0) : (take_low && (w_count >= 3'd2)));
  assign take_drop        = bind_valid && bind_drop && (w_count != 3'd0);
  assign bind_finish      = take_high || (take_drop && (bind_left == 9'd1));
  assign finish_full      = high_from_second ? (w_full0 && w_full1) : (bind_full_low && w_full0);

  assign w_take      = 2'(take_low) + 2'(take_high) + 2'(take_drop);
  assign write_bound = bind_finish;

  always_ff @(posedge clk) begin
    if (bind_next) begin
      if (order_fill != '0) begin
        bind_slot <= order_slot[order_read_ptr];
        bind_drop <= order_drop[order_read_ptr];
        bind_left <= order_beats[order_read_ptr];
      end else begin
        bind_slot <= next_slot;
        bind_drop <= claim_drop;
        bind_left <= claim_beats;
      end
      bind_high <= 1'b0;
    end else begin
      if (take_low) begin
        bind_high     <= 1'b1;
        bind_full_low <= w_full0;
      end
      if (take_drop) begin
        bind_left <= bind_left - 9'd1;
      end
    end
  end

  assign beat_write = {take_high, take_low};
  assign beat_slot  = bind_slot;
  assign beat_data0 = w_data0;
  assign beat_strb0 = w_strb0;
  assign beat_data1 = high_from_second ? w_data1 : w_data0;
  assign beat_strb1 = high_from_second ? w_strb1 : w_strb0;

  assign mask_write  = take_low || take_high;
  assign mask_bits   = {beat_strb1, beat_strb0};
  assign mask_enable = {{32{take_high}}, {32{take_low}}};

  logic [OUTSTANDING-1:0] w_finish;
  logic [OUTSTANDING-1:0] full_low_load;
  logic [OUTSTANDING-1:0] full_high_load;

  always_comb begin
    for (int s = 0; s < OUTSTANDING; s++) begin
      w_finish[s]       = bind_finish && (bind_slot == SLOT_BITS'(s));
      full_low_load[s]  = take_low && (bind_slot == SLOT_BITS'(s));
      full_high_load[s] = take_high && (bind_slot == SLOT_BITS'(s));
    end
  end

  // Whether each beat had all strobes set
  always_ff @(posedge clk) begin
    for (int s = 0; s < OUTSTANDING; s++) begin
      if (full_low_load[s]) begin
        full_low_q[s] <= w_full0;
      end
      if (full_high_load[s]) begin
        full_high_q[s] <= high_from_second ? w_full1 : w_full0;
      end
    end
  end

  // Load a row at allocation and again at issue
  logic [OUTSTANDING-1:0] row_load;

  assign row_load = allocate | issue;

  for (genvar s = 0; s < OUTSTANDING; s++) begin : g_row
    logic        row_clk;
    logic [41:0] line_row;
    logic [8:0]  entry_row;
    logic        write_row;
    logic        class_row;

    cioa_clock_gate u_row_gate (
      .clk        (clk),
      .enable     (row_load[s]),
      .test_enable(scan_en),
      .gated_clk  (row_clk)
    );

    always_ff @(posedge row_clk) begin
      line_row  <= decision_line;
      entry_row <= decision_entry;
      write_row <= decision_write;
      class_row <= decision_class;
    end

    assign line_q[s]   = line_row;
    assign entry_q[s]  = entry_row;
    assign write_q[s]  = write_row;
    assign class_q[s]  = class_row;
    assign slot_set[s] = line_row[6:0];
  end

  // Responses from the home, in slot order
  logic [3:0]                  response_seen;
  logic [3:0]                  response_expected;
  logic [3:0][SLOT_BITS-1:0]   response_slot;
  logic [3:0]                  response_own;
  logic [OUTSTANDING-1:0]      got_data;
  logic [OUTSTANDING-1:0]      got_own;
  logic [OUTSTANDING-1:0]      commit_now;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [3:0] op;
      logic       slot_full;
      logic       repeated;
      op               = msg_word[i][63:60];
      response_slot[i] = msg_word[i][49 +: SLOT_BITS];
      slot_full        = slot_flag(full_low_q, response_slot[i]) && slot_flag(full_high_q, response_slot[i]);
      response_own[i]  = slot_flag(write_q, response_slot[i]);
      response_seen[i] = link_up && msg_valid[i] && ((op == OP_COMPDATA) || (op == OP_COMPOWN));
      repeated         = 1'b0;
      for (int j = 0; j < i; j++) begin
        repeated = repeated || (response_seen[j] && (response_slot[j] == response_slot[i]));
      end
      response_expected[i] = response_seen[i] && !repeated && (msg_word[i][57:49] < 9'(OUTSTANDING)) && slot_flag(expect_q, response_slot[i]) &&
                             ((op == OP_COMPOWN) == (slot_flag(write_q, response_slot[i]) && slot_full));
      release_valid[i] = response_expected[i] && !response_own[i];
      own_valid[i]     = response_expected[i] && response_own[i];
      event_entry[i]   = slot_entry(entry_q, response_slot[i]);
    end
  end

  assign response_error = |(response_seen & ~response_expected);

  always_comb begin
    for (int s = 0; s < OUTSTANDING; s++) begin
      got_data[s]   = 1'b0;
      got_own[s]    = 1'b0;
      commit_now[s] = 1'b0;
      for (int i = 0; i < 4; i++) begin
        if (response_expected[i] && (response_slot[i] == SLOT_BITS'(s))) begin
          if (msg_word[i][63:60] == OP_COMPDATA) begin
            got_data[s] = 1'b1;
          end else begin
            got_own[s] = 1'b1;
          end
        end
        commit_now[s] = commit_now[s] || (link_up && commit_valid[i] && (commit_slot[i] == 6'(s)));
      end
      commit_now[s] = commit_now[s] && data_wait_q[s];
    end
  end

  // Slot read port: a retry first, then the write waiting for its W beats,
  // then pending headers and write-backs in turn
  localparam logic [2:0] PORT_IDLE    = 3'd0;
  localparam logic [2:0] PORT_RETRY   = 3'd1;
  localparam logic [2:0] PORT_WBEATS  = 3'd2;
  localparam logic [2:0] PORT_HEADER  = 3'd3;
  localparam logic [2:0] PORT_WRBACK  = 3'd4;

  logic [2:0]             port_user_q;
  logic                   beats_want;
  logic                   fast_known;
  logic                   pending_go;
  logic                   wrback_go;
  logic [SLOT_BITS-1:0]   port_slot_q;
  logic                   port_turn_q;
  logic [OUTSTANDING-1:0] header_ready;
  logic                   header_found;
  logic [SLOT_BITS-1:0]   header_slot;
  logic                   wrback_found;
  logic [SLOT_BITS-1:0]   wrback_slot;
  logic [8:0]             port_entry;
  logic                   port_full;

  always_comb begin
    for (int s = 0; s < OUTSTANDING; s++) begin
      header_ready[s] = header_pending_q[s] && hdr_space[{class_q[s], write_q[s]}];
    end
  end

  cioa_first_set #(.WIDTH(OUTSTANDING)) u_header_pick (
    .vector(header_ready),
    .found (header_found),
    .index (header_slot)
  );

  // Pick the write-back of a write at the head of its ID's chain first. Its B
  // is the next that the ID may send, so slots then free as their write-backs
  // leave, and not in bursts when a late head lets its whole chain go.
  logic                   head_wrback_found;
  logic [SLOT_BITS-1:0]   head_wrback_slot;
  logic [SLOT_BITS-1:0]   any_wrback_slot;

  cioa_first_set #(.WIDTH(OUTSTANDING)) u_head_wrback_pick (
    .vector(wrback_pending_q & chain_head),
    .found (head_wrback_found),
    .index (head_wrback_slot)
  );

  cioa_first_set #(.WIDTH(OUTSTANDING)) u_wrback_pick (
    .vector(wrback_pending_q),
    .found (wrback_found),
    .index (any_wrback_slot)
  );

  assign wrback_slot = head_wrback_found ? head_wrback_slot : any_wrback_slot;

  // A write whose header waits for the W beats of the bound AW, in the cycle
  // before its last beat can be taken
  logic [3:0] beats_ready;

  assign beats_ready = {1'b0, w_count} + 4'(w_push_now);
  assign beats_want  = bind_valid && !bind_drop && (beats_ready >= (bind_high ? 4'd1 : 4'd2)) &&
                       (slot_flag(header_wait_q, bind_slot) || (decision_live && decision_issue && !fast_known && (decision_slot == bind_slot)));

  // Take a pending header or write-back out of its pool when it is picked,
  // and put it back if the port could not serve it. Nothing goes back while
  // the link is down, because a pick made in the cycle of the link reset
  // would otherwise survive the reset and leave after the restart.
  logic                   pick_header;
  logic                   pick_wrback;
  logic [OUTSTANDING-1:0] header_picked;
  logic [OUTSTANDING-1:0] header_back;
  logic [OUTSTANDING-1:0] wrback_picked;
  logic [OUTSTANDING-1:0] wrback_back;

  // A pending write-back goes ahead of the W-beat read. The header of that
  // write then waits in the pending pool, which costs nothing while its VC
  // queue holds requests, whereas a packer that finds no write-back fills
  // the header flit with requests and sends it with one data slot.
  logic beats_pick;

  assign beats_pick  = beats_want && !wrback_found;
  assign pick_header = !port_retry && !beats_pick && header_found && (!wrback_found || !port_turn_q);
  assign pick_wrback = !port_retry && !beats_pick && wrback_found && !pick_header;

  always_comb begin
    for (int s = 0; s < OUTSTANDING; s++) begin
      header_picked[s] = pick_header && (header_slot == SLOT_BITS'(s));
      wrback_picked[s] = pick_wrback && (wrback_slot == SLOT_BITS'(s));
      header_back[s]   = link_up && (port_user_q == PORT_HEADER) && !pending_go && (port_slot_q == SLOT_BITS'(s));
      wrback_back[s]   = link_up && (port_user_q == PORT_WRBACK) && !wrback_go && (port_slot_q == SLOT_BITS'(s));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_user_q <= PORT_IDLE;
      port_turn_q <= 1'b0;
    end else begin
      if (port_retry) begin
        port_user_q <= PORT_RETRY;
      end else if (beats_pick) begin
        port_user_q <= PORT_WBEATS;
      end else if (pick_header) begin
        port_user_q <= PORT_HEADER;
      end else if (pick_wrback) begin
        port_user_q <= PORT_WRBACK;
      end else begin
        port_user_q <= PORT_IDLE;
      end
      if (pick_header || pick_wrback) begin
        port_turn_q <= !port_turn_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (port_retry) begin
      port_slot_q <= port_retry_slot;
    end else if (beats_pick) begin
      port_slot_q <= bind_slot;
    end else if (pick_header) begin
      port_slot_q <= header_slot;
    end else begin
      port_slot_q <= wrback_slot;
    end
  end

  assign port_line  = slot_line(line_q, port_slot_q);
  assign port_write = slot_flag(write_q, port_slot_q);
  assign port_class = slot_flag(class_q, port_slot_q);
  assign port_entry = slot_entry(entry_q, port_slot_q);
  assign port_full  = slot_flag(full_low_q, port_slot_q) && slot_flag(full_high_q, port_slot_q);

  // Request header: the decision's own issue first, then a write whose last
  // W beat is taken now, else a pending one
  logic [3:0]           vc_open;
  logic [1:0]           fast_vc;
  logic                 fast_full;
  logic                 fast_go;
  logic                 fast_bound;
  logic                 beats_go;
  logic [3:0]           beats_op;
  logic [1:0]           pending_vc;
  logic [3:0]           fast_op;
  logic [3:0]           pending_op;

  always_comb begin
    for (int v = 0; v < 4; v++) begin
      vc_open[v] = link_up && hdr_space[v];
    end
  end

  assign fast_vc    = {decision_class, decision_write};
  assign fast_bound = bind_finish && (bind_slot == decision_slot);
  assign fast_known = !decision_write || fast_bound || slot_flag(w_done_q, decision_slot);
  assign fast_full  = fast_bound ? finish_full : (slot_flag(full_low_q, decision_slot) && slot_flag(full_high_q, decision_slot));
  assign fast_op    = !decision_write ? OP_RDSHARED : (fast_full ? OP_MKOWN : OP_RDOWN);
  assign fast_go    = decision_live && link_up && decision_issue && fast_known && vc_open[fast_vc];

  assign beats_op = finish_full ? OP_MKOWN : OP_RDOWN;
  assign beats_go = (port_user_q == PORT_WBEATS) && (port_slot_q == bind_slot) && bind_finish && slot_flag(header_wait_q, bind_slot) &&
                    !fast_go && vc_open[{port_class, 1'b1}];

  assign pending_vc = {port_class, port_write};
  assign pending_op = !port_write ? OP_RDSHARED : (port_full ? OP_MKOWN : OP_RDOWN);
  assign pending_go = link_up && (port_user_q == PORT_HEADER) && !fast_go && vc_open[pending_vc];

  always_ff @(posedge clk) begin
    if (rst) begin
      hdr_valid <= 1'b0;
    end else begin
      hdr_valid <= fast_go || beats_go || pending_go;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hdr_vc <= 2'd0;
    end else if (fast_go) begin
      hdr_vc <= fast_vc;
    end else if (beats_go) begin
      hdr_vc <= {port_class, 1'b1};
    end else if (pending_go) begin
      hdr_vc <= pending_vc;
    end
  end

  always_ff @(posedge clk) begin
    if (fast_go) begin
      hdr_word <= {fast_op, fast_vc, 3'd0, 6'(decision_slot), 7'd0, decision_line};
    end else if (beats_go) begin
      hdr_word <= {beats_op, port_class, 1'b1, 3'd0, 6'(port_slot_q), 7'd0, port_line};
    end else if (pending_go) begin
      hdr_word <= {pending_op, pending_vc, 3'd0, 6'(port_slot_q), 7'd0, port_line};
    end
  end

  logic [OUTSTANDING-1:0] header_sent;
  logic [OUTSTANDING-1:0] header_stall;
  logic [OUTSTANDING-1:0] header_blocked;

  always_comb begin
    for (int s = 0; s < OUTSTANDING; s++) begin
      header_sent[s]    = (fast_go && (decision_slot == SLOT_BITS'(s))) || ((beats_go || pending_go) && (port_slot_q == SLOT_BITS'(s)));
      header_stall[s]   = issue[s] && !fast_known;
      header_blocked[s] = issue[s] && fast_known && !fast_go;
    end
  end

  // Response queue head: write-backs and snoop responses in turn
  logic rsp_free;
  logic answer_go;
  logic rsp_turn_q;

  assign rsp_free    = !rsp_valid || rsp_ready;
  assign wrback_go   = link_up && rsp_free && (port_user_q == PORT_WRBACK) && !(answer_valid && rsp_turn_q);
  assign answer_go   = link_up && rsp_free && answer_valid && !wrback_go;
  assign answer_take = answer_go;

  always_ff @(posedge clk) begin
    if (rst || link_reset) begin
      rsp_valid  <= 1'b0;
      rsp_turn_q <= 1'b0;
    end else begin
      if (wrback_go || answer_go) begin
        rsp_valid <= 1'b1;
      end else if (rsp_ready) begin
        rsp_valid <= 1'b0;
      end
      if (wrback_go) begin
        rsp_turn_q <= 1'b1;
      end else if (answer_go) begin
        rsp_turn_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_data <= 1'b0;
      rsp_slot <= '0;
    end else if (wrback_go) begin
      rsp_data <= 1'b1;
      rsp_slot <= port_slot_q;
    end else if (answer_go) begin
      rsp_data <= 1'b0;
      rsp_slot <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (wrback_go) begin
      rsp_word <= {OP_WRBACK, 2'd0, port_entry, 7'd0, port_line};
    end else if (answer_go) begin
      rsp_word <= {OP_SNPRESP, 2'd0, 5'd0, answer_tag, 7'd0, answer_line};
    end
  end

  // Write-backs waiting for the response register, counted up to the two
  // data slots of a header flit: those in the pool, and one that the port
  // read but the register could not take, which goes back to the pool.
  // Registered, so the packer sees the count of the cycle before; a
  // write-back that the port read in that cycle and the register took is
  // the register's, which the packer sees itself.
  localparam int WAIT_BITS = $clog2(OUTSTANDING);
  localparam int WAIT_PADDED = 1 << WAIT_BITS;

  logic [WAIT_PADDED-1:0] wait_one [WAIT_BITS+1];
  logic [WAIT_PADDED-1:0] wait_two [WAIT_BITS+1];
  logic                   port_wrback_back;

  always_comb begin
    for (int n = 0; n < WAIT_PADDED; n++) begin
      wait_one[0][n] = (n < OUTSTANDING) ? wrback_pending_q[n] : 1'b0;
      wait_two[0][n] = 1'b0;
    end
    for (int l = 1; l <= WAIT_BITS; l++) begin
      for (int n = 0; n < WAIT_PADDED; n++) begin
        if (n < (WAIT_PADDED >> l)) begin
          wait_one[l][n] = wait_one[l-1][2*n] | wait_one[l-1][2*n+1];
          wait_two[l][n] = wait_two[l-1][2*n] | wait_two[l-1][2*n+1] | (wait_one[l-1][2*n] & wait_one[l-1][2*n+1]);
        end else begin
          wait_one[l][n] = 1'b0;
          wait_two[l][n] = 1'b0;
        end
      end
    end
  end

  assign port_wrback_back = (port_user_q == PORT_WRBACK) && !wrback_go;

  always_ff @(posedge clk) begin
    if (rst || link_reset || !link_up) begin
      wb_waiting <= 2'b00;
    end else begin
      wb_waiting[0] <= wait_one[WAIT_BITS][0] || port_wrback_back;
      wb_waiting[1] <= wait_two[WAIT_BITS][0] || (wait_one[WAIT_BITS][0] && port_wrback_back);
    end
  end

  logic [OUTSTANDING-1:0] wrback_load;
  logic [OUTSTANDING-1:0] wrback_sent_now;

  always_comb begin
    for (int s = 0; s < OUTSTANDING; s++) begin
      wrback_load[s]     = wrback_go && (port_slot_q == SLOT_BITS'(s));
      wrback_sent_now[s] = wb_sent && (wb_sent_slot == 6'(s)) && wrback_out_q[s];
    end
  end

  // Slot state updates
  always_ff @(posedge clk) begin
    if (rst) begin
      used_q           <= '0;
      error_q          <= '0;
      header_wait_q    <= '0;
      header_pending_q <= '0;
      expect_q         <= '0;
      data_wait_q      <= '0;
      committed_q      <= '0;
      wrback_pending_q <= '0;
      wrback_out_q     <= '0;
      wrback_sent_q    <= '0;
      w_done_q         <= '0;
    end else begin
      used_q        <= allocate | (used_q & ~release_slot);
      committed_q   <= (commit_now & ~write_q) | (committed_q & ~allocate);
      wrback_sent_q <= wrback_sent_now | (wrback_sent_q & ~allocate);
      w_done_q      <= w_finish | (w_done_q & ~release_slot);
      if (link_reset) begin
        error_q          <= used_q | allocate;
        header_wait_q    <= '0;
        header_pending_q <= '0;
        expect_q         <= '0;
        data_wait_q      <= '0;
        wrback_pending_q <= '0;
        wrback_out_q     <= '0;
      end else begin
        error_q          <= (allocate & {OUTSTANDING{decision_error}}) | (error_q & ~allocate);
        header_wait_q    <= header_stall | (header_wait_q & ~w_finish);
        header_pending_q <= header_blocked | (header_wait_q & w_finish & ~header_sent) | header_back | (header_pending_q & ~header_picked);
        expect_q         <= header_sent | (expect_q & ~got_data & ~got_own);
        data_wait_q      <= got_data | (data_wait_q & ~commit_now);
        wrback_pending_q <= got_own | (commit_now & write_q) | wrback_back | (wrback_pending_q & ~wrback_picked);
        wrback_out_q     <= wrback_load | (wrback_out_q & ~wrback_sent_now);
      end
    end
  end

  // Completion, for the ordering unit
  assign write_done = used_q & write_q & w_done_q & (wrback_sent_q | error_q);
  assign read_done  = used_q & ~write_q & (committed_q | error_q);
  assign slot_error = error_q;
  assign slot_write = write_q;

  // Writes that hold ownership, have no WrAck and have not given B
  logic [OUTSTANDING-1:0]   owner_q;
  logic [OUTSTANDING-1:0]   acked_q;
  logic [OUTSTANDING-1:0]   b_given_q;
  logic [OUTSTANDING-1:0]   acked_now;
  logic [OUTSTANDING-1:0]   open_owner;
  logic [OUTSTANDING-1:0]   granted;
  logic [OUTSTANDING-1:0]   b_given;
  logic [OUTSTANDING-1:0][3:0] entry_match;
  logic [OUTSTANDING-1:0]   wrback_seen;
  logic [3:0]               open_match;
  logic [3:0]               ack_open;

  // Match each message's entry against the slots first, and take the
  // WrAck's own valid, which comes late from the owned bits, last
  always_comb begin
    for (int s = 0; s < OUTSTANDING; s++) begin
      open_owner[s]  = owner_q[s] && !acked_q[s] && !b_given_q[s];
      granted[s]     = got_own[s] || (got_data[s] && write_q[s]);
      b_given[s]     = b_okay && (b_okay_slot == SLOT_BITS'(s));
      wrback_seen[s] = wrback_out_q[s] || wrback_sent_q[s];
      for (int i = 0; i < 4; i++) begin
        entry_match[s][i] = (msg_word[i][57:49] == entry_q[s]) && wrback_seen[s];
      end
      acked_now[s] = |(entry_match[s] & wrack_valid);
    end
    for (int i = 0; i < 4; i++) begin
      open_match[i] = 1'b0;
      for (int s = 0; s < OUTSTANDING; s++) begin
        open_match[i] = open_match[i] || (entry_match[s][i] && open_owner[s]);
      end
      ack_open[i] = wrack_valid[i] && open_match[i];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || link_reset) begin
      owner_q   <= '0;
      acked_q   <= '0;
      b_given_q <= '0;
    end else begin
      owner_q   <= granted | (owner_q & ~allocate);
      acked_q   <= (acked_now | acked_q) & ~allocate;
      b_given_q <= b_given | (b_given_q & ~allocate);
    end
  end

  // Lost writes: owned entries less the owners that are still open. The
  // counts of each cycle are registered first and added one cycle later, so
  // the figure is taken in the cycle after the start of link reset.
  logic [9:0] owned_count;
  logic [6:0] open_count;
  logic [2:0] grant_total;
  logic [2:0] wrack_total;
  logic [2:0] ack_open_total;
  logic       b_close;
  logic [2:0] grant_total_q;
  logic [2:0] wrack_total_q;
  logic [2:0] ack_open_total_q;
  logic       b_close_q;
  logic       link_reset_q;
  logic [9:0] owned_sum;
  logic [6:0] open_sum;

  assign grant_total    = 3'(own_valid[0]) + 3'(own_valid[1]) + 3'(own_valid[2]) + 3'(own_valid[3]);
  assign wrack_total    = 3'(wrack_valid[0]) + 3'(wrack_valid[1]) + 3'(wrack_valid[2]) + 3'(wrack_valid[3]);
  assign ack_open_total = 3'(ack_open[0]) + 3'(ack_open[1]) + 3'(ack_open[2]) + 3'(ack_open[3]);
  // B closes an open owner unless a WrAck of this cycle acknowledges it
  logic       b_open;
  logic [3:0] b_match;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      b_match[i] = (msg_word[i][57:49] == slot_entry(entry_q, b_okay_slot)) && slot_flag(wrback_seen, b_okay_slot);
    end
  end

  assign b_open  = b_okay && slot_flag(open_owner, b_okay_slot);
  assign b_close = b_open && !(|(b_match & wrack_valid));

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_total_q    <= 3'd0;
      wrack_total_q    <= 3'd0;
      ack_open_total_q <= 3'd0;
      b_close_q        <= 1'b0;
      link_reset_q     <= 1'b0;
    end else begin
      grant_total_q    <= grant_total;
      wrack_total_q    <= wrack_total;
      ack_open_total_q <= ack_open_total;
      b_close_q        <= b_close;
      link_reset_q     <= link_reset;
    end
  end

  assign owned_sum = owned_count + 10'(grant_total_q) - 10'(wrack_total_q);
  assign open_sum  = open_count + 7'(grant_total_q) - 7'(ack_open_total_q) - 7'(b_close_q);

  always_ff @(posedge clk) begin
    if (rst || link_reset_q) begin
      owned_count <= 10'd0;
      open_count  <= 7'd0;
    end else begin
      owned_count <= owned_sum;
      open_count  <= open_sum;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lost_valid <= 1'b0;
      lost_count <= 10'd0;
    end else begin
      lost_valid <= link_reset_q;
      lost_count <= link_reset_q ? (owned_sum - 10'(open_sum)) : 10'd0;
    end
  end

  // Received data goes to the buffer of its slot's direction, chosen as it arrives
  assign mask_read = rxd_valid && link_up && slot_flag(write_q, SLOT_BITS'(rxd_slot));

  always_ff @(posedge clk) begin
    if (rst) begin
      rxd_to_wbuf <= 1'b0;
      rxd_to_rbuf <= 1'b0;
    end else begin
      rxd_to_wbuf <= mask_read;
      rxd_to_rbuf <= rxd_valid && link_up && !slot_flag(write_q, SLOT_BITS'(rxd_slot));
    end
  end

  assign rxd_merge_strobe = ~(rxd_half_q ? mask_data[63:32] : mask_data[31:0]);

  // Slots in use
  always_ff @(posedge clk) begin
    if (rst) begin
      slots_used <= 7'd0;
    end else begin
      slots_used <= slots_used + 7'(decision_valid && decision_new) - 7'(b_free) - 7'(r_free);
    end
  end

endmodule
