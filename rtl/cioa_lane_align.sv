// Receive lane deskew

module cioa_lane_align (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic [3:0]       available,
  input  logic [3:0][63:0] word,
  input  logic [3:0]       word_align,
  input  logic             realign,
  input  logic             restart,
  output logic [3:0]       pop,
  output logic             flit_valid,
  output logic [255:0]     flit,
  output logic             aligned,
  output logic             settled
);

  localparam int SETTLE_FLITS = 16;

  logic [3:0]      held;
  logic [3:0]      shown_align;
  logic [3:0][7:0] sequence_number;
  logic [3:0]      behind;
  logic            all_align;
  logic            all_equal;
  logic            stuck;
  logic            waiting;
  logic [2:0]      wait_count;
  logic            give_up;
  logic            drop_alignment;
  logic [4:0]      settle_count;
  logic            lock;
  logic            deliver;
  logic            flit_pop;
  logic [3:0]      search_drop;
  logic [3:0]      free;
  logic            flit_clk;

  for (genvar group = 0; group < 4; group++) begin : g_group
    assign sequence_number[group] = word[group][46:39];
  end

  // Find the groups that trail another group. A group held by the search
  // fills its FIFO and drops words while the others keep up, so it can
  // trail by more than the FIFO's 8 words, and the whole numbers decide.
  always_comb begin
    behind = 4'b0000;
    for (int group = 0; group < 4; group++) begin
      for (int other = 0; other < 4; other++) begin
        logic [7:0] lead;
        lead = sequence_number[other] - sequence_number[group];
        if (other != group && lead != 8'd0 && !lead[7]) begin
          behind[group] = 1'b1;
        end
      end
    end
  end

  assign shown_align = held & word_align;
  assign all_align   = &shown_align;
  assign all_equal   = (sequence_number[0] == sequence_number[1])
                    && (sequence_number[1] == sequence_number[2])
                    && (sequence_number[2] == sequence_number[3]);

  // Numbers that no group trails cannot be brought together, so drop all four
  assign stuck = !all_equal && (behind == 4'b0000);

  // Give up on Align words that the other groups do not match in time. A
  // data word that looks like an Align word would otherwise hold its group
  // until the FIFO overflows.
  assign waiting = !aligned && (|shown_align) && !lock;
  assign give_up = (wait_count == 3'd7);

  always_ff @(posedge clk) begin
    if (reset || !waiting || give_up) begin
      wait_count <= 3'd0;
    end else begin
      wait_count <= wait_count + 3'd1;
    end
  end

  // Decide what leaves the held words. Keep draining the groups while the
  // alignment is dropped. A restart can last as long as a reset input, and
  // groups that stopped popping would overflow and lose words behind the
  // ones that the next lock is taken on.
  assign drop_alignment = realign || restart;
  assign lock           = !aligned && all_align && all_equal;
  assign deliver        = (&held) && (aligned || lock) && !drop_alignment;
  assign search_drop    = drop_alignment ? held
                        : aligned ? 4'b0000
                        : give_up ? held
                        : held & (~word_align | ({4{all_align && !all_equal}} & (behind | {4{stuck}})));
  assign free           = ~held | search_drop | {4{deliver}};

  // Pop the four groups together once aligned, each on its own while searching
  assign flit_pop = (aligned || lock) && !drop_alignment;

  for (genvar group = 0; group < 4; group++) begin : g_pop
    assign pop[group] = flit_pop ? ((&available) && (&free))
                                 : (available[group] && free[group]);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      held <= 4'b0000;
    end else begin
      held <= pop | (held & ~free);
    end
  end

  always_ff @(posedge clk) begin
    if (reset || drop_alignment) begin
      aligned <= 1'b0;
    end else if (lock) begin
      aligned <= 1'b1;
    end
  end

  // Count the flits since the lock. A hold of the search can fill a FIFO,
  // which then drops words behind those that the lock is taken on. The
  // gap lies within the FIFO's eight rows and the few writes before the
  // writer sees the first pops, and the unpacker finds it two cycles later
  // as a misaligned alignment flit, so the alignment is reported to the
  // other side only after SETTLE_FLITS.
  always_ff @(posedge clk) begin
    if (reset || drop_alignment || !(aligned || lock)) begin
      settle_count <= 5'd0;
    end else if (deliver && settle_count != 5'(SETTLE_FLITS)) begin
      settle_count <= settle_count + 5'd1;
    end
  end

  assign settled = aligned && (settle_count == 5'(SETTLE_FLITS));

  // Register the flit
  always_ff @(posedge clk) begin
    if (reset) begin
      flit_valid <= 1'b0;
    end else begin
      flit_valid <= deliver;
    end
  end

  cioa_clock_gate u_flit_gate (
    .clk        (clk),
    .enable     (deliver),
    .test_enable(scan_en),
    .gated_clk  (flit_clk)
  );

  always_ff @(posedge flit_clk) begin
    flit <= word;
  end

endmodule
