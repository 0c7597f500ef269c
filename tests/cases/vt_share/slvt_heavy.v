// Bad input for checks/vt_share.py: two of three cells are SLVT
module slvt_heavy (input a, output y);
  wire n1, n2;
  INVx1_ASAP7_75t_SL u_one (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL u_two (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_R u_three (.A(n2), .Y(y));
endmodule
