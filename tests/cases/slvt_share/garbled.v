module fte (a, y);
  input a;
  output y;
  INVx1_ASAP7_75t_R u_0 (.A(a), .Y(y));
  INVx1_ASAP7_75t_R u_1 .A(a) .Y(y);
endmodule
