// ============================================================================
// chain_inverted.v
// Scan chain 1 with an inverting output buffer
// ============================================================================

module scan_case (clk,
    scan_en,
    data_in,
    scan_in,
    data_out,
    scan_out);
 input clk;
 input scan_en;
 input [1:0] data_in;
 input [1:0] scan_in;
 output [1:0] data_out;
 output [1:0] scan_out;

 wire si_0;
 wire si_1;
 wire d_0;
 wire d_1;
 wire qn_0_0;
 wire qn_0_1;
 wire qn_0_2;
 wire qn_0_3;
 wire qn_0_4;
 wire qn_1_0;
 wire qn_1_1;
 wire qn_1_2;
 wire qn_1_3;

 // Port buffers
 BUFx2_ASAP7_75t_R input_buffer_0 (.A(scan_in[0]),
    .Y(si_0));
 BUFx2_ASAP7_75t_L input_buffer_1 (.A(scan_in[1]),
    .Y(si_1));
 BUFx2_ASAP7_75t_R output_buffer_0 (.A(qn_0_4),
    .Y(scan_out[0]));
 INVx1_ASAP7_75t_SL output_buffer_1 (.A(qn_1_3),
    .Y(scan_out[1]));
 INVx1_ASAP7_75t_R data_inverter_0 (.A(data_in[0]),
    .Y(d_0));
 NAND2x1_ASAP7_75t_L data_nand_1 (.A(data_in[0]),
    .B(data_in[1]),
    .Y(d_1));
 BUFx2_ASAP7_75t_R data_buffer_0 (.A(qn_0_2),
    .Y(data_out[0]));
 BUFx2_ASAP7_75t_R data_buffer_1 (.A(qn_1_1),
    .Y(data_out[1]));

 // Chain 0
 SDFHx1_ASAP7_75t_R \stage_q[0]$chain0  (.CLK(clk),
    .QN(qn_0_0),
    .D(d_0),
    .SE(scan_en),
    .SI(si_0));
 SDFHx2_ASAP7_75t_L \stage_q[1]$chain0  (.CLK(clk),
    .QN(qn_0_1),
    .D(qn_0_0),
    .SE(scan_en),
    .SI(qn_0_0));
 SDFHx1_ASAP7_75t_SL \stage_q[2]$chain0  (.CLK(clk),
    .QN(qn_0_2),
    .D(qn_0_1),
    .SE(scan_en),
    .SI(qn_0_1));
 SDFHx3_ASAP7_75t_R \stage_q[3]$chain0  (.CLK(clk),
    .QN(qn_0_3),
    .D(d_1),
    .SE(scan_en),
    .SI(qn_0_2));
 SDFHx1_ASAP7_75t_L \stage_q[4]$chain0  (.CLK(clk),
    .QN(qn_0_4),
    .D(qn_0_3),
    .SE(scan_en),
    .SI(qn_0_3));

 // Chain 1
 SDFHx1_ASAP7_75t_R count_q_0 (.CLK(clk),
    .QN(qn_1_0),
    .D(d_1),
    .SE(scan_en),
    .SI(si_1));
 SDFHx1_ASAP7_75t_R count_q_1 (.CLK(clk),
    .QN(qn_1_1),
    .D(qn_1_0),
    .SE(scan_en),
    .SI(qn_1_0));
 SDFHx1_ASAP7_75t_SL count_q_2 (.CLK(clk),
    .QN(qn_1_2),
    .D(qn_1_1),
    .SE(scan_en),
    .SI(qn_1_1));
 SDFHx1_ASAP7_75t_L count_q_3 (.CLK(clk),
    .QN(qn_1_3),
    .D(d_0),
    .SE(scan_en),
    .SI(qn_1_2));
endmodule
