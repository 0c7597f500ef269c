// Receive lane group

module cioa_rx_lane (
  input  logic        rx_clk,
  input  logic        rx_reset,
  input  logic [31:0] rx_pins,
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        pop,
  output logic        available,
  output logic [63:0] word,
  output logic        word_align,
  output logic        overflow
);

  logic [31:0]      rise_capture;
  logic [31:0]      fall_capture;
  logic [63:0]      rx_word;
  logic [3:0]       write_pointer;
  logic [3:0]       write_gray;
  logic [3:0]       write_next;
  logic [3:0]       read_gray_sync;
  logic             full;
  logic             overflow_flag;
  logic             overflow_clear;
  logic [7:0]       row_enable;
  logic [7:0][63:0] row_data;
  logic [3:0]       read_pointer;
  logic [3:0]       read_gray;
  logic [3:0]       read_next;
  logic [3:0]       write_gray_sync;
  logic             take;
  logic             word_clk;
  logic [63:0]      head_word;
  logic             overflow_sync;
  logic             overflow_seen;

  // Capture both edges
  always_ff @(posedge rx_clk) begin
    rise_capture <= rx_pins;
  end

  always_ff @(negedge rx_clk) begin
    fall_capture <= rx_pins;
  end

  always_ff @(posedge rx_clk) begin
    rx_word <= {fall_capture, rise_capture};
  end

  // Write pointer
  assign full       = (write_gray == {~read_gray_sync[3:2], read_gray_sync[1:0]});
  assign write_next = write_pointer + 4'd1;

  always_ff @(posedge rx_clk) begin
    if (rx_reset) begin
      write_pointer <= 4'd0;
      write_gray    <= 4'd0;
    end else if (!full) begin
      write_pointer <= write_next;
      write_gray    <= write_next ^ (write_next >> 1);
    end
  end

  cioa_sync #(.WIDTH(4)) u_read_gray_sync (
    .clk     (rx_clk),
    .reset   (rx_reset),
    .async_in(read_gray),
    .sync_out(read_gray_sync)
  );

  // Drop the word on a full FIFO and hold the flag until the core side has seen it
  always_ff @(posedge rx_clk) begin
    if (rx_reset || overflow_clear) begin
      overflow_flag <= 1'b0;
    end else if (full) begin
      overflow_flag <= 1'b1;
    end
  end

  cioa_sync u_overflow_clear_sync (
    .clk     (rx_clk),
    .reset   (rx_reset),
    .async_in(overflow_sync),
    .sync_out(overflow_clear)
  );

  // Storage rows
  for (genvar row = 0; row < 8; row++) begin : g_row
    logic        row_clk;
    logic [63:0] row_word;

    assign row_enable[row] = !rx_reset && !full && (write_pointer[2:0] == row);

    cioa_clock_gate u_row_gate (
      .clk        (rx_clk),
      .enable     (row_enable[row]),
      .test_enable(scan_en),
      .gated_clk  (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_word <= rx_word;
    end

    assign row_data[row] = row_word;
  end

  // Read side
  cioa_sync #(.WIDTH(4)) u_write_gray_sync (
    .clk     (clk),
    .reset   (reset),
    .async_in(write_gray),
    .sync_out(write_gray_sync)
  );

  assign available = (read_gray != write_gray_sync);
  assign take      = pop && available;
  assign read_next = read_pointer + 4'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= 4'd0;
      read_gray    <= 4'd0;
    end else if (take) begin
      read_pointer <= read_next;
      read_gray    <= read_next ^ (read_next >> 1);
    end
  end

  // Hold the popped word and mark Align words as they leave
  assign head_word = row_data[read_pointer[2:0]];

  cioa_clock_gate u_word_gate (
    .clk        (clk),
    .enable     (take),
    .test_enable(scan_en),
    .gated_clk  (word_clk)
  );

  // Only a word with its reserved bits clear counts as Align, so that less
  // read data can hold the aligner's search
  always_ff @(posedge word_clk) begin
    word       <= head_word;
    word_align <= (head_word[63:48] == 16'hFA1C) && (head_word[29:0] == 30'd0);
  end

  // Report each overflow once
  cioa_sync u_overflow_sync (
    .clk     (clk),
    .reset   (reset),
    .async_in(overflow_flag),
    .sync_out(overflow_sync)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      overflow_seen <= 1'b0;
      overflow      <= 1'b0;
    end else begin
      overflow_seen <= overflow_sync;
      overflow      <= overflow_sync && !overflow_seen;
    end
  end

endmodule
