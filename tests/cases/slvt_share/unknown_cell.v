module fte (a, y);
  input a;
  output y;
  sky130_fd_sc_hd__inv_1 u_0 (.A(a), .Y(y));
endmodule
