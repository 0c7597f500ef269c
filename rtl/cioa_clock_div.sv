// Control clock divider

module cioa_clock_div (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  output logic ctrl_clk,
  output logic ctrl_clk_out,
  output logic ctrl_hold
);

  logic       entry;
  logic       stop;
  logic       phase;
  logic [2:0] hold_count;
  logic       hold;

  // Stop the divider two cycles into a core reset. A running divider gives
  // the control domain one more ctrl_clk edge in reset before the clock
  // stops low. entry and stop keep no reset, so the divider can also power
  // up stopped and give no edge until the release.
  always_ff @(posedge clk) begin
    entry <= rst;
    stop  <= entry;
  end

  // Open the gate every second cycle
  always_ff @(posedge clk) begin
    if (stop) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  // Hold the control reset until two ctrl_clk edges after the restart. The
  // first edge comes four cycles after rst falls, so the count starts at five.
  always_ff @(posedge clk) begin
    if (rst) begin
      hold_count <= 3'd5;
    end else if (hold_count != 3'd0) begin
      hold_count <= hold_count - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    hold <= (hold_count != 3'd0);
  end

  assign ctrl_hold = rst | hold;

  // Pass every second core_clk pulse. scan_en opens the gate for shifting,
  // and capture follows the phase loaded by scan.
  ICGx1_ASAP7_75t_R u_clock_gate (
    .CLK (clk),
    .ENA (phase),
    .SE  (scan_en),
    .GCLK(ctrl_clk)
  );

  BUFx4f_ASAP7_75t_R u_clock_out_buffer (
    .A(ctrl_clk),
    .Y(ctrl_clk_out)
  );

endmodule
