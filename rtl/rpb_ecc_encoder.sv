// ============================================================================
// rpb_ecc_encoder.sv
// Hsiao encoder and codeword register
// ============================================================================

module rpb_ecc_encoder
  import rpb_pkg::*;
(
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 load,
  input  logic [BEAT_W-1:0]    beat,
  output logic [CW_BEAT_W-1:0] codeword
);

  // --------------------------------------------------------------------------
  // Encode
  // --------------------------------------------------------------------------

  logic [CW_BEAT_W-1:0] encoded;

  always_comb begin
    for (int word = 0; word < WORDS; word++) begin
      encoded[72*word +: 64] = beat[64*word +: 64];
      encoded[72*word+64 +: 8] = hsiao_check(beat[64*word +: 64]);
    end
  end

  // --------------------------------------------------------------------------
  // Codeword register
  // --------------------------------------------------------------------------

  logic gated_clk;

  rpb_clock_gate u_codeword_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    codeword <= encoded;
  end

endmodule
