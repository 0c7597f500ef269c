// Hazard table and lookup pipeline

module cioa_hazard #(
  parameter int OUTSTANDING = 64,
  parameter int SLOT_BITS   = $clog2(OUTSTANDING)
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 link_up,
  input  logic                 link_reset,

  // New requests from the intake
  input  logic                 aw_valid,
  input  logic [7:0]           aw_id,
  input  logic [41:0]          aw_line,
  input  logic                 aw_class,
  input  logic [7:0]           aw_len,
  input  logic                 aw_legal,
  output logic                 aw_take,
  input  logic                 ar_valid,
  input  logic [7:0]           ar_id,
  input  logic [41:0]          ar_line,
  input  logic                 ar_class,
  input  logic [7:0]           ar_len,
  input  logic                 ar_legal,
  output logic                 ar_take,
  input  logic                 aw_first,

  // Snoop waiting for its lookup
  input  logic                 snoop_valid,
  input  logic [3:0]           snoop_tag,
  input  logic [41:0]          snoop_line,
  output logic [3:0]           lookup_snoop_tag,
  input  logic [3:0]           lookup_snoop_skip,

  // Slot for the next new request, claimed in the decision cycle
  input  logic [SLOT_BITS-1:0] next_slot,
  output logic                 claim_valid,
  output logic                 claim_write,
  output logic                 claim_drop,
  output logic [8:0]           claim_beats,

  // Set of each slot's line
  input  logic [6:0]           slot_set [OUTSTANDING],

  // Slot read port, used by retries first
  output logic                 port_retry,
  output logic [SLOT_BITS-1:0] port_retry_slot,
  input  logic [41:0]          port_line,
  input  logic                 port_write,
  input  logic                 port_class,

  // Received messages and their decoded events
  input  logic [3:0]           msg_valid,
  input  logic [3:0][63:0]     msg_word,
  input  logic [3:0]           release_valid,
  input  logic [3:0]           own_valid,
  input  logic [3:0][8:0]      event_entry,

  // Decision record
  output logic                 decision_valid,
  output logic                 decision_new,
  output logic                 decision_snoop,
  output logic                 decision_issue,
  output logic                 decision_wait,
  output logic                 decision_error,
  output logic [SLOT_BITS-1:0] decision_slot,
  output logic [8:0]           decision_entry,
  output logic [41:0]          decision_line,
  output logic [7:0]           decision_id,
  output logic                 decision_write,
  output logic                 decision_class,
  output logic [7:0]           decision_len,
  output logic [3:0]           decision_snoop_tag,

  output logic [3:0]           wrack_valid,
  output logic                 wrack_error
);

  localparam int SETS = 128;

  // Message decode
  logic [3:0]      wrack_seen;
  logic [3:0][8:0] wrack_entry;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      wrack_seen[i]  = link_up && msg_valid[i] && (msg_word[i][63:60] == 4'd8);
      wrack_entry[i] = msg_word[i][57:49];
    end
  end

  // Entry state
  logic [3:0] valid_q [SETS];
  logic [3:0] owned_q [SETS];

  // WrAck is taken only for an owned entry
  logic [3:0] wrack_ok;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      wrack_ok[i] = wrack_seen[i] && owned_q[wrack_entry[i][6:0]][wrack_entry[i][8:7]];
    end
  end

  assign wrack_valid = wrack_ok;
  assign wrack_error = |(wrack_seen & ~wrack_ok);

  // Lookup arbitration: snoops, then retries, then new requests in handshake order
  logic                 retry_valid_q;
  logic [SLOT_BITS-1:0] retry_slot_q;
  logic [6:0]           retry_set_q;
  logic                 take_retry;
  logic                 take_new;

  assign take_retry = retry_valid_q && !snoop_valid;
  assign aw_take    = !snoop_valid && !retry_valid_q && aw_valid && (!ar_valid || aw_first);
  assign ar_take    = !snoop_valid && !retry_valid_q && ar_valid && (!aw_valid || !aw_first);
  assign take_new   = aw_take || ar_take;

  // Lookup stage, with the set presented to the ways
  logic                 decision_retry;
  logic                 lookup_valid;
  logic [1:0]           lookup_kind;
  logic [41:0]          lookup_line;
  logic [SLOT_BITS-1:0] lookup_slot;
  logic [7:0]           lookup_id;
  logic                 lookup_write;
  logic                 lookup_class;
  logic [7:0]           lookup_len;
  logic                 lookup_legal;
  logic [6:0]           read_set;
  logic                 read_enable;

  localparam logic [1:0] KIND_REQUEST = 2'd0;
  localparam logic [1:0] KIND_RETRY   = 2'd1;
  localparam logic [1:0] KIND_SNOOP   = 2'd2;

  always_comb begin
    if (snoop_valid) begin
      read_set = snoop_line[6:0];
    end else if (retry_valid_q) begin
      read_set = retry_set_q;
    end else if (aw_take) begin
      read_set = aw_line[6:0];
    end else begin
      read_set = ar_line[6:0];
    end
  end

  assign read_enable = snoop_valid || retry_valid_q || (aw_take && aw_legal) || (ar_take && ar_legal);

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= snoop_valid || retry_valid_q || take_new;
    end
  end

  always_ff @(posedge clk) begin
    if (snoop_valid) begin
      lookup_kind      <= KIND_SNOOP;
      lookup_line      <= snoop_line;
      lookup_snoop_tag <= snoop_tag;
    end else if (retry_valid_q) begin
      lookup_kind  <= KIND_RETRY;
      lookup_line  <= port_line;
      lookup_slot  <= retry_slot_q;
      lookup_write <= port_write;
      lookup_class <= port_class;
    end else if (aw_take) begin
      lookup_kind  <= KIND_REQUEST;
      lookup_line  <= aw_line;
      lookup_id    <= aw_id;
      lookup_write <= 1'b1;
      lookup_class <= aw_class;
      lookup_len   <= aw_len;
      lookup_legal <= aw_legal;
    end else begin
      lookup_kind  <= KIND_REQUEST;
      lookup_line  <= ar_line;
      lookup_id    <= ar_id;
      lookup_write <= 1'b0;
      lookup_class <= ar_class;
      lookup_len   <= ar_len;
      lookup_legal <= ar_legal;
    end
  end

  // Ways of the table
  logic [63:0] way_data [4];
  logic [3:0]  way_write;
  logic [63:0] write_word;

  cioa_ram_128x64 u_hazard_way0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (read_enable),
    .read_address (read_set),
    .read_data    (way_data[0]),
    .write_enable (way_write[0]),
    .write_address(decision_entry[6:0]),
    .write_data   (write_word),
    .write_mask   ({64{1'b1}})
  );

  cioa_ram_128x64 u_hazard_way1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (read_enable),
    .read_address (read_set),
    .read_data    (way_data[1]),
    .write_enable (way_write[1]),
    .write_address(decision_entry[6:0]),
    .write_data   (write_word),
    .write_mask   ({64{1'b1}})
  );

  cioa_ram_128x64 u_hazard_way2 (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (read_enable),
    .read_address (read_set),
    .read_data    (way_data[2]),
    .write_enable (way_write[2]),
    .write_address(decision_entry[6:0]),
    .write_data   (write_word),
    .write_mask   ({64{1'b1}})
  );

  cioa_ram_128x64 u_hazard_way3 (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (read_enable),
    .read_address (read_set),
    .read_data    (way_data[3]),
    .write_enable (way_write[3]),
    .write_address(decision_entry[6:0]),
    .write_data   (write_word),
    .write_mask   ({64{1'b1}})
  );

  // Word: tag, VC, slot and write flag
  assign write_word = {20'd0, decision_write, decision_slot, decision_class, decision_write, decision_line[41:7]};

  // Write the entry issued by the last decision, one cycle later
  logic issue_commit;

  assign issue_commit = decision_valid && decision_issue && !link_reset;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      way_write[w] = issue_commit && (decision_entry[8:7] == 2'(w));
    end
  end

  // Entry written one cycle earlier: its word left the way after the read
  logic       older_issue;
  logic [8:0] older_entry;
  logic [34:0] older_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      older_issue <= 1'b0;
    end else begin
      older_issue <= issue_commit;
    end
  end

  always_ff @(posedge clk) begin
    older_entry <= decision_entry;
    older_tag   <= decision_line[41:7];
  end

  // Waiting requests, one chain per set in the order of their first decision
  logic [OUTSTANDING-1:0] waiting_q;
  logic [OUTSTANDING-1:0] wait_head_q;
  logic [OUTSTANDING-1:0] wait_tail_q;
  logic [OUTSTANDING-1:0] retrying_q;
  logic [SLOT_BITS-1:0]   wait_prev_q [OUTSTANDING];

  // Decide from the ways, the entry state and the last decision
  logic [6:0]  lookup_set;
  logic [34:0] lookup_tag;
  logic [3:0]  set_valid;
  logic [3:0]  set_owned;
  logic [3:0]  recent_way;
  logic [3:0]  older_way;
  logic        recent_match;
  logic        older_match;
  logic [3:0]  tag_match;
  logic [3:0]  valid_now;
  logic [3:0]  hit;
  logic [3:0]  wrack_now;
  logic        set_full;
  logic [1:0]  free_way;
  logic [1:0]  hit_way;
  logic        waiters_ahead;
  logic [OUTSTANDING-1:0] set_waiters;

  assign lookup_set = lookup_line[6:0];
  assign lookup_tag = lookup_line[41:7];
  assign set_valid  = valid_q[lookup_set];
  assign set_owned  = owned_q[lookup_set];

  assign recent_match = (decision_line[41:7] == lookup_tag);
  assign older_match  = (older_tag == lookup_tag);

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      recent_way[w] = issue_commit && (decision_entry == {2'(w), lookup_set});
      older_way[w]  = older_issue && (older_entry == {2'(w), lookup_set});
      if (recent_way[w]) begin
        tag_match[w] = recent_match;
      end else if (older_way[w]) begin
        tag_match[w] = older_match;
      end else begin
        tag_match[w] = (way_data[w][34:0] == lookup_tag);
      end
      wrack_now[w] = 1'b0;
      for (int i = 0; i < 4; i++) begin
        wrack_now[w] = wrack_now[w] || (wrack_seen[i] && (wrack_entry[i] == {2'(w), lookup_set}));
      end
    end
  end

  assign valid_now = set_valid | recent_way;
  assign hit       = valid_now & tag_match;
  assign set_full  = &valid_now;

  always_comb begin
    if (!valid_now[0]) begin
      free_way = 2'd0;
    end else if (!valid_now[1]) begin
      free_way = 2'd1;
    end else if (!valid_now[2]) begin
      free_way = 2'd2;
    end else begin
      free_way = 2'd3;
    end
    if (hit[0]) begin
      hit_way = 2'd0;
    end else if (hit[1]) begin
      hit_way = 2'd1;
    end else if (hit[2]) begin
      hit_way = 2'd2;
    end else begin
      hit_way = 2'd3;
    end
  end

  // Waiters of the set, with the last decision applied
  logic recent_new_wait;
  logic recent_retry_issue;

  assign recent_new_wait    = decision_valid && decision_new && decision_wait;
  assign recent_retry_issue = decision_valid && decision_retry && decision_issue;

  always_comb begin
    for (int s = 0; s < OUTSTANDING; s++) begin
      set_waiters[s] = waiting_q[s] && (slot_set[s] == lookup_set) && !(recent_retry_issue && (decision_slot == SLOT_BITS'(s)));
    end
  end

  assign waiters_ahead = (|set_waiters) || (recent_new_wait && (decision_entry[6:0] == lookup_set));

  // Outcome
  logic is_request;
  logic is_retry;
  logic is_snoop;
  logic bypass;
  logic go;
  logic held;
  logic [3:0] wait_mask;

  assign is_request = lookup_valid && (lookup_kind == KIND_REQUEST);
  assign is_retry   = lookup_valid && (lookup_kind == KIND_RETRY) && link_up;
  assign is_snoop   = lookup_valid && (lookup_kind == KIND_SNOOP) && link_up;
  assign bypass     = !lookup_legal || !link_up;

  // The register files' tag compares come last: each way's hit meets only
  // masks made from the earlier state
  assign go        = (is_request && !bypass) || is_retry;
  assign held      = set_full || (is_request && waiters_ahead);
  // A WrAck of this cycle counts only on an owned way, which set_owned
  // already asks for
  assign wait_mask = {4{go}} | ({4{is_snoop}} & set_owned & ~lookup_snoop_skip & ~wrack_now);

  assign claim_valid = is_request;
  assign claim_write = lookup_write;
  assign claim_drop  = bypass;
  assign claim_beats = {1'b0, lookup_len} + 9'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      decision_valid <= 1'b0;
    end else begin
      decision_valid <= is_request || is_retry || is_snoop;
    end
  end

  always_ff @(posedge clk) begin
    decision_new       <= is_request;
    decision_retry     <= is_retry;
    decision_snoop     <= is_snoop;
    decision_error     <= is_request && bypass;
    decision_issue     <= go && !held && !(|hit);
    decision_wait      <= (go && held) || (|(hit & wait_mask));
    decision_slot      <= is_request ? next_slot : lookup_slot;
    decision_entry     <= {is_snoop ? hit_way : free_way, lookup_set};
    decision_line      <= lookup_line;
    decision_id        <= lookup_id;
    decision_write     <= lookup_write;
    decision_class     <= lookup_class;
    decision_len       <= lookup_len;
    decision_snoop_tag <= lookup_snoop_tag;
  end

  // Events on the entries. A WrAck clears an entry only where the entry's
  // own owned bit is set, which each entry reads in place, so that no clear
  // waits for a lookup of the owned bits by the message's entry. A message is
  // a WrAck or a completion, never both, so a release and a WrAck of one
  // message never meet.
  logic [3:0][SETS-1:0] wrack_set;
  logic [3:0][SETS-1:0] event_set;
  logic [3:0][3:0]      wrack_way;
  logic [3:0][3:0]      release_way;
  logic [3:0][3:0]      own_way;
  logic [SETS-1:0]      issue_set;
  logic [3:0]           issue_way;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int s = 0; s < SETS; s++) begin
        wrack_set[i][s] = (wrack_entry[i][6:0] == 7'(s));
        event_set[i][s] = (event_entry[i][6:0] == 7'(s));
      end
      for (int w = 0; w < 4; w++) begin
        wrack_way[i][w]   = wrack_seen[i] && (wrack_entry[i][8:7] == 2'(w));
        release_way[i][w] = link_up && release_valid[i] && !wrack_seen[i] && (event_entry[i][8:7] == 2'(w));
        own_way[i][w]     = link_up && own_valid[i] && (event_entry[i][8:7] == 2'(w));
      end
    end
    for (int s = 0; s < SETS; s++) begin
      issue_set[s] = (decision_entry[6:0] == 7'(s));
    end
    for (int w = 0; w < 4; w++) begin
      issue_way[w] = issue_commit && (decision_entry[8:7] == 2'(w));
    end
  end

  logic [3:0] clear_valid [SETS];
  logic [3:0] clear_owned [SETS];
  logic [3:0] set_own     [SETS];

  always_comb begin
    for (int s = 0; s < SETS; s++) begin
      clear_valid[s] = 4'd0;
      clear_owned[s] = 4'd0;
      set_own[s]     = 4'd0;
      for (int i = 0; i < 4; i++) begin
        clear_valid[s] = clear_valid[s] | (wrack_way[i] & {4{wrack_set[i][s]}} & owned_q[s]) | (release_way[i] & {4{event_set[i][s]}});
        clear_owned[s] = clear_owned[s] | (wrack_way[i] & {4{wrack_set[i][s]}});
        set_own[s]     = set_own[s] | (own_way[i] & {4{event_set[i][s]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SETS; s++) begin
      if (rst || link_reset) begin
        valid_q[s] <= 4'd0;
        owned_q[s] <= 4'd0;
      end else begin
        valid_q[s] <= (issue_way & {4{issue_set[s]}}) | (valid_q[s] & ~clear_valid[s]);
        owned_q[s] <= set_own[s] | (owned_q[s] & ~clear_owned[s]);
      end
    end
  end

  // Sets to wake: every release, and the set of a waiter that has just issued
  logic [SETS-1:0] wake_q;
  logic            wake_pick_found;
  logic [6:0]      wake_pick;
  logic            wake_set_valid_q;
  logic [6:0]      wake_set_q;
  logic            wake_load;
  logic            head_found;
  logic [SLOT_BITS-1:0] head_slot;
  logic            retry_load;

  cioa_first_set #(.WIDTH(SETS)) u_wake_pick (
    .vector(wake_q),
    .found (wake_pick_found),
    .index (wake_pick)
  );

  assign retry_load = wake_set_valid_q && head_found && (!retry_valid_q || take_retry);
  assign wake_load  = !wake_set_valid_q || !head_found || retry_load;

  logic [SETS-1:0] wake_set;

  always_comb begin
    wake_set = {SETS{recent_retry_issue}} & issue_set;
    for (int s = 0; s < SETS; s++) begin
      wake_set[s] = wake_set[s] || (|clear_valid[s]);
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SETS; s++) begin
      if (rst || link_reset) begin
        wake_q[s] <= 1'b0;
      end else if (wake_set[s]) begin
        wake_q[s] <= 1'b1;
      end else if (wake_load && wake_pick_found && (wake_pick == 7'(s))) begin
        wake_q[s] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || link_reset) begin
      wake_set_valid_q <= 1'b0;
    end else if (wake_load) begin
      wake_set_valid_q <= wake_pick_found;
    end
  end

  always_ff @(posedge clk) begin
    if (wake_load) begin
      wake_set_q <= wake_pick;
    end
  end

  // Oldest waiter of the woken set
  logic [OUTSTANDING-1:0] head_match;

  always_comb begin
    for (int s = 0; s < OUTSTANDING; s++) begin
      head_match[s] = waiting_q[s] && wait_head_q[s] && !retrying_q[s] && (slot_set[s] == wake_set_q);
    end
  end

  cioa_first_set #(.WIDTH(OUTSTANDING)) u_head_pick (
    .vector(head_match),
    .found (head_found),
    .index (head_slot)
  );

  always_ff @(posedge clk) begin
    if (rst || link_reset) begin
      retry_valid_q <= 1'b0;
    end else if (retry_load) begin
      retry_valid_q <= 1'b1;
    end else if (take_retry) begin
      retry_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (retry_load) begin
      retry_slot_q <= head_slot;
      retry_set_q  <= wake_set_q;
    end
  end

  assign port_retry      = retry_load || (retry_valid_q && !take_retry);
  assign port_retry_slot = retry_load ? head_slot : retry_slot_q;

  // New waiter joins behind the tail of its set
  logic [OUTSTANDING-1:0] tail_match;
  logic                   tail_found;
  logic [SLOT_BITS-1:0]   tail_slot;
  logic                   join_wait;
  logic                   retry_wait;

  assign join_wait  = recent_new_wait && !link_reset;
  assign retry_wait = decision_valid && decision_retry && decision_wait;

  always_comb begin
    for (int s = 0; s < OUTSTANDING; s++) begin
      tail_match[s] = waiting_q[s] && wait_tail_q[s] && (slot_set[s] == decision_entry[6:0]);
    end
  end

  cioa_first_set #(.WIDTH(OUTSTANDING)) u_tail_pick (
    .vector(tail_match),
    .found (tail_found),
    .index (tail_slot)
  );

  logic [OUTSTANDING-1:0] joins;
  logic [OUTSTANDING-1:0] leaves;
  logic [OUTSTANDING-1:0] follows;
  logic [OUTSTANDING-1:0] loses_tail;
  logic [OUTSTANDING-1:0] starts_retry;
  logic [OUTSTANDING-1:0] ends_retry;

  always_comb begin
    for (int s = 0; s < OUTSTANDING; s++) begin
      joins[s]        = join_wait && (decision_slot == SLOT_BITS'(s));
      leaves[s]       = recent_retry_issue && (decision_slot == SLOT_BITS'(s));
      follows[s]      = recent_retry_issue && waiting_q[s] && !wait_head_q[s] && (wait_prev_q[s] == decision_slot);
      loses_tail[s]   = leaves[s] || (join_wait && tail_found && (tail_slot == SLOT_BITS'(s)));
      starts_retry[s] = retry_load && (head_slot == SLOT_BITS'(s));
      ends_retry[s]   = (retry_wait || recent_retry_issue) && (decision_slot == SLOT_BITS'(s));
    end
  end

  always_ff @(posedge clk) begin
    if (rst || link_reset) begin
      waiting_q   <= '0;
      wait_head_q <= '0;
      wait_tail_q <= '0;
      retrying_q  <= '0;
    end else begin
      waiting_q   <= joins | (waiting_q & ~leaves);
      wait_head_q <= (joins & {OUTSTANDING{!tail_found}}) | (~joins & ~leaves & (follows | wait_head_q));
      wait_tail_q <= joins | (wait_tail_q & ~loses_tail);
      retrying_q  <= starts_retry | (retrying_q & ~ends_retry);
    end
  end

  for (genvar s = 0; s < OUTSTANDING; s++) begin : g_wait
    logic                 prev_clk;
    logic [SLOT_BITS-1:0] prev_slot;

    cioa_clock_gate u_prev_gate (
      .clk        (clk),
      .enable     (joins[s]),
      .test_enable(scan_en),
      .gated_clk  (prev_clk)
    );

    always_ff @(posedge prev_clk) begin
      prev_slot <= tail_slot;
    end

    assign wait_prev_q[s] = prev_slot;
  end

endmodule
