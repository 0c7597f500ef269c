// Receive lane deskew

module cioa_lane_align (
  input  logic             clk,
  input  logic             reset,
  input  logic [3:0]       available,
  input  logic [3:0][63:0] word,
  input  logic             realign,
  input  logic             restart,
  output logic [3:0]       pop,
  output logic             flit_valid,
  output logic [255:0]     flit,
  output logic             aligned
);

  logic [3:0]      held;
  logic [3:0]      is_align;
  logic [3:0][7:0] sequence_number;
  logic [3:0]      behind;
  logic            all_align;
  logic            all_equal;
  logic            stuck;
  logic            drop_alignment;
  logic            lock;
  logic            deliver;
  logic            flit_pop;
  logic [3:0]      search_drop;
  logic [3:0]      free;

  // Classify the word that each group shows
  for (genvar group = 0; group < 4; group++) begin : g_group
    assign is_align[group]        = (word[group][63:48] == 16'hFA1C);
    assign sequence_number[group] = word[group][46:39];
  end

  // Find the groups whose sequence number trails another group's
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

  assign all_align = &(held & is_align);
  assign all_equal = (sequence_number[0] == sequence_number[1])
                  && (sequence_number[1] == sequence_number[2])
                  && (sequence_number[2] == sequence_number[3]);

  // Numbers half the range apart leave no group behind, so drop all four
  assign stuck = !all_equal && (behind == 4'b0000);

  // Decide what leaves the held words
  assign drop_alignment = realign || restart;
  assign lock           = !aligned && all_align && all_equal;
  assign deliver        = (&held) && (aligned || lock) && !drop_alignment;
  assign search_drop    = aligned ? 4'b0000
                        : held & (~is_align | ({4{all_align && !all_equal}} & (behind | {4{stuck}})));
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

  // Register the flit
  always_ff @(posedge clk) begin
    if (reset) begin
      flit_valid <= 1'b0;
    end else begin
      flit_valid <= deliver;
    end
  end

  always_ff @(posedge clk) begin
    if (deliver) begin
      flit <= word;
    end
  end

endmodule
