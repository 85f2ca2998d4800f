module router(clk, a, y);
  input clk;
  input a;
  output y;
  wire n1;
  wire n2;
  wire \n3[0] ;
  INVx1_ASAP7_75t_SL u1 (.A(a), .Y(n1));
  NAND2xp5_ASAP7_75t_SL u2 (.A(n1), .B(a), .Y(n2));
  BUFx2_ASAP7_75t_R u3 (.A(n2), .Y(\n3[0] ));
  SDFHx1_ASAP7_75t_R \flop[0]  (.CLK(clk), .D(\n3[0] ), .SE(1'b0), .SI(1'b0), .QN(y));
  TAPCELL_ASAP7_75t_R tap1 ();
  fakeram7_256x32 table0 (.clk(clk));
endmodule
