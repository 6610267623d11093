// Small synthesized-style netlist of the unchanged design (hand-written)
module eco_small(clk, scan_en, a, b, c, en, y, z);
  input clk;
  input scan_en;
  input a;
  input b;
  input c;
  input en;
  output y;
  output z;
  wire m0;
  wire m1;
  wire m2;
  wire q0;
  wire q1;
  wire q2;
  wire gc;
  wire lo;
  AND2x2_ASAP7_75t_L _1_ (.A(a), .B(b), .Y(m0));
  DFFHQNx1_ASAP7_75t_L \u_core.r0$_DFF_P_  (.CLK(clk), .D(m0), .QN(q0));
  NAND2x1_ASAP7_75t_L _2_ (.A(q0), .B(c), .Y(m1));
  DFFHQNx1_ASAP7_75t_L \u_core.r1$_DFF_P_  (.CLK(clk), .D(m1), .QN(q1));
  TIELOx1_ASAP7_75t_L _3_ (.L(lo));
  ICGx1_ASAP7_75t_L \clockgate$_9  (.CLK(clk), .ENA(en), .SE(lo), .GCLK(gc));
  XOR2x2_ASAP7_75t_L _4_ (.A(q1), .B(a), .Y(m2));
  DFFHQNx1_ASAP7_75t_L \u_core.r2$_DFFE_PP_  (.CLK(gc), .D(m2), .QN(q2));
  INVx1_ASAP7_75t_L _7_ (.A(q2), .Y(y));
  BUFx2_ASAP7_75t_L _8_ (.A(q1), .Y(z));
endmodule
