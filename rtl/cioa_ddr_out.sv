// DDR output

module cioa_ddr_out (
  input  logic clock,
  input  logic rise_stop,
  input  logic fall_stop,
  input  logic rise_bit,
  input  logic fall_bit,
  output logic pin
);

  logic rise_state_n;
  logic fall_state_n;
  logic rise_mix;
  logic fall_mix;
  logic rise_next;
  logic fall_next;

  // The pin is the XNOR of a rising-edge and a falling-edge flop, and each
  // edge clocks only one of them, so every pin edge is one clock-to-output
  // and one XNOR arc, as in the forwarded clock's own copy of this module.
  // Each flop stores its bit XOR the other flop's QN. The clock does not
  // reach the pin as data, and the pin cannot glitch.
  XOR2x1_ASAP7_75t_R u_rise_mix (
    .A(rise_bit),
    .B(fall_state_n),
    .Y(rise_mix)
  );

  XOR2x1_ASAP7_75t_R u_fall_mix (
    .A(fall_bit),
    .B(rise_state_n),
    .Y(fall_mix)
  );

  // Stop at 1 and 0, which hold the pin low. The flops start unknown, and
  // the XOR loop would keep them so in a four-state simulation.
  assign rise_next = rise_mix || rise_stop;
  assign fall_next = fall_mix && !fall_stop;

  DFFHQNx2_ASAP7_75t_R u_rise (
    .CLK(clock),
    .D  (rise_next),
    .QN (rise_state_n)
  );

  DFFLQNx2_ASAP7_75t_R u_fall (
    .CLK(clock),
    .D  (fall_next),
    .QN (fall_state_n)
  );

  // Rising-edge flop on B. Its arcs through this cell at the slow corner
  // sit closer to the window than with the flops the other way round.
  XNOR2x2_ASAP7_75t_R u_pin (
    .A(fall_state_n),
    .B(rise_state_n),
    .Y(pin)
  );

endmodule
