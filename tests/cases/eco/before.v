// Revision A of a two-register case, as synthesis writes it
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
  wire n1;
  wire n2;
  wire q0;
  wire q1;
  wire low;
  AND2x2_ASAP7_75t_R g0 (.A(a), .B(b), .Y(n0));
  DFFHQNx1_ASAP7_75t_L \r0$_DFF_P_  (.CLK(clk), .D(n0), .QN(q0));
  INVx1_ASAP7_75t_R g1 (.A(q0), .Y(n1));
  OR2x2_ASAP7_75t_R g2 (.A(n1), .B(c), .Y(n2));
  DFFHQNx1_ASAP7_75t_L \r1$_DFF_P_  (.CLK(clk), .D(n2), .QN(q1));
  INVx1_ASAP7_75t_R g3 (.A(q1), .Y(y));
  TIELOx1_ASAP7_75t_L g4 (.L(low));
  BUFx2_ASAP7_75t_L g5 (.A(low), .Y(scan_out));
endmodule
