// Snoop queue

module cioa_snoop (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             link_up,
  input  logic             link_reset,

  // Received messages and the grants among them
  input  logic [3:0]       msg_valid,
  input  logic [3:0][63:0] msg_word,
  input  logic [3:0]       own_valid,
  input  logic [3:0][8:0]  event_entry,

  // Lookup
  output logic             lookup_valid,
  output logic [3:0]       lookup_tag,
  output logic [41:0]      lookup_line,
  input  logic [3:0]       lookup_snoop_tag,
  output logic [3:0]       lookup_snoop_skip,

  // Decision
  input  logic             decision_valid,
  input  logic             decision_snoop,
  input  logic             decision_wait,
  input  logic [8:0]       decision_entry,
  input  logic [3:0]       decision_snoop_tag,

  // Snoop response
  output logic             answer_valid,
  output logic [3:0]       answer_tag,
  output logic [41:0]      answer_line,
  input  logic             answer_take,

  output logic             overflow_error
);

  localparam int DEPTH = 16;

  // Message decode
  logic [3:0]      snoop_seen;
  logic [3:0]      wrack_seen;
  logic [3:0][3:0] snoop_tag_in;
  logic [3:0][8:0] wrack_entry;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      snoop_seen[i]   = link_up && msg_valid[i] && (msg_word[i][63:60] == 4'd9);
      wrack_seen[i]   = link_up && msg_valid[i] && (msg_word[i][63:60] == 4'd8);
      snoop_tag_in[i] = msg_word[i][52:49];
      wrack_entry[i]  = msg_word[i][57:49];
    end
  end

  // Entry state, indexed by snoop tag
  logic [DEPTH-1:0] busy_q;
  logic [DEPTH-1:0] queued_q;
  logic [DEPTH-1:0] waiting_q;
  logic [DEPTH-1:0] answer_q;
  logic [41:0]      line_q       [DEPTH];
  logic [3:0]       skip_q       [DEPTH];
  logic [8:0]       wait_entry_q [DEPTH];

  // Arrivals; a tag still in use is a seventeenth snoop
  logic [3:0]       arrive;
  logic [3:0]       refused;
  logic [DEPTH-1:0] arrive_tag;
  logic [41:0]      arrive_line [DEPTH];
  logic [3:0]       arrive_skip [DEPTH];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      refused[i] = snoop_seen[i] && busy_q[snoop_tag_in[i]];
      for (int j = 0; j < i; j++) begin
        refused[i] = refused[i] || (snoop_seen[i] && snoop_seen[j] && (snoop_tag_in[j] == snoop_tag_in[i]));
      end
      arrive[i] = snoop_seen[i] && !refused[i];
    end
  end

  assign overflow_error = |refused;

  // Grants in later slots of the same flit do not count against the snoop
  logic [3:0][3:0] later_slot_grant;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      later_slot_grant[i] = 4'd0;
      for (int j = i + 1; j < 4; j++) begin
        if (own_valid[j] && (event_entry[j][6:0] == msg_word[i][6:0])) begin
          later_slot_grant[i][event_entry[j][8:7]] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int t = 0; t < DEPTH; t++) begin
      arrive_tag[t]  = 1'b0;
      arrive_line[t] = msg_word[0][41:0];
      arrive_skip[t] = 4'd0;
      for (int i = 0; i < 4; i++) begin
        if (arrive[i] && (snoop_tag_in[i] == 4'(t))) begin
          arrive_tag[t]  = 1'b1;
          arrive_line[t] = msg_word[i][41:0];
          arrive_skip[t] = later_slot_grant[i];
        end
      end
    end
  end

  // Grants after the arrival, until the decision
  logic [3:0] later_grant [DEPTH];

  always_comb begin
    for (int t = 0; t < DEPTH; t++) begin
      later_grant[t] = 4'd0;
      for (int i = 0; i < 4; i++) begin
        if (link_up && own_valid[i] && (event_entry[i][6:0] == line_q[t][6:0])) begin
          later_grant[t][event_entry[i][8:7]] = 1'b1;
        end
      end
    end
  end

  // Next snoop to look up
  logic             pick_found;
  logic [3:0]       pick_tag;

  cioa_first_set #(.WIDTH(DEPTH)) u_lookup_pick (
    .vector(queued_q),
    .found (pick_found),
    .index (pick_tag)
  );

  always_ff @(posedge clk) begin
    if (rst || link_reset) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= pick_found;
    end
  end

  always_ff @(posedge clk) begin
    lookup_tag  <= pick_tag;
    lookup_line <= line_q[pick_tag];
  end

  assign lookup_snoop_skip = skip_q[lookup_snoop_tag];

  // Decision and WrAck
  logic [DEPTH-1:0] decided_wait;
  logic [DEPTH-1:0] decided_answer;
  logic [DEPTH-1:0] acked;
  logic             decision_acked;

  always_comb begin
    decision_acked = 1'b0;
    for (int i = 0; i < 4; i++) begin
      decision_acked = decision_acked || (wrack_seen[i] && (wrack_entry[i] == decision_entry));
    end
    for (int t = 0; t < DEPTH; t++) begin
      decided_wait[t]   = decision_valid && decision_snoop && decision_wait && !decision_acked && (decision_snoop_tag == 4'(t));
      decided_answer[t] = decision_valid && decision_snoop && (!decision_wait || decision_acked) && (decision_snoop_tag == 4'(t));
      acked[t]          = 1'b0;
      for (int i = 0; i < 4; i++) begin
        acked[t] = acked[t] || (wrack_seen[i] && (wrack_entry[i] == wait_entry_q[t]));
      end
      acked[t] = acked[t] && waiting_q[t];
    end
  end

  // Next snoop to answer
  logic answer_found;

  cioa_first_set #(.WIDTH(DEPTH)) u_answer_pick (
    .vector(answer_q),
    .found (answer_found),
    .index (answer_tag)
  );

  assign answer_valid = answer_found;
  assign answer_line  = line_q[answer_tag];

  // State
  logic [DEPTH-1:0] picked;
  logic [DEPTH-1:0] answered;

  always_comb begin
    for (int t = 0; t < DEPTH; t++) begin
      picked[t]   = pick_found && (pick_tag == 4'(t));
      answered[t] = answer_take && (answer_tag == 4'(t));
    end
  end

  always_ff @(posedge clk) begin
    if (rst || link_reset) begin
      busy_q    <= '0;
      queued_q  <= '0;
      waiting_q <= '0;
      answer_q  <= '0;
    end else begin
      busy_q    <= arrive_tag | (busy_q & ~answered);
      queued_q  <= arrive_tag | (queued_q & ~picked);
      waiting_q <= decided_wait | (waiting_q & ~acked);
      answer_q  <= decided_answer | acked | (answer_q & ~answered);
    end
  end

  for (genvar t = 0; t < DEPTH; t++) begin : g_entry
    logic        line_clk;
    logic [41:0] line_entry;

    cioa_clock_gate u_line_gate (
      .clk        (clk),
      .enable     (arrive_tag[t]),
      .test_enable(scan_en),
      .gated_clk  (line_clk)
    );

    always_ff @(posedge line_clk) begin
      line_entry <= arrive_line[t];
    end

    assign line_q[t] = line_entry;
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < DEPTH; t++) begin
      if (arrive_tag[t]) begin
        skip_q[t] <= arrive_skip[t];
      end else begin
        skip_q[t] <= skip_q[t] | later_grant[t];
      end
      if (decided_wait[t]) begin
        wait_entry_q[t] <= decision_entry;
      end
    end
  end

endmodule
