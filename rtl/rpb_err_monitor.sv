// ============================================================================
// rpb_err_monitor.sv
// Channel error counters and in-flight window control
// ============================================================================

module rpb_err_monitor
  import rpb_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // Slice events
  input  logic                evt_decoded,
  input  logic [3:0]          evt_corrected,
  input  logic                evt_uncorrectable,
  input  logic                evt_protocol_error,
  input  logic                evt_syn_done_valid,
  input  logic                evt_syn_done_fail,
  input  logic                evt_ver_done_valid,
  input  logic                evt_ver_done_fail,
  input  logic                log_lost,

  // Error log drops
  input  logic                offer_dropped,
  input  logic                ring_dropped,

  // Settings
  input  logic                config_ready,
  input  logic                monitor_enable,
  input  logic [WIN_W-1:0]    win_init,
  input  logic [WIN_W-1:0]    win_min,
  input  logic [WIN_W-1:0]    win_step,
  input  logic [12:0]         err_hi,
  input  logic [12:0]         err_lo,

  // Status
  output logic [WIN_W-1:0]    window,
  output logic [31:0]         decoded_count,
  output logic [31:0]         corrected_count,
  output logic [31:0]         uncorrectable_count,
  output logic [31:0]         failed_count,
  output logic [31:0]         protocol_count,
  output logic [31:0]         dropped_count
);

  localparam int               PERIOD_W = 12;
  localparam int               SCORE_W  = 13;
  localparam logic [WIN_W-1:0] LIMIT    = WIN_W'(ENTRIES);

  // --------------------------------------------------------------------------
  // Event register
  // --------------------------------------------------------------------------

  logic                decoded_q;
  logic [3:0]          corrected_q;
  logic                uncorrectable_q;
  logic                protocol_q;
  logic [1:0]          failed_q;
  logic [1:0]          dropped_q;
  logic                syn_failed;
  logic                ver_failed;

  assign syn_failed = evt_syn_done_valid & evt_syn_done_fail;
  assign ver_failed = evt_ver_done_valid & evt_ver_done_fail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decoded_q       <= 1'b0;
      corrected_q     <= '0;
      uncorrectable_q <= 1'b0;
      protocol_q      <= 1'b0;
      failed_q        <= '0;
      dropped_q       <= '0;
    end else begin
      decoded_q       <= evt_decoded;
      corrected_q     <= evt_decoded ? evt_corrected : 4'd0;
      uncorrectable_q <= evt_decoded & evt_uncorrectable;
      protocol_q      <= evt_protocol_error;
      failed_q        <= 2'(syn_failed) + 2'(ver_failed);
      dropped_q       <= 2'(log_lost) + 2'(offer_dropped) + 2'(ring_dropped);
    end
  end

  // --------------------------------------------------------------------------
  // Status counters
  // --------------------------------------------------------------------------

  localparam int COUNTERS = 6;

  logic [COUNTERS-1:0][3:0]  increment;
  logic [COUNTERS-1:0][31:0] counts;

  assign increment[0] = 4'(decoded_q);
  assign increment[1] = corrected_q;
  assign increment[2] = 4'(uncorrectable_q);
  assign increment[3] = 4'(failed_q);
  assign increment[4] = 4'(protocol_q);
  assign increment[5] = 4'(dropped_q);

  // Each counter is clocked only when it moves or is reset, and sticks at
  // all ones.
  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic        counter_clk;
    logic [31:0] value_q;
    logic [32:0] sum;

    assign sum           = {1'b0, value_q} + 33'(increment[index]);
    assign counts[index] = value_q;

    rpb_clock_gate u_gate (
      .clk         (clk),
      .enable      (~rst_n | (|increment[index])),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!rst_n) begin
        value_q <= '0;
      end else begin
        value_q <= sum[32] ? '1 : sum[31:0];
      end
    end
  end

  assign decoded_count       = counts[0];
  assign corrected_count     = counts[1];
  assign uncorrectable_count = counts[2];
  assign failed_count        = counts[3];
  assign protocol_count      = counts[4];
  assign dropped_count       = counts[5];

  // --------------------------------------------------------------------------
  // Monitor period
  // --------------------------------------------------------------------------

  logic                active;
  logic [PERIOD_W-1:0] period_q;
  logic [SCORE_W-1:0]  score_q;
  logic [SCORE_W-1:0]  score_next;
  logic                period_end;
  logic                judge_q;
  logic [SCORE_W-1:0]  judged_score_q;

  assign active     = config_ready & monitor_enable;
  assign score_next = score_q + SCORE_W'(uncorrectable_q);
  assign period_end = decoded_q & (&period_q);

  always_ff @(posedge clk) begin
    if (!rst_n || !active) begin
      period_q       <= '0;
      score_q        <= '0;
      judge_q        <= 1'b0;
      judged_score_q <= '0;
    end else begin
      judge_q <= period_end;
      if (decoded_q) begin
        period_q <= period_q + 1'b1;
      end
      if (period_end) begin
        score_q        <= '0;
        judged_score_q <= score_next;
      end else begin
        score_q <= score_next;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Window
  // --------------------------------------------------------------------------

  logic [WIN_W-1:0]    window_q;
  logic [WIN_W-1:0]    initial_window;
  logic [WIN_W-1:0]    floor_window;
  logic [WIN_W-1:0]    halved_window;
  logic [WIN_W:0]      raised_window;
  logic [WIN_W-1:0]    shrunk_window;
  logic [WIN_W-1:0]    grown_window;

  // Settings outside 1 to ENTRIES are clamped, so a floor of 0 or a large
  // initial value can never close the channel or overrun the entry table.
  assign initial_window = (win_init == '0) ? WIN_W'(1) : (win_init > LIMIT) ? LIMIT : win_init;
  assign floor_window   = (win_min == '0) ? WIN_W'(1) : (win_min > LIMIT) ? LIMIT : win_min;
  assign halved_window  = window_q >> 1;
  assign raised_window  = {1'b0, window_q} + {1'b0, win_step};
  assign shrunk_window  = (halved_window < floor_window) ? floor_window : halved_window;
  assign grown_window   = (raised_window > {1'b0, LIMIT}) ? LIMIT : raised_window[WIN_W-1:0];

  // A period that meets both thresholds halves the window.
  always_ff @(posedge clk) begin
    if (!rst_n || !active) begin
      window_q <= initial_window;
    end else if (judge_q) begin
      if (judged_score_q >= err_hi) begin
        window_q <= shrunk_window;
      end else if (judged_score_q <= err_lo) begin
        window_q <= grown_window;
      end
    end
  end

  assign window = window_q;

endmodule
