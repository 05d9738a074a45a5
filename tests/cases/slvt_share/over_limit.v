module fte (a, b, y);
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  NAND2xp5_ASAP7_75t_SL u_0 (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u_1 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_R u_2 (.A(n2), .Y(y));
  TAPCELL_ASAP7_75t_R u_tap ();
endmodule
