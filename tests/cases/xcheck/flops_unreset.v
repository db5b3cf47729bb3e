// ============================================================================
// flops_unreset.v
// Sticky status flop that the reset misses
// ============================================================================

module xcheck_case (clk,
    rst_n,
    error_in,
    data_in,
    status_out,
    data_out);
 input clk;
 input rst_n;
 input error_in;
 input [1:0] data_in;
 output status_out;
 output [1:0] data_out;

 wire status_d;
 wire status_qn;
 wire status_q;
 wire data_qn_0;
 wire data_qn_1;

 // Status, with the reset gate left out
 OR2x2_ASAP7_75t_R status_or (.A(status_q),
    .B(error_in),
    .Y(status_d));
 DFFHQNx1_ASAP7_75t_R status_flop (.CLK(clk),
    .QN(status_qn),
    .D(status_d));
 INVx1_ASAP7_75t_SL status_inverter (.A(status_qn),
    .Y(status_q));
 BUFx2_ASAP7_75t_R status_buffer (.A(status_q),
    .Y(status_out));

 // Data, without reset
 DFFHQNx1_ASAP7_75t_R data_flop_0 (.CLK(clk),
    .QN(data_qn_0),
    .D(data_in[0]));
 DFFHQNx1_ASAP7_75t_R data_flop_1 (.CLK(clk),
    .QN(data_qn_1),
    .D(data_in[1]));
 INVx1_ASAP7_75t_R data_inverter_0 (.A(data_qn_0),
    .Y(data_out[0]));
 INVx1_ASAP7_75t_R data_inverter_1 (.A(data_qn_1),
    .Y(data_out[1]));
endmodule
