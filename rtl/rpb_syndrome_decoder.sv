// ============================================================================
// rpb_syndrome_decoder.sv
// Syndrome port register and burst classes
// ============================================================================

module rpb_syndrome_decoder
  import rpb_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // PHY syndrome port
  input  logic              phy_syn_valid,
  input  logic [TAG_W-1:0]  phy_syn_tag,
  input  logic [SYN_W-1:0]  phy_syn,

  // Port register, for the entry lookups
  input  logic              drop,
  output logic [TAG_W-1:0]  port_tag,

  // Classes of the message
  output logic              class_valid,
  output logic [TAG_W-1:0]  class_tag,
  output logic [SYN_W-1:0]  class_syn,
  output logic              class_uncorrectable,
  output logic [3:0]        class_corrected
);

  // --------------------------------------------------------------------------
  // Port register
  // --------------------------------------------------------------------------

  logic              port_valid_q;
  logic [TAG_W-1:0]  port_tag_q;
  logic [SYN_W-1:0]  port_syn_q;

  // No reset, so that the port drives the flop alone. The class register
  // masks the message while the slice is in reset or in its quiet period.
  always_ff @(posedge clk) begin
    port_valid_q <= phy_syn_valid;
    port_tag_q   <= phy_syn_tag;
    port_syn_q   <= phy_syn;
  end

  assign port_tag = port_tag_q;

  // --------------------------------------------------------------------------
  // Codeword classes
  // --------------------------------------------------------------------------

  // Compared with each column rather than looked up in a table, because a
  // constant table becomes a ROM whose read port takes in the port register.
  function automatic logic is_column(input logic [7:0] syndrome);
    logic found;
    found = 1'b0;
    for (int index = 0; index < 64; index++) begin
      found = found | (syndrome == HSIAO_COLUMNS[8*index +: 8]);
    end
    for (int check = 0; check < 8; check++) begin
      found = found | (syndrome == 8'(1 << check));
    end
    return found;
  endfunction

  logic [7:0] corrected;
  logic [7:0] uncorrectable;
  logic [3:0] corrected_count;

  always_comb begin
    for (int codeword = 0; codeword < 8; codeword++) begin
      corrected[codeword]     = is_column(port_syn_q[8*codeword +: 8]);
      uncorrectable[codeword] = (port_syn_q[8*codeword +: 8] != 8'h00) & ~corrected[codeword];
    end
  end

  always_comb begin
    corrected_count = 4'd0;
    for (int codeword = 0; codeword < 8; codeword++) begin
      corrected_count = corrected_count + 4'(corrected[codeword]);
    end
  end

  // --------------------------------------------------------------------------
  // Class register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      class_valid <= 1'b0;
    end else begin
      class_valid <= port_valid_q & ~drop;
    end
  end

  always_ff @(posedge clk) begin
    class_tag           <= port_tag_q;
    class_syn           <= port_syn_q;
    class_uncorrectable <= |uncorrectable;
    class_corrected     <= corrected_count;
  end

endmodule
