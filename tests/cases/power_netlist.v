// A netlist of three standard cells, one of them SLVT, and a tap cell, for make grade-power-bad
module case_top (a, y);
  input a;
  output y;
  wire n1, n2;
  INVx1_ASAP7_75t_R u1 (.A(a), .Y(n1));
  BUFx2_ASAP7_75t_SL u2 (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_L u3 (.A(n2), .Y(y));
  TAPCELL_ASAP7_75t_R tap0 ();
endmodule
