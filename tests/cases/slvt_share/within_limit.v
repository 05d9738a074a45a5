module fte (a, b, y);
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire \u_x/n3 ;
  NAND2xp5_ASAP7_75t_SL u_0 (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_L u_1 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_R \u_x/u_2  (.A(n2), .Y(\u_x/n3 ));
  BUFx2_ASAP7_75t_R u_3 (.A(\u_x/n3 ), .Y(y));
  FILLER_ASAP7_75t_R u_fill ();
  fakeregfile_32x46 u_macro (.rclk(a));
endmodule
