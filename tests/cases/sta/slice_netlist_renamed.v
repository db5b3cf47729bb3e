// ============================================================================
// slice_netlist_renamed.v
// Slice netlist whose module has another name
// ============================================================================

module rpb_slice_copy (clk);
  input clk;
endmodule
