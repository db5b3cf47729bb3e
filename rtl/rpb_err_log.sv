// ============================================================================
// rpb_err_log.sv
// Error log ring with per-channel holding registers
// ============================================================================

module rpb_err_log
  import rpb_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // Records offered by the slices
  input  logic [CHANNELS-1:0]                   record_valid,
  input  logic [CHANNELS-1:0][TAG_W-1:0]        record_tag,
  input  logic [CHANNELS-1:0][TRY_W-1:0]        record_try,
  input  logic [CHANNELS-1:0][1:0]              record_kind,
  input  logic [CHANNELS-1:0]                   record_failed,
  input  logic [CHANNELS-1:0][SYN_W-1:0]        record_syn,
  input  logic [CHANNELS-1:0][ADDR_FIELD_W-1:0] record_addr,

  // Register access
  input  logic                                  read_request,
  input  logic                                  pop_request,
  output logic [127:0]                          read_data,
  output logic [8:0]                            record_count,

  // Drops
  output logic [CHANNELS-1:0]                   offer_dropped,
  output logic [CHANNELS-1:0]                   ring_dropped
);

  localparam int HOLD_W = 124;
  localparam int ROWS   = 256;

  // --------------------------------------------------------------------------
  // Time stamp
  // --------------------------------------------------------------------------

  logic [15:0]         time_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      time_q <= '0;
    end else begin
      time_q <= time_q + 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Holding registers
  // --------------------------------------------------------------------------

  logic [CHANNELS-1:0]             full_q;
  logic [CHANNELS-1:0]             load;
  logic [CHANNELS-1:0]             grant;
  logic [CHANNELS-1:0][HOLD_W-1:0] held;

  // A record is taken only into an empty register, so one that meets a
  // full register is dropped even when that register is written out at
  // the same edge.
  assign load = record_valid & ~full_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full_q <= '0;
    end else begin
      full_q <= load | (full_q & ~grant);
    end
  end

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_hold
    logic              hold_clk;
    logic [HOLD_W-1:0] record_q;

    rpb_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[channel]),
      .test_enable (scan_en),
      .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      record_q <= {record_failed[channel],
                   record_kind[channel],
                   record_try[channel],
                   record_tag[channel],
                   time_q,
                   record_addr[channel],
                   record_syn[channel]};
    end

    assign held[channel] = record_q;
  end

  // --------------------------------------------------------------------------
  // Round-robin arbiter
  // --------------------------------------------------------------------------

  logic [1:0]          last_q;
  logic [1:0]          candidate;
  logic [1:0]          granted_channel;
  logic [8:0]          count_q;
  logic                ring_full;
  logic                write;

  // Register reads take the SRAMs first, and the waiting record stays in
  // its holding register.
  always_comb begin
    grant           = '0;
    granted_channel = last_q;
    candidate       = '0;
    for (int offset = CHANNELS; offset >= 1; offset--) begin
      candidate = last_q + 2'(offset);
      if (full_q[candidate] && !read_request) begin
        grant            = '0;
        grant[candidate] = 1'b1;
        granted_channel  = candidate;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_q <= 2'(CHANNELS - 1);
    end else if (|grant) begin
      last_q <= granted_channel;
    end
  end

  assign ring_full = (count_q == 9'(ROWS));
  assign write     = (|grant) & ~ring_full;

  // --------------------------------------------------------------------------
  // Ring pointers
  // --------------------------------------------------------------------------

  logic [7:0]          write_pointer_q;
  logic [7:0]          read_pointer_q;
  logic                pop;

  assign pop = pop_request & (count_q != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q         <= '0;
      write_pointer_q <= '0;
      read_pointer_q  <= '0;
    end else begin
      count_q <= count_q + 9'(write) - 9'(pop);
      if (write) begin
        write_pointer_q <= write_pointer_q + 1'b1;
      end
      if (pop) begin
        read_pointer_q <= read_pointer_q + 1'b1;
      end
    end
  end

  assign record_count = count_q;

  // --------------------------------------------------------------------------
  // Drop pulses
  // --------------------------------------------------------------------------

  // Registered here because the monitors sit beside their slices, far from
  // the log.
  logic [CHANNELS-1:0] offer_dropped_q;
  logic [CHANNELS-1:0] ring_dropped_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_dropped_q <= '0;
      ring_dropped_q  <= '0;
    end else begin
      offer_dropped_q <= record_valid & full_q;
      ring_dropped_q  <= ring_full ? grant : '0;
    end
  end

  assign offer_dropped = offer_dropped_q;
  assign ring_dropped  = ring_dropped_q;

  // --------------------------------------------------------------------------
  // SRAM port register
  // --------------------------------------------------------------------------

  logic                sram_enable_q;
  logic                sram_write_q;
  logic [7:0]          sram_address_q;
  logic                read_empty_q;
  logic                data_clk;
  logic [127:0]        sram_data_q;
  logic [HOLD_W-1:0]   selected;

  always_comb begin
    selected = '0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (grant[channel]) begin
        selected = selected | held[channel];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_enable_q  <= 1'b0;
      sram_write_q   <= 1'b0;
      sram_address_q <= '0;
      read_empty_q   <= 1'b1;
    end else begin
      sram_enable_q <= read_request | write;
      sram_write_q  <= write;
      if (read_request) begin
        sram_address_q <= read_pointer_q;
        read_empty_q   <= (count_q == '0);
      end else if (write) begin
        sram_address_q <= write_pointer_q;
      end
    end
  end

  rpb_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // Record fields from bit 125 down: failed, kind, try, channel, tag, time
  // stamp, address, syndromes
  always_ff @(posedge data_clk) begin
    sram_data_q <= {2'b00,
                    selected[123:119],
                    granted_channel,
                    selected[118:0]};
  end

  // --------------------------------------------------------------------------
  // Log SRAMs
  // --------------------------------------------------------------------------

  logic [63:0]         low_read_data;
  logic [63:0]         high_read_data;

  rpb_sram_256x64 u_log_low (
    .clk        (clk),
    .enable     (sram_enable_q),
    .write      (sram_write_q),
    .address    (sram_address_q),
    .write_data (sram_data_q[63:0]),
    .read_data  (low_read_data)
  );

  rpb_sram_256x64 u_log_high (
    .clk        (clk),
    .enable     (sram_enable_q),
    .write      (sram_write_q),
    .address    (sram_address_q),
    .write_data (sram_data_q[127:64]),
    .read_data  (high_read_data)
  );

  assign read_data = read_empty_q ? '0 : {high_read_data, low_read_data};

endmodule
