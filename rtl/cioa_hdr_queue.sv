// Request header queues and credits

module cioa_hdr_queue (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             reset,
  input  logic             clear,
  input  logic             hdr_valid,
  input  logic [1:0]       hdr_vc,
  input  logic [63:0]      hdr_word,
  output logic [3:0]       hdr_space,
  input  logic [3:0]       credit_valid,
  input  logic [3:0][1:0]  credit_vc,
  output logic             credit_error,
  output logic [3:0][5:0]  credit_count,
  output logic             offer_valid,
  output logic [63:0]      offer_word,
  input  logic             offer_take
);

  logic [3:0][5:0]  write_pointer;
  logic [3:0][5:0]  read_pointer;
  logic [3:0][5:0]  occupancy;
  logic [3:0]       head_valid;
  logic [3:0][63:0] head_word;
  logic             read_pending;
  logic [1:0]       read_vc;
  logic [1:0]       round_robin;
  logic             accept;
  logic             offer_load;
  logic [3:0]       eligible;
  logic [3:0]       grant;
  logic [1:0]       grant_vc;
  logic [3:0]       take;
  logic [3:0]       head_free;
  logic [3:0]       store_empty;
  logic [3:0]       in_flight;
  logic [3:0]       refill;
  logic             bypass;
  logic             store_write;
  logic             store_read;
  logic [1:0]       refill_vc;
  logic [6:0]       store_write_address;
  logic [6:0]       store_read_address;
  logic [63:0]      store_read_data;
  logic [3:0]       credit_over;
  logic [3:0][6:0]  credit_sum;

  assign accept     = hdr_valid && !clear;
  assign offer_load = !offer_valid || offer_take;

  // Round robin over the VCs with a header and a credit entry
  for (genvar vc = 0; vc < 4; vc++) begin : g_eligible
    assign eligible[vc] = head_valid[vc] && (credit_count[vc] != 6'd0);
  end

  always_comb begin
    grant    = 4'b0000;
    grant_vc = 2'd0;
    for (int step = 3; step >= 0; step--) begin
      logic [1:0] vc;
      vc = round_robin + 2'(step);
      if (eligible[vc]) begin
        grant    = 4'b0000;
        grant[vc] = 1'b1;
        grant_vc = vc;
      end
    end
  end

  assign take = offer_load ? grant : 4'b0000;

  // Keep each VC's head in a register, refilled from the store
  for (genvar vc = 0; vc < 4; vc++) begin : g_state
    assign head_free[vc]   = !head_valid[vc] || take[vc];
    assign store_empty[vc] = (write_pointer[vc] == read_pointer[vc]);
    assign in_flight[vc]   = read_pending && (read_vc == 2'(vc));
    assign refill[vc]      = head_free[vc] && !store_empty[vc] && !in_flight[vc];
  end

  // Write a header straight into an empty queue's head, else into the store
  assign bypass      = accept && head_free[hdr_vc] && store_empty[hdr_vc] && !in_flight[hdr_vc];
  assign store_write = accept && !bypass;

  always_comb begin
    refill_vc = 2'd0;
    for (int vc = 3; vc >= 0; vc--) begin
      if (refill[vc]) begin
        refill_vc = 2'(vc);
      end
    end
  end

  assign store_read          = |refill;
  assign store_write_address = {hdr_vc, write_pointer[hdr_vc][4:0]};
  assign store_read_address  = {refill_vc, read_pointer[refill_vc][4:0]};

  cioa_ram_128x64 u_hdr_store (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (store_read),
    .read_address (store_read_address),
    .read_data    (store_read_data),
    .write_enable (store_write),
    .write_address(store_write_address),
    .write_data   (hdr_word),
    .write_mask   ({64{1'b1}})
  );

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      read_pending <= 1'b0;
      read_vc      <= 2'd0;
    end else begin
      read_pending <= store_read;
      read_vc      <= refill_vc;
    end
  end

  for (genvar vc = 0; vc < 4; vc++) begin : g_queue
    always_ff @(posedge clk) begin
      if (reset || clear) begin
        write_pointer[vc] <= 6'd0;
        read_pointer[vc]  <= 6'd0;
        occupancy[vc]     <= 6'd0;
        head_valid[vc]    <= 1'b0;
      end else begin
        if (store_write && hdr_vc == 2'(vc)) begin
          write_pointer[vc] <= write_pointer[vc] + 6'd1;
        end

        if (store_read && refill_vc == 2'(vc)) begin
          read_pointer[vc] <= read_pointer[vc] + 6'd1;
        end

        if (accept && hdr_vc == 2'(vc) && !take[vc]) begin
          occupancy[vc] <= occupancy[vc] + 6'd1;
        end else if (take[vc] && !(accept && hdr_vc == 2'(vc))) begin
          occupancy[vc] <= occupancy[vc] - 6'd1;
        end

        if (in_flight[vc] || (bypass && hdr_vc == 2'(vc))) begin
          head_valid[vc] <= 1'b1;
        end else if (take[vc]) begin
          head_valid[vc] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (in_flight[vc]) begin
        head_word[vc] <= store_read_data;
      end else if (bypass && hdr_vc == 2'(vc)) begin
        head_word[vc] <= hdr_word;
      end
    end
  end

  // Report room for two headers from the occupancy after this edge. The
  // core sees the flag one cycle late, so it may already have sent one
  // header against it, and it can then send the next without a gap.
  always_ff @(posedge clk) begin
    if (reset || clear) begin
      hdr_space <= 4'b1111;
    end else begin
      for (int vc = 0; vc < 4; vc++) begin
        logic [5:0] next_occupancy;
        next_occupancy = occupancy[vc];
        if (accept && hdr_vc == 2'(vc)) begin
          next_occupancy = next_occupancy + 6'd1;
        end
        if (take[vc]) begin
          next_occupancy = next_occupancy - 6'd1;
        end
        hdr_space[vc] <= (next_occupancy < 6'd31);
      end
    end
  end

  // Offer one header at a time to the packer
  always_ff @(posedge clk) begin
    if (reset || clear) begin
      offer_valid <= 1'b0;
      round_robin <= 2'd0;
    end else if (offer_load) begin
      offer_valid <= |grant;
      if (|grant) begin
        round_robin <= grant_vc + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (offer_load && (|grant)) begin
      offer_word <= head_word[grant_vc];
    end
  end

  // Count credits, eight entries each. A Credit is judged against the count
  // before this cycle's request, since the home cannot yet have freed it.
  for (genvar vc = 0; vc < 4; vc++) begin : g_credit
    always_comb begin
      credit_sum[vc] = {1'b0, credit_count[vc]};
      for (int slot = 0; slot < 4; slot++) begin
        if (credit_valid[slot] && credit_vc[slot] == 2'(vc)) begin
          credit_sum[vc] = credit_sum[vc] + 7'd8;
        end
      end
    end

    assign credit_over[vc] = (credit_sum[vc] > 7'd32);

    always_ff @(posedge clk) begin
      if (reset || clear) begin
        credit_count[vc] <= 6'd0;
      end else if (credit_over[vc]) begin
        credit_count[vc] <= credit_count[vc] - 6'(take[vc]);
      end else begin
        credit_count[vc] <= credit_sum[vc][5:0] - 6'(take[vc]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      credit_error <= 1'b0;
    end else begin
      credit_error <= |credit_over;
    end
  end

endmodule
