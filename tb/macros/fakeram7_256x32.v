// ============================================================================
// fakeram7_256x32.v
// Behavioural model of the fakeram7_256x32 macro
// ============================================================================

// A write stores the word and leaves rd_out unchanged. A read loads rd_out
// at the edge, and rd_out holds until the next read.
module fakeram7_256x32 (
  output reg [31:0] rd_out,
  input      [7:0]  addr_in,
  input             we_in,
  input      [31:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [31:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in && we_in) mem[addr_in] <= wd_in;
    if (ce_in && !we_in) rd_out <= mem[addr_in];
  end

endmodule
