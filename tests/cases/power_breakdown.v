module power_breakdown_case (clk, a, y);
  input clk;
  input a;
  output y;
  wire clknet;
  wire delayed;
  wire d;
  wire q;

  BUFx2_ASAP7_75t_R clkbuf_0_clk (.A(clk), .Y(clknet));
  HB1xp67_ASAP7_75t_R hold1 (.A(a), .Y(delayed));
  INVx1_ASAP7_75t_SL _1_ (.A(delayed), .Y(d));
  DFFHQNx1_ASAP7_75t_R \r.q$_DFF_P_  (.CLK(clknet), .D(d), .QN(q));
  BUFx2_ASAP7_75t_L output1 (.A(q), .Y(y));
endmodule
