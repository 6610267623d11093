// Small routed-style base whose bank gate has a copy (hand-written)
module eco_small (clk, scan_en, a, b, c, en, y, z);
 input clk;
 input scan_en;
 input a;
 input b;
 input c;
 input en;
 output y;
 output z;

 wire n0;
 wire n1;
 wire n2;
 wire q0;
 wire q1;
 wire q2;
 wire gclk;
 wire gclk_copy;
 wire clk_leaf;
 wire spare_tie;

 BUFx4_ASAP7_75t_L clkbuf_0 (.A(clk), .Y(clk_leaf));
 AND2x2_ASAP7_75t_L g0 (.A(a), .B(b), .Y(n0));
 SDFHx1_ASAP7_75t_L \u_core.r0$_DFF_P_  (.CLK(clk_leaf), .D(n0), .SE(scan_en), .SI(a), .QN(q0));
 NAND2x1_ASAP7_75t_L g1 (.A(q0), .B(c), .Y(n1));
 SDFHx1_ASAP7_75t_L \u_core.r1$_DFF_P_  (.CLK(clk_leaf), .D(n1), .SE(scan_en), .SI(q0), .QN(q1));
 ICGx1_ASAP7_75t_L \clockgate$_3  (.CLK(clk_leaf), .ENA(en), .SE(scan_en), .GCLK(gclk));
 ICGx1_ASAP7_75t_L \clockgate$_3_copy0  (.CLK(clk_leaf), .ENA(en), .SE(scan_en), .GCLK(gclk_copy));
 XOR2x2_ASAP7_75t_L g2 (.A(q1), .B(a), .Y(n2));
 SDFHx1_ASAP7_75t_L \u_core.r2$_DFFE_PP_  (.CLK(gclk_copy), .D(n2), .SE(scan_en), .SI(q1), .QN(q2));
 INVx1_ASAP7_75t_L g3 (.A(q2), .Y(y));
 BUFx2_ASAP7_75t_L g4 (.A(q1), .Y(z));
 FILLER_ASAP7_75t_L FILLER_0_1 ();
 TIELOx1_ASAP7_75t_L spare_tie_0 (.L(spare_tie));
 INVx1_ASAP7_75t_L spare_0_0 (.A(spare_tie), .Y(spare_open_0));
 INVx1_ASAP7_75t_L spare_0_1 (.A(spare_tie), .Y(spare_open_1));
 BUFx2_ASAP7_75t_L spare_0_2 (.A(spare_tie), .Y(spare_open_2));
 NAND2x1_ASAP7_75t_L spare_0_3 (.A(spare_tie), .B(spare_tie), .Y(spare_open_3));
 NOR2x1_ASAP7_75t_L spare_0_4 (.A(spare_tie), .B(spare_tie), .Y(spare_open_4));
 XOR2x1_ASAP7_75t_L spare_0_5 (.A(spare_tie), .B(spare_tie), .Y(spare_open_5));
 XNOR2x1_ASAP7_75t_L spare_0_6 (.A(spare_tie), .B(spare_tie), .Y(spare_open_6));
 AO22x1_ASAP7_75t_L spare_0_7 (.A1(spare_tie), .A2(spare_tie), .B1(spare_tie), .B2(spare_tie), .Y(spare_open_7));
 DFFHQNx1_ASAP7_75t_L spare_0_8 (.CLK(clk_leaf), .D(spare_tie), .QN(spare_open_8));
endmodule
