// Transmit lane group

module cioa_tx_lane (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [15:0] row_enable,
  input  logic [63:0] write_word,
  input  logic        tx_clk,
  input  logic        tx_reset,
  input  logic        tx_restart,
  input  logic        pop,
  input  logic [3:0]  read_row,
  output logic [31:0] tx_data,
  output logic        tx_fwd_clk
);

  localparam logic [63:0] ALIGN_RESET = 64'hFA1C_0000_0000_0000;

  logic [15:0][63:0] row_data;
  logic [63:0]       lane_word;
  logic [31:0]       launch_high;
  logic              restart_held;
  logic              restart_later;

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

  // Hold bits 63:32 for the falling edge, since lane_word moves on at the rising edge
  always_ff @(posedge tx_clk) begin
    launch_high <= lane_word[63:32];
  end

  // Restart the output flops in the first two lane clocks after the reset,
  // which hold alignment words. A four-state simulation needs that, because
  // the flops start unknown and their XOR loop keeps them so. Set to fixed
  // values, the forwarded clock sends one more word or none, depending on
  // its phase, and then stays low. The data flops are set one lane clock
  // later, with the clock already low, and both start again together. Each
  // falling-edge flop follows the rising-edge flop of its lane clock.
  always_ff @(posedge tx_clk) begin
    restart_held  <= tx_restart;
    restart_later <= restart_held;
  end

  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_pin
    cioa_ddr_out u_data_out (
      .clock    (tx_clk),
      .rise_stop(tx_restart && restart_held),
      .fall_stop(restart_held && restart_later),
      .rise_bit (lane_word[bit_index]),
      .fall_bit (launch_high[bit_index]),
      .pin      (tx_data[bit_index])
    );
  end

  // Forward the clock through its own copy of the output, which sends 1
  // after every rising edge and 0 after every falling edge
  cioa_ddr_out u_clock_out (
    .clock    (tx_clk),
    .rise_stop(tx_restart),
    .fall_stop(restart_held),
    .rise_bit (1'b1),
    .fall_bit (1'b0),
    .pin      (tx_fwd_clk)
  );

endmodule
