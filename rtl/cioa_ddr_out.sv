// DDR output mux

module cioa_ddr_out (
  input  logic clock,
  input  logic clock_n,
  input  logic high_phase,
  input  logic low_phase,
  output logic pin
);

  // Select by the clock itself. The third product term holds the output
  // while the inverted select lags the clock at an edge between equal halves.
  AO222x2_ASAP7_75t_R u_mux (
    .A1(clock),
    .A2(high_phase),
    .B1(clock_n),
    .B2(low_phase),
    .C1(high_phase),
    .C2(low_phase),
    .Y (pin)
  );

endmodule
