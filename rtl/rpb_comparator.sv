// ============================================================================
// rpb_comparator.sv
// Read-back port register, verify buffer and beat compare
// ============================================================================

module rpb_comparator
  import rpb_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // PHY read-back port
  input  logic               phy_rd_valid,
  input  logic [RTAG_W-1:0]  phy_rd_tag,
  input  logic               phy_rd_last,
  input  logic [BEAT_W-1:0]  phy_rd_data,

  // Verify buffer load from the replay read
  input  logic               load_first,
  input  logic               load_second,
  input  logic [BEAT_W-1:0]  load_data,

  // Compared beat
  input  logic               drop,
  output logic               beat_valid,
  output logic [RTAG_W-1:0]  beat_tag,
  output logic               beat_last,
  output logic               beat_equal
);

  // --------------------------------------------------------------------------
  // Port register
  // --------------------------------------------------------------------------

  logic               port_valid_q;
  logic [RTAG_W-1:0]  port_tag_q;
  logic               port_last_q;
  logic [BEAT_W-1:0]  port_data_q;

  // No reset, as in the syndrome port register
  always_ff @(posedge clk) begin
    port_valid_q <= phy_rd_valid;
    port_tag_q   <= phy_rd_tag;
    port_last_q  <= phy_rd_last;
    port_data_q  <= phy_rd_data;
  end

  // --------------------------------------------------------------------------
  // Verify buffer
  // --------------------------------------------------------------------------

  logic               first_clk;
  logic               second_clk;
  logic [BEAT_W-1:0]  first_beat_q;
  logic [BEAT_W-1:0]  second_beat_q;

  rpb_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (load_first),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  rpb_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (load_second),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge first_clk) begin
    first_beat_q <= load_data;
  end

  always_ff @(posedge second_clk) begin
    second_beat_q <= load_data;
  end

  // --------------------------------------------------------------------------
  // Compare
  // --------------------------------------------------------------------------

  logic [BEAT_W-1:0] expected;

  assign expected = port_last_q ? second_beat_q : first_beat_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= port_valid_q & ~drop;
    end
  end

  always_ff @(posedge clk) begin
    beat_tag   <= port_tag_q;
    beat_last  <= port_last_q;
    beat_equal <= (port_data_q == expected);
  end

endmodule
