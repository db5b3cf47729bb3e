// ============================================================================
// rpb_sync.sv
// Two-flop synchronizer for single-bit level signals
// ============================================================================

// No reset: the chain settles within two destination cycles, and logic
// behind it treats the output as unknown until its own reset has ended.
module rpb_sync (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    first_stage  <= data_in;
    second_stage <= first_stage;
  end

  assign data_out = second_stage;

endmodule
