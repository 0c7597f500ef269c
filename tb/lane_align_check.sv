// Aligner hold-back check

module lane_align_check (
  input logic            clk,
  input logic            reset,
  input logic            aligned,
  input logic            realign,
  input logic            restart,
  input logic            give_up,
  input logic [3:0]      held,
  input logic [3:0]      word_align,
  input logic [3:0][7:0] sequence_number,
  input logic [3:0]      search_drop
);

  function automatic bit leads(logic [7:0] ahead, logic [7:0] behind);
    logic [7:0] lead = ahead - behind;
    return lead != 8'd0 && !lead[7];
  endfunction

  int checked_steps;
  int held_back;

  // Judge each search step in which every group holds an Align word
  always @(posedge clk) begin
    if (!reset && !aligned && !realign && !restart && !give_up && (&(held & word_align))) begin
      bit any_trails = 0;
      bit led[4] = '{0, 0, 0, 0};
      for (int group = 0; group < 4; group++)
        for (int other = 0; other < 4; other++)
          if (other != group && leads(sequence_number[other], sequence_number[group])) begin
            led[group] = 1;
            any_trails = 1;
          end
      checked_steps++;
      for (int group = 0; group < 4; group++) begin
        if (search_drop[group]) held_back++;
        if (search_drop[group] && !led[group] && any_trails && cioa_tb.model != null)
          cioa_tb.model.fail($sformatf("aligner held back group %0d at number %0d, which no group leads (numbers %0d %0d %0d %0d)",
                                       group, sequence_number[group], sequence_number[0], sequence_number[1],
                                       sequence_number[2], sequence_number[3]));
      end
    end
  end

  final $display("aligner check: %0d search steps with four Align words, %0d words held back", checked_steps, held_back);

endmodule

bind cioa_lane_align lane_align_check u_hold_check (
  .clk            (clk),
  .reset          (reset),
  .aligned        (aligned),
  .realign        (realign),
  .restart        (restart),
  .give_up        (give_up),
  .held           (held),
  .word_align     (word_align),
  .sequence_number(sequence_number),
  .search_drop    (search_drop)
);
