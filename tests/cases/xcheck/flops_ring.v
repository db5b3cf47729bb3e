// ============================================================================
// flops_ring.v
// Sticky status case beside a zero-delay ring oscillator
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
 wire status_next;
 wire data_qn_0;
 wire data_qn_1;
 wire ring_0;
 wire ring_1;
 wire ring_2;

 // Status, cleared by the reset
 OR2x2_ASAP7_75t_R status_or (.A(status_q),
    .B(error_in),
    .Y(status_next));
 AND2x2_ASAP7_75t_L status_reset (.A(status_next),
    .B(rst_n),
    .Y(status_d));
 DFFHQNx1_ASAP7_75t_R status_flop (.CLK(clk),
    .QN(status_qn),
    .D(status_d));
 INVx1_ASAP7_75t_SL status_inverter (.A(status_qn),
    .Y(status_q));
 BUFx2_ASAP7_75t_R status_buffer (.A(status_q),
    .Y(status_out));

 // Ring
 // The NOR gate and two inverters oscillate in zero time while clk is low,
 // so the simulator never leaves that time step.
 NOR2x1_ASAP7_75t_R ring_nor (.A(clk),
    .B(ring_2),
    .Y(ring_0));
 INVx1_ASAP7_75t_R ring_inverter_1 (.A(ring_0),
    .Y(ring_1));
 INVx1_ASAP7_75t_R ring_inverter_2 (.A(ring_1),
    .Y(ring_2));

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
