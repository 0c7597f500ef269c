// Receive flit unpacking

module cioa_rx_unpack (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             running,
  input  logic             aligned,
  input  logic             flit_valid,
  input  logic [255:0]     flit,
  output logic             realign,
  output logic             align_valid,
  output logic             align_ack,
  output logic [7:0]       align_sequence,
  output logic             align_echo_valid,
  output logic [7:0]       align_echo,
  output logic             protocol_error,
  output logic [3:0]       msg_valid,
  output logic [255:0]     flit_word,
  output logic [3:0][12:0] msg_head,
  output logic             rxd_valid,
  output logic [5:0]       rxd_slot,
  output logic             rxd_half,
  output logic [3:0]       commit_valid,
  output logic [3:0][5:0]  commit_slot,
  output logic [3:0]       credit_valid,
  output logic [3:0][1:0]  credit_vc
);

  localparam logic [3:0] OP_EMPTY     = 4'd0;
  localparam logic [3:0] OP_COMP_DATA = 4'd6;
  localparam logic [3:0] OP_COMP_OWN  = 4'd7;
  localparam logic [3:0] OP_WR_ACK    = 4'd8;
  localparam logic [3:0] OP_SNOOP     = 4'd9;
  localparam logic [3:0] OP_CREDIT    = 4'd10;

  logic [3:0]      data_mask;
  logic            data_half;
  logic [3:0][5:0] data_tag;
  logic [3:0]      pending;
  logic [3:0]      current;
  logic            header;
  logic            data_flit;
  logic [3:0]      is_align;
  logic            all_align;
  logic            any_align;
  logic            align_equal;
  logic            ordinary;
  logic [3:0]      is_message;
  logic [3:0]      is_credit;
  logic [3:0]      is_comp_data;
  logic [3:0]      is_illegal;
  logic            error_now;
  logic            valid;
  logic            misaligned;
  logic            word_clk;

  // Decode the four slots
  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    logic [3:0] op;

    assign op                 = flit[64*slot+63 -: 4];
    assign is_align[slot]     = (flit[64*slot+63 -: 16] == 16'hFA1C);
    assign is_comp_data[slot] = (op == OP_COMP_DATA);
    assign is_credit[slot]    = (op == OP_CREDIT);
    assign is_message[slot]   = (op == OP_COMP_DATA) || (op == OP_COMP_OWN)
                             || (op == OP_WR_ACK) || (op == OP_SNOOP);
    assign is_illegal[slot]   = !is_message[slot] && !is_credit[slot] && (op != OP_EMPTY);
  end

  // Skip the flit behind a misaligned alignment flit, which the aligner
  // delivered before it could drop the alignment
  assign valid       = flit_valid && !realign;
  assign header      = valid && (data_mask == 4'b0000);
  assign data_flit   = valid && (data_mask != 4'b0000);
  assign all_align   = &is_align;
  assign any_align   = |is_align;
  assign align_equal = (flit[47:30] == flit[111:94])
                    && (flit[111:94] == flit[175:158])
                    && (flit[175:158] == flit[239:222]);
  assign ordinary    = header && !any_align;

  // Alignment flits
  assign align_valid = header && all_align && align_equal;
  assign align_ack        = flit[47];
  assign align_sequence   = flit[46:39];
  assign align_echo_valid = flit[38];
  assign align_echo       = flit[37:30];
  assign misaligned  = header && all_align && !align_equal;

  always_ff @(posedge clk) begin
    if (reset) begin
      realign <= 1'b0;
    end else begin
      realign <= misaligned;
    end
  end

  // A flit that breaks the format is a protocol error while the link runs.
  // Mismatched alignment numbers in a running link count too, because the
  // lanes can no longer be trusted.
  assign error_now = running && ((header && any_align && !all_align)
                              || misaligned
                              || (ordinary && (|is_illegal)));

  always_ff @(posedge clk) begin
    if (reset) begin
      protocol_error <= 1'b0;
    end else begin
      protocol_error <= error_now;
    end
  end

  // Track header and data position
  always_comb begin
    current = 4'b0000;
    for (int slot = 3; slot >= 0; slot--) begin
      if (data_mask[slot]) begin
        current = 4'b0000;
        current[slot] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || !aligned) begin
      data_mask <= 4'b0000;
      data_half <= 1'b0;
    end else if (ordinary) begin
      data_mask <= is_comp_data;
      data_half <= 1'b0;
    end else if (data_flit) begin
      data_half <= !data_half;
      if (data_half) begin
        data_mask <= data_mask & ~current;
      end
    end
  end

  // Keep the lines of a header until the next flit in header position
  always_ff @(posedge clk) begin
    if (reset || !running) begin
      pending <= 4'b0000;
    end else if (header) begin
      pending <= ordinary ? is_comp_data : 4'b0000;
    end
  end

  always_ff @(posedge clk) begin
    if (ordinary) begin
      for (int slot = 0; slot < 4; slot++) begin
        data_tag[slot] <= flit[64*slot+54 -: 6];
      end
    end
  end

  // Register the outputs
  always_ff @(posedge clk) begin
    if (reset) begin
      msg_valid    <= 4'b0000;
      credit_valid <= 4'b0000;
      rxd_valid    <= 1'b0;
      commit_valid <= 4'b0000;
    end else begin
      msg_valid    <= (ordinary && running) ? is_message : 4'b0000;
      credit_valid <= (ordinary && running) ? is_credit : 4'b0000;
      rxd_valid    <= data_flit && running;
      commit_valid <= (header && running && !all_align) ? pending : 4'b0000;
    end
  end

  cioa_clock_gate u_word_gate (
    .clk        (clk),
    .enable     (valid),
    .test_enable(scan_en),
    .gated_clk  (word_clk)
  );

  // Register each message's op and entry a second time, for the decoders
  // in the core. Their paths from the flit register through the hazard
  // table's owned bits are the longest of the core, and the flit reaches
  // this stage with over 200 ps to spare, so the placer can take the copy
  // towards the decoders.
  always_ff @(posedge word_clk) begin
    flit_word <= flit;
    for (int slot = 0; slot < 4; slot++) begin
      msg_head[slot] <= {flit[64*slot+63 -: 4], flit[64*slot+57 -: 9]};
    end
  end

  always_ff @(posedge clk) begin
    if (header) begin
      commit_slot <= data_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (data_flit) begin
      rxd_half <= data_half;
      for (int slot = 0; slot < 4; slot++) begin
        if (current[slot]) begin
          rxd_slot <= data_tag[slot];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ordinary) begin
      for (int slot = 0; slot < 4; slot++) begin
        credit_vc[slot] <= flit[64*slot+59 -: 2];
      end
    end
  end

endmodule
