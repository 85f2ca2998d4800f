module quad(clk, a, y);
  input clk;
  input a;
  output [3:0] y;
  wire n1;
  INVx1_ASAP7_75t_R v1 (.A(a), .Y(n1));
  router u_router_nw (.clk(clk), .a(n1), .y(y[0]));
  router u_router_ne (.clk(clk), .a(n1), .y(y[1]));
  router u_router_sw (.clk(clk), .a(n1), .y(y[2]));
  router u_router_se (.clk(clk), .a(n1), .y(y[3]));
endmodule
