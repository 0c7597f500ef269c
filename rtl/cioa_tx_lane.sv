// Transmit lane group

module cioa_tx_lane (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [15:0] row_enable,
  input  logic [63:0] write_word,
  input  logic        tx_clk,
  input  logic        tx_reset,
  input  logic        pop,
  input  logic [3:0]  read_row,
  output logic [31:0] tx_data,
  output logic        tx_fwd_clk
);

  localparam logic [63:0] ALIGN_RESET = 64'hFA1C_0000_0000_0000;

  logic [15:0][63:0] row_data;
  logic [63:0]       lane_word;
  logic [31:0]       launch_low;
  logic [31:0]       launch_high;
  logic              tx_clk_n;
  logic              clock_high;
  logic              clock_low;

  // Storage rows, written on core_clk
  for (genvar row = 0; row < 16; row++) begin : g_row
    logic        row_clk;
    logic [63:0] row_word;

    cioa_clock_gate u_row_gate (
      .clk        (clk),
      .enable     (row_enable[row]),
      .test_enable(scan_en),
      .gated_clk  (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_word <= write_word;
    end

    assign row_data[row] = row_word;
  end

  // Read the word of this lane clock, idle when nothing is ready
  always_ff @(posedge tx_clk) begin
    if (tx_reset) begin
      lane_word <= ALIGN_RESET;
    end else if (pop) begin
      lane_word <= row_data[read_row];
    end else begin
      lane_word <= 64'd0;
    end
  end

  // Launch bits 31:0 for the high phase and bits 63:32 for the low phase
  always_ff @(negedge tx_clk) begin
    launch_low <= lane_word[31:0];
  end

  always_ff @(posedge tx_clk) begin
    launch_high <= lane_word[63:32];
  end

  // Invert the select once for the group
  INVx2_ASAP7_75t_R u_clock_invert (
    .A(tx_clk),
    .Y(tx_clk_n)
  );

  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_pin
    cioa_ddr_out u_data_out (
      .clock     (tx_clk),
      .clock_n   (tx_clk_n),
      .high_phase(launch_low[bit_index]),
      .low_phase (launch_high[bit_index]),
      .pin       (tx_data[bit_index])
    );
  end

  // Forward the clock through the same structure from flops that hold 1 and 0.
  // They are instantiated cells, kept by name in synthesis, because inferred
  // constant registers would be removed. Each stores the inverse of its output.
  DFFLQNx1_ASAP7_75t_R u_clock_high (
    .CLK(tx_clk),
    .D  (1'b0),
    .QN (clock_high)
  );

  DFFHQNx1_ASAP7_75t_R u_clock_low (
    .CLK(tx_clk),
    .D  (1'b1),
    .QN (clock_low)
  );

  cioa_ddr_out u_clock_out (
    .clock     (tx_clk),
    .clock_n   (tx_clk_n),
    .high_phase(clock_high),
    .low_phase (clock_low),
    .pin       (tx_fwd_clk)
  );

endmodule
