module fte (a, b, y);
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire \u_x/n3 ;
  NAND2xp5_ASAP7_75t_SL u