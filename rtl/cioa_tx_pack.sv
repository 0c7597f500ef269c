// Transmit flit packing

module cioa_tx_pack (
  input  logic             clk,
  input  logic             reset,
  input  logic             running,
  input  logic             aligned,
  input  logic             restart,
  input  logic             trusted,
  input  logic             echo_valid,
  input  logic [7:0]       echo,
  input  logic             rsp_valid,
  output logic             rsp_ready,
  input  logic [63:0]      rsp_word,
  input  logic             rsp_data,
  input  logic [5:0]       rsp_slot,
  input  logic [1:0]       wb_waiting,
  input  logic             offer_valid,
  input  logic [63:0]      offer_word,
  output logic             offer_take,
  output logic             wbd_read,
  output logic [5:0]       wbd_slot,
  output logic             wbd_half,
  input  logic [255:0]     wbd_data,
  output logic             wb_sent,
  output logic [5:0]       wb_sent_slot,
  input  logic [4:0]       fifo_read_pointer,
  output logic             fifo_write,
  output logic [255:0]     fifo_flit,
  output logic [1:0]       fifo_follow,
  output logic             align_write,
  output logic [7:0]       align_sequence,
  output logic             ack_sent
);

  localparam logic [15:0] ALIGN_MARK = 16'hFA1C;

  // Header under construction
  logic [3:0][63:0] slot_word;
  logic [3:0]       slot_valid;
  logic [2:0]       slot_count;
  logic [1:0]       data_count;
  logic [1:0][5:0]  data_slot;

  // Launched header, written two edges after its launch
  logic [255:0]     header_flit;
  logic [1:0]       header_follow;
  logic             header_wait;
  logic             header_write;
  logic [2:0]       gap;

  // Data reads and their returns
  logic             read_active;
  logic [1:0]       read_step;
  logic [1:0]       read_last;
  logic [1:0][5:0]  read_slot;
  logic             return_valid1;
  logic             return_valid2;
  logic             return_last1;
  logic             return_last2;
  logic [5:0]       return_slot1;
  logic [5:0]       return_slot2;

  logic [4:0]       reserve_pointer;
  logic [4:0]       used;
  logic [2:0]       quiet;
  logic             align_ack;

  logic             launch;
  logic [3:0]       launch_size;
  logic             room_any;
  logic             busy;
  logic             rsp_take;
  logic [2:0]       base_count;
  logic [1:0]       base_data;
  logic [2:0]       next_count;
  logic [1:0]       next_data;
  logic [1:0]       wb_more;
  logic [1:0]       data_free;
  logic [1:0]       reserve;
  logic [63:0]      align_word;

  // Launch a header flit once its sequence has room and follows the last one.
  // While the FIFO has no room for a whole five-flit sequence, the link is
  // busy for at least eleven flits, so only a full header flit leaves and a
  // partial one keeps filling. Lone headers would otherwise take the link.
  assign used        = reserve_pointer - fifo_read_pointer;
  assign launch_size = 4'd1 + {1'b0, data_count, 1'b0};
  assign room_any    = (used <= 5'd11);
  assign launch      = running
                    && (slot_count != 3'd0)
                    && !header_wait
                    && (gap == 3'd0)
                    && (room_any || ((slot_count == 3'd4) && ({1'b0, used} + {1'b0, launch_size} <= 6'd16)));

  // Take a response and a request into the free slots, responses first. A
  // request takes no slot that a waiting write-back could fill: while
  // write-backs wait, as many slots as they could fill of the flit's free
  // data slots are kept for them. wb_waiting counts those beyond the response
  // register (one, two or more); a write-back that the register holds and
  // the packer does not take now waits too.
  assign rsp_take   = rsp_valid && rsp_ready;
  assign base_count = launch ? 3'd0 : slot_count;
  assign base_data  = launch ? 2'd0 : data_count;
  assign data_free  = 2'd2 - (base_data + 2'(rsp_take && rsp_data));
  assign wb_more    = wb_waiting[1] ? 2'd2
                    : 2'(wb_waiting[0]) + 2'(rsp_valid && rsp_data && !rsp_take);
  assign reserve    = (wb_more < data_free) ? wb_more : data_free;
  assign offer_take = offer_valid && running && (base_count + 3'(rsp_take) + 3'(reserve) < 3'd4);
  assign next_count = base_count + 3'(rsp_take) + 3'(offer_take);
  assign next_data  = base_data + 2'(rsp_take && rsp_data);

  always_ff @(posedge clk) begin
    if (reset || !running) begin
      slot_valid <= 4'b0000;
      slot_count <= 3'd0;
      data_count <= 2'd0;
      rsp_ready  <= 1'b0;
    end else begin
      slot_count <= next_count;
      data_count <= next_data;
      rsp_ready  <= (next_count < 3'd4) && (next_data < 2'd2);
      if (launch) begin
        slot_valid <= 4'b0000;
      end
      for (int slot = 0; slot < 4; slot++) begin
        if (rsp_take && base_count == 3'(slot)) begin
          slot_valid[slot] <= 1'b1;
        end
        if (offer_take && base_count + 3'(rsp_take) == 3'(slot)) begin
          slot_valid[slot] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 4; slot++) begin
      if (rsp_take && base_count == 3'(slot)) begin
        slot_word[slot] <= rsp_word;
      end else if (offer_take && base_count + 3'(rsp_take) == 3'(slot)) begin
        slot_word[slot] <= offer_word;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rsp_take && rsp_data) begin
      data_slot[base_data[0]] <= rsp_slot;
    end
  end

  // Hold the launched header while the earlier data drains
  always_ff @(posedge clk) begin
    if (reset) begin
      header_wait  <= 1'b0;
      header_write <= 1'b0;
      gap          <= 3'd0;
    end else begin
      header_wait  <= launch;
      header_write <= header_wait;
      if (launch) begin
        gap <= {data_count, 1'b0};
      end else if (gap != 3'd0) begin
        gap <= gap - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      for (int slot = 0; slot < 4; slot++) begin
        header_flit[64*slot +: 64] <= slot_valid[slot] ? slot_word[slot] : 64'd0;
      end
      header_follow <= data_count;
    end
  end

  // Read the data flits of the header's write-backs, from its launch on
  always_ff @(posedge clk) begin
    if (reset) begin
      read_active <= 1'b0;
      read_step   <= 2'd0;
      wbd_read    <= 1'b0;
    end else if (launch && data_count != 2'd0) begin
      read_active <= 1'b1;
      read_step   <= 2'd1;
      wbd_read    <= 1'b1;
    end else if (read_active) begin
      read_active <= (read_step != read_last);
      read_step   <= read_step + 2'd1;
      wbd_read    <= 1'b1;
    end else begin
      wbd_read    <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (launch && data_count != 2'd0) begin
      read_slot <= data_slot;
      read_last <= {data_count[1], 1'b1};
      wbd_slot  <= data_slot[0];
      wbd_half  <= 1'b0;
    end else if (read_active) begin
      wbd_slot  <= read_slot[read_step[1]];
      wbd_half  <= read_step[0];
    end
  end

  // Follow each read to its data, valid two cycles later
  always_ff @(posedge clk) begin
    if (reset) begin
      return_valid1 <= 1'b0;
      return_valid2 <= 1'b0;
      wb_sent       <= 1'b0;
    end else begin
      return_valid1 <= wbd_read;
      return_valid2 <= return_valid1;
      wb_sent       <= return_valid2 && return_last2;
    end
  end

  always_ff @(posedge clk) begin
    return_last1 <= wbd_half;
    return_slot1 <= wbd_slot;
    return_last2 <= return_last1;
    return_slot2 <= return_slot1;
    wb_sent_slot <= return_slot2;
  end

  // Send alignment flits in link reset, once a started sequence is complete
  assign busy        = header_wait || header_write || read_active || wbd_read
                    || return_valid1 || return_valid2;
  assign align_write = !running && !busy && (used != 5'd16);
  assign align_word  = {ALIGN_MARK, align_ack, align_sequence, echo_valid, echo, 30'd0};

  // Clear the alignment received bit in the first four alignment flits after
  // every restart, even if the receiver is still aligned, so that the other
  // side always sees the reset. Hold it clear too until a flit of the other
  // side has shown that it saw this restart.
  assign align_ack = aligned && trusted && !restart && (quiet == 3'd0);

  always_ff @(posedge clk) begin
    if (reset || restart) begin
      quiet <= 3'd4;
    end else if (align_write && quiet != 3'd0) begin
      quiet <= quiet - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      align_sequence <= 8'd0;
      ack_sent       <= 1'b0;
    end else begin
      ack_sent <= align_write && align_ack;
      if (align_write) begin
        align_sequence <= align_sequence + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      reserve_pointer <= 5'd0;
    end else if (launch) begin
      reserve_pointer <= reserve_pointer + 5'(launch_size);
    end else if (align_write) begin
      reserve_pointer <= reserve_pointer + 5'd1;
    end
  end

  // Write the transmit FIFO
  assign fifo_write  = return_valid2 || header_write || align_write;
  assign fifo_follow = header_write ? header_follow : 2'd0;

  always_comb begin
    if (return_valid2) begin
      fifo_flit = wbd_data;
    end else if (header_write) begin
      fifo_flit = header_flit;
    end else begin
      fifo_flit = {4{align_word}};
    end
  end

endmodule
