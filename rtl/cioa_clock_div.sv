// Control clock divider

module cioa_clock_div (
  input  logic clk,
  input  logic rst,
  input  logic test_mode,
  output logic ctrl_clk,
  output logic ctrl_clk_out,
  output logic ctrl_hold
);

  logic       entry;
  logic       stop;
  logic       divided;
  logic [2:0] hold_count;
  logic       hold;
  logic       test_mode_n;

  // Stop the divider two cycles into a core reset. The control domain then
  // takes its reset on one more ctrl_clk edge before the clock stops low.
  always_ff @(posedge clk) begin
    entry <= rst;
    stop  <= entry;
  end

  // Divide by two
  always_ff @(posedge clk) begin
    if (stop) begin
      divided <= 1'b0;
    end else begin
      divided <= ~divided;
    end
  end

  // Hold the control reset until two ctrl_clk edges after the restart. The
  // divider restarts three cycles after rst falls, so the count starts at five.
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

  // Clock mux, core_clk in shift mode. The SDC names these cells.
  INVx1_ASAP7_75t_R u_select_invert (
    .A(test_mode),
    .Y(test_mode_n)
  );

  AO22x2_ASAP7_75t_R u_clock_mux (
    .A1(clk),
    .A2(test_mode),
    .B1(divided),
    .B2(test_mode_n),
    .Y (ctrl_clk)
  );

  BUFx4f_ASAP7_75t_R u_clock_out_buffer (
    .A(ctrl_clk),
    .Y(ctrl_clk_out)
  );

endmodule
