// Revision A after scan stitching, hold repair and port buffering
module eco_case(clk, scan_en, scan_in, scan_out, a, b, c, y);
  input clk;
  input scan_en;
  input scan_in;
  output scan_out;
  input a;
  input b;
  input c;
  output y;
  wire n0;
  wire n0_hold;
  wire n1;
  wire n2;
  wire n3;
  wire q0;
  wire q1;
  wire se;
  wire clk_leaf;
  AND2x2_ASAP7_75t_R g0 (.A(a), .B(b), .Y(n0));
  BUFx2_ASAP7_75t_R hold0 (.A(n0), .Y(n0_hold));
  BUFx4_ASAP7_75t_R clock0 (.A(clk), .Y(clk_leaf));
  BUFx2_ASAP7_75t_R scan0 (.A(scan_en), .Y(se));
  SDFHx1_ASAP7_75t_L \r0$_DFF_P_  (.CLK(clk_leaf), .D(n0_hold), .SE(se), .SI(scan_in), .QN(q0));
  INVx1_ASAP7_75t_R g1 (.A(q0), .Y(n1));
  OR2x2_ASAP7_75t_R g2 (.A(n1), .B(c), .Y(n2));
  SDFHx1_ASAP7_75t_L \r1$_DFF_P_  (.CLK(clk_leaf), .D(n2), .SE(se), .SI(q0), .QN(q1));
  INVx1_ASAP7_75t_R g3 (.A(q1), .Y(n3));
  BUFx4_ASAP7_75t_R port0 (.A(n3), .Y(y));
  BUFx4_ASAP7_75t_R port1 (.A(q1), .Y(scan_out));
endmodule
