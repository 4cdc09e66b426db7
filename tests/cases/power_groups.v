module fld_top (clk, ring_clk, d, q, r);
  input clk;
  input ring_clk;
  input d;
  output q;
  output r;
  wire n1;
  wire n2;

  BUFx2_ASAP7_75t_R input1 (.A(d), .Y(n1));
  DFFHQNx1_ASAP7_75t_R \u_alloc.pin_valid$_DFF_P_  (.CLK(clk), .D(n1), .QN(q));
  INVx1_ASAP7_75t_R _100_ (.A(q), .Y(n2));
  DFFHQNx1_ASAP7_75t_R \u_ring.state$_DFF_P_  (.CLK(ring_clk), .D(n2), .QN(r));
endmodule
