// R and B in order per ID

module cioa_axi_out #(
  parameter int OUTSTANDING = 64,
  parameter int SLOT_BITS   = $clog2(OUTSTANDING)
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   link_reset,

  // New slot from the decision record
  input  logic                   decision_valid,
  input  logic                   decision_new,
  input  logic [SLOT_BITS-1:0]   decision_slot,
  input  logic [7:0]             decision_id,
  input  logic                   decision_write,
  input  logic [7:0]             decision_len,

  // Completion state of the slots
  input  logic [OUTSTANDING-1:0] slot_write,
  input  logic [OUTSTANDING-1:0] write_done,
  input  logic [OUTSTANDING-1:0] read_done,
  input  logic [OUTSTANDING-1:0] slot_error,

  // Read buffer
  output logic                   rbuf_read,
  output logic [SLOT_BITS-1:0]   rbuf_slot,
  output logic                   rbuf_half,
  input  logic [255:0]           rbuf_data,
  input  logic                   rbuf_low_busy,

  output logic                   axi_bvalid,
  input  logic                   axi_bready,
  output logic [7:0]             axi_bid,
  output logic [1:0]             axi_bresp,
  output logic                   axi_rvalid,
  input  logic                   axi_rready,
  output logic [7:0]             axi_rid,
  output logic [255:0]           axi_rdata,
  output logic [1:0]             axi_rresp,
  output logic                   axi_rlast,

  // Freed slots, one cycle after the last handshake
  output logic                   b_free,
  output logic [SLOT_BITS-1:0]   b_free_slot,
  output logic                   r_free,
  output logic [SLOT_BITS-1:0]   r_free_slot,
  output logic                   b_okay,
  output logic [SLOT_BITS-1:0]   b_okay_slot,

  // Oldest open slot of each ID and direction
  output logic [OUTSTANDING-1:0] chain_head
);

  localparam logic [1:0] RESP_OKAY   = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  // Per-slot ID, burst length and place in its chain
  logic [7:0]             id_q   [OUTSTANDING];
  logic [7:0]             len_q  [OUTSTANDING];
  logic [SLOT_BITS-1:0]   prev_q [OUTSTANDING];
  logic [OUTSTANDING-1:0] open_q;
  logic [OUTSTANDING-1:0] head_q;
  logic [OUTSTANDING-1:0] tail_q;
  logic [OUTSTANDING-1:0] busy_q;

  // Reads past the last slot take slots 32 to 47, as a pick that finds no slot gives slot 63
  function automatic logic slot_flag(input logic [OUTSTANDING-1:0] flags, input logic [SLOT_BITS-1:0] slot);
    return (slot < OUTSTANDING) ? flags[slot] : flags[{2'b10, slot[SLOT_BITS-3:0]}];
  endfunction

  function automatic logic [7:0] slot_byte(input logic [7:0] bytes [OUTSTANDING], input logic [SLOT_BITS-1:0] slot);
    return (slot < OUTSTANDING) ? bytes[slot] : bytes[{2'b10, slot[SLOT_BITS-3:0]}];
  endfunction

  logic [OUTSTANDING-1:0] allocate;
  logic                   alloc_valid;

  assign chain_head  = open_q & head_q;
  assign alloc_valid = decision_valid && decision_new;

  always_comb begin
    for (int s = 0; s < OUTSTANDING; s++) begin
      allocate[s] = alloc_valid && (decision_slot == SLOT_BITS'(s));
    end
  end

  logic                   tail_found;
  logic [SLOT_BITS-1:0]   tail_slot;

  for (genvar s = 0; s < OUTSTANDING; s++) begin : g_row
    logic                 row_clk;
    logic [7:0]           id_row;
    logic [7:0]           len_row;
    logic [SLOT_BITS-1:0] prev_row;

    cioa_clock_gate u_row_gate (
      .clk        (clk),
      .enable     (allocate[s]),
      .test_enable(scan_en),
      .gated_clk  (row_clk)
    );

    always_ff @(posedge row_clk) begin
      id_row   <= decision_id;
      len_row  <= decision_len;
      prev_row <= tail_slot;
    end

    assign id_q[s]   = id_row;
    assign len_q[s]  = len_row;
    assign prev_q[s] = prev_row;
  end

  // Youngest open slot of the same ID and direction
  logic [OUTSTANDING-1:0] tail_match;
  logic                   tail_leaving;

  always_comb begin
    for (int s = 0; s < OUTSTANDING; s++) begin
      tail_match[s] = open_q[s] && tail_q[s] && (slot_write[s] == decision_write) && (id_q[s] == decision_id);
    end
  end

  cioa_first_set #(.WIDTH(OUTSTANDING)) u_tail_pick (
    .vector(tail_match),
    .found (tail_found),
    .index (tail_slot)
  );

  // Chain updates
  logic [OUTSTANDING-1:0] freeing;
  logic [OUTSTANDING-1:0] follows;
  logic [OUTSTANDING-1:0] loses_tail;

  always_comb begin
    for (int s = 0; s < OUTSTANDING; s++) begin
      freeing[s]    = (b_free && (b_free_slot == SLOT_BITS'(s))) || (r_free && (r_free_slot == SLOT_BITS'(s)));
      follows[s]    = open_q[s] && !head_q[s] && (slot_write[s] ? (b_free && (prev_q[s] == b_free_slot)) : (r_free && (prev_q[s] == r_free_slot)));
      loses_tail[s] = freeing[s] || (alloc_valid && tail_found && (tail_slot == SLOT_BITS'(s)));
    end
  end

  assign tail_leaving = |(tail_match & freeing);

  logic [OUTSTANDING-1:0] b_pick_load;
  logic [OUTSTANDING-1:0] r_pick_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      open_q <= '0;
      head_q <= '0;
      tail_q <= '0;
      busy_q <= '0;
    end else begin
      open_q <= allocate | (open_q & ~freeing);
      head_q <= (allocate & {OUTSTANDING{!tail_found || tail_leaving}}) | (~allocate & ~freeing & (head_q | follows));
      tail_q <= allocate | (tail_q & ~loses_tail);
      busy_q <= b_pick_load | r_pick_load | (busy_q & ~freeing);
    end
  end

  // B: pick a finished write at the head of its chain, then present it
  logic                 b_pick_valid;
  logic [SLOT_BITS-1:0] b_pick_slot;
  logic                 b_found;
  logic [SLOT_BITS-1:0] b_slot;
  logic                 b_out_free;
  logic                 b_present;
  logic [SLOT_BITS-1:0] b_out_slot;

  cioa_first_set #(.WIDTH(OUTSTANDING)) u_b_pick (
    .vector(open_q & head_q & write_done & ~busy_q),
    .found (b_found),
    .index (b_slot)
  );

  assign b_out_free = !axi_bvalid || axi_bready;
  assign b_present  = b_pick_valid && b_out_free;

  always_comb begin
    for (int s = 0; s < OUTSTANDING; s++) begin
      b_pick_load[s] = b_found && (!b_pick_valid || b_present) && (b_slot == SLOT_BITS'(s));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      b_pick_valid <= 1'b0;
    end else if (!b_pick_valid || b_present) begin
      b_pick_valid <= b_found;
    end
  end

  always_ff @(posedge clk) begin
    if (!b_pick_valid || b_present) begin
      b_pick_slot <= b_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      axi_bvalid <= 1'b0;
    end else if (b_out_free) begin
      axi_bvalid <= b_pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      axi_bid   <= 8'd0;
      axi_bresp <= RESP_OKAY;
    end else if (b_present) begin
      axi_bid   <= slot_byte(id_q, b_pick_slot);
      axi_bresp <= (slot_flag(slot_error, b_pick_slot) || link_reset) ? RESP_SLVERR : RESP_OKAY;
    end
  end

  always_ff @(posedge clk) begin
    if (b_present) begin
      b_out_slot <= b_pick_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      b_free <= 1'b0;
      b_okay <= 1'b0;
    end else begin
      b_free <= axi_bvalid && axi_bready;
      b_okay <= b_present && !slot_flag(slot_error, b_pick_slot) && !link_reset;
    end
  end

  always_ff @(posedge clk) begin
    b_free_slot <= b_out_slot;
    b_okay_slot <= b_pick_slot;
  end

  // R: pick a finished read at the head of its chain, then run its burst
  logic                 r_pick_valid;
  logic [SLOT_BITS-1:0] r_pick_slot;
  logic                 r_found;
  logic [SLOT_BITS-1:0] r_slot;
  logic                 r_start;
  logic                 burst_valid;
  logic [SLOT_BITS-1:0] burst_slot;
  logic [7:0]           burst_id;
  logic                 burst_error;
  logic [7:0]           burst_left;
  logic                 burst_high;
  logic                 beat_issue;
  logic                 burst_end;

  cioa_first_set #(.WIDTH(OUTSTANDING)) u_r_pick (
    .vector(open_q & head_q & read_done & ~busy_q),
    .found (r_found),
    .index (r_slot)
  );

  assign burst_end = beat_issue && (burst_left == 8'd0);
  assign r_start   = r_pick_valid && (!burst_valid || burst_end);

  always_comb begin
    for (int s = 0; s < OUTSTANDING; s++) begin
      r_pick_load[s] = r_found && (!r_pick_valid || r_start) && (r_slot == SLOT_BITS'(s));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      r_pick_valid <= 1'b0;
    end else if (!r_pick_valid || r_start) begin
      r_pick_valid <= r_found;
    end
  end

  always_ff @(posedge clk) begin
    if (!r_pick_valid || r_start) begin
      r_pick_slot <= r_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      burst_valid <= 1'b0;
    end else if (r_start) begin
      burst_valid <= 1'b1;
    end else if (burst_end) begin
      burst_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (r_start) begin
      burst_slot  <= r_pick_slot;
      burst_id    <= slot_byte(id_q, r_pick_slot);
      burst_error <= slot_flag(slot_error, r_pick_slot) || link_reset;
      burst_left  <= (slot_flag(slot_error, r_pick_slot) || link_reset) ? slot_byte(len_q, r_pick_slot) : 8'd1;
      burst_high  <= 1'b0;
    end else if (beat_issue) begin
      burst_left <= burst_left - 8'd1;
      burst_high <= 1'b1;
    end
  end

  // Output queue of two beats; a beat is read only when it will find room
  logic [1:0]           out_fill;
  logic                 in_flight;
  logic                 out_pop;
  logic                 arrive_valid;
  logic [7:0]           arrive_id;
  logic                 arrive_error;
  logic                 arrive_last;
  logic [SLOT_BITS-1:0] arrive_slot;
  logic [255:0]         arrive_data;
  logic [255:0]         skid_data;
  logic [7:0]           skid_id;
  logic [1:0]           skid_resp;
  logic                 skid_last;
  logic [SLOT_BITS-1:0] skid_slot;
  logic [SLOT_BITS-1:0] out_slot;
  logic                 out_last;

  assign out_pop    = axi_rvalid && axi_rready;
  assign beat_issue = burst_valid && ((2'(out_fill) + 2'(in_flight) - 2'(out_pop)) <= 2'd1) && !(rbuf_low_busy && !burst_high && !burst_error);
  assign in_flight  = arrive_valid;

  assign rbuf_read = beat_issue && !burst_error;
  assign rbuf_slot = burst_slot;
  assign rbuf_half = burst_high;

  always_ff @(posedge clk) begin
    if (rst) begin
      arrive_valid <= 1'b0;
    end else begin
      arrive_valid <= beat_issue;
    end
  end

  always_ff @(posedge clk) begin
    arrive_id    <= burst_id;
    arrive_error <= burst_error;
    arrive_last  <= burst_left == 8'd0;
    arrive_slot  <= burst_slot;
  end

  assign arrive_data = arrive_error ? 256'd0 : rbuf_data;

  logic [1:0] out_fill_next;

  assign out_fill_next = out_fill + 2'(arrive_valid) - 2'(out_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_fill   <= 2'd0;
      axi_rvalid <= 1'b0;
    end else begin
      out_fill   <= out_fill_next;
      axi_rvalid <= (out_fill_next != 2'd0);
    end
  end

  // Output beat from the arriving one or from the skid
  logic out_take_arrival;
  logic out_load;
  logic skid_clk;

  assign out_take_arrival = (out_fill == 2'd0) || ((out_fill == 2'd1) && out_pop);
  assign out_load         = (out_take_arrival && arrive_valid) || (out_pop && (out_fill == 2'd2));

  cioa_clock_gate u_skid_gate (
    .clk        (clk),
    .enable     (arrive_valid),
    .test_enable(scan_en),
    .gated_clk  (skid_clk)
  );

  // Port registers stay on the ungated clock, near the mean insertion delay
  always_ff @(posedge clk) begin
    if (rst) begin
      axi_rid   <= 8'd0;
      axi_rresp <= RESP_OKAY;
      axi_rlast <= 1'b0;
      out_last  <= 1'b0;
    end else if (out_load && out_take_arrival) begin
      axi_rid   <= arrive_id;
      axi_rresp <= arrive_error ? RESP_SLVERR : RESP_OKAY;
      axi_rlast <= arrive_last;
      out_last  <= arrive_last;
    end else if (out_load) begin
      axi_rid   <= skid_id;
      axi_rresp <= skid_resp;
      axi_rlast <= skid_last;
      out_last  <= skid_last;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load && out_take_arrival) begin
      axi_rdata <= arrive_data;
      out_slot  <= arrive_slot;
    end else if (out_load) begin
      axi_rdata <= skid_data;
      out_slot  <= skid_slot;
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= arrive_data;
    skid_id   <= arrive_id;
    skid_resp <= arrive_error ? RESP_SLVERR : RESP_OKAY;
    skid_last <= arrive_last;
    skid_slot <= arrive_slot;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      r_free <= 1'b0;
    end else begin
      r_free <= out_pop && out_last;
    end
  end

  always_ff @(posedge clk) begin
    r_free_slot <= out_slot;
  end

endmodule
