// Transmit FIFO pointers

module cioa_tx_fifo_ctrl (
  input  logic        clk,
  input  logic        reset,
  input  logic        write,
  input  logic [1:0]  follow,
  output logic [15:0] row_enable,
  output logic [4:0]  read_pointer_core,
  input  logic        tx_clk,
  input  logic        tx_reset,
  output logic        pop,
  output logic [3:0]  read_row
);

  logic [4:0]       write_pointer;
  logic [4:0]       write_gray;
  logic [4:0]       write_next;
  logic [15:0][1:0] follow_store;
  logic [4:0]       read_gray_sync;
  logic [4:0]       read_pointer;
  logic [4:0]       read_gray;
  logic [4:0]       read_next;
  logic [4:0]       write_gray_sync;
  logic [4:0]       write_pointer_tx;
  logic [4:0]       count;
  logic [2:0]       data_left;
  logic [1:0]       head_follow;
  logic             start;

  function automatic logic [4:0] gray_to_binary(input logic [4:0] gray);
    logic [4:0] binary;
    binary[4] = gray[4];
    for (int bit_index = 3; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index+1] ^ gray[bit_index];
    end
    return binary;
  endfunction

  // Write side
  assign write_next = write_pointer + 5'd1;

  for (genvar row = 0; row < 16; row++) begin : g_row
    assign row_enable[row] = write && (write_pointer[3:0] == row);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 5'd0;
      write_gray    <= 5'd0;
    end else if (write) begin
      write_pointer <= write_next;
      write_gray    <= write_next ^ (write_next >> 1);
    end
  end

  always_ff @(posedge clk) begin
    for (int row = 0; row < 16; row++) begin
      if (row_enable[row]) begin
        follow_store[row] <= follow;
      end
    end
  end

  cioa_sync #(.WIDTH(5)) u_read_gray_sync (
    .clk     (clk),
    .reset   (reset),
    .async_in(read_gray),
    .sync_out(read_gray_sync)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer_core <= 5'd0;
    end else begin
      read_pointer_core <= gray_to_binary(read_gray_sync);
    end
  end

  // Read control for all four groups
  cioa_sync #(.WIDTH(5)) u_write_gray_sync (
    .clk     (tx_clk),
    .reset   (tx_reset),
    .async_in(write_gray),
    .sync_out(write_gray_sync)
  );

  always_ff @(posedge tx_clk) begin
    if (tx_reset) begin
      write_pointer_tx <= 5'd0;
    end else begin
      write_pointer_tx <= gray_to_binary(write_gray_sync);
    end
  end

  // Start a header flit only when its whole sequence is in the FIFO. Test
  // for an empty FIFO first, because the row's follow count is not written yet.
  assign count       = write_pointer_tx - read_pointer;
  assign head_follow = follow_store[read_pointer[3:0]];
  assign start       = (data_left == 3'd0) && (count != 5'd0)
                    && (count > {2'b00, head_follow, 1'b0});
  assign pop         = start || (data_left != 3'd0);
  assign read_next   = read_pointer + 5'd1;
  assign read_row    = read_pointer[3:0];

  always_ff @(posedge tx_clk) begin
    if (tx_reset) begin
      read_pointer <= 5'd0;
      read_gray    <= 5'd0;
      data_left    <= 3'd0;
    end else begin
      if (pop) begin
        read_pointer <= read_next;
        read_gray    <= read_next ^ (read_next >> 1);
      end
      if (start) begin
        data_left <= {head_follow, 1'b0};
      end else if (data_left != 3'd0) begin
        data_left <= data_left - 3'd1;
      end
    end
  end

endmodule
