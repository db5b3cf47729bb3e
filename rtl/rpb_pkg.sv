// ============================================================================
// rpb_pkg.sv
// Shared sizes and the (72,64) SEC-DED code
// ============================================================================

package rpb_pkg;

  // Sizes
  localparam int ENTRIES     = 128;
  localparam int TAG_W       = 7;
  localparam int TRY_W       = 2;
  localparam int RTAG_W      = TAG_W + TRY_W;
  localparam int WIN_W       = 8;
  localparam int BEAT_W      = 256;
  localparam int CW_BEAT_W   = 288;
  localparam int CMD_W       = 64;
  localparam int SYN_W       = 64;
  localparam int ADDR_FIELD_W = 32;
  localparam int TIMEOUT_W   = 10;
  localparam int CHANNELS    = 4;

  // Log record kinds
  localparam logic [1:0] KIND_UNCORRECTABLE = 2'd1;
  localparam logic [1:0] KIND_MISMATCH      = 2'd2;
  localparam logic [1:0] KIND_TIMEOUT       = 2'd3;

  // Cycles after a core reset in which PHY returns are dropped
  localparam int QUIET_CYCLES = 192;

  // Slice memories and queues
  localparam int ROW_W        = TAG_W + 1;
  localparam int CHECK_W      = 32;
  localparam int WORDS        = 4;
  localparam int SKID_BEATS   = 4;
  localparam int RECORD_SLOTS = 4;
  localparam int LAST_TRY     = 3;

  // Entry table states; RESENT and VERIFY are both ACTIVE, told apart by
  // the scheduler's own register of the one burst under replay
  typedef enum logic [1:0] {
    ENTRY_FREE   = 2'd0,
    ENTRY_SENT   = 2'd1,
    ENTRY_QUEUED = 2'd2,
    ENTRY_ACTIVE = 2'd3
  } entry_state_t;

  // Column of the parity-check matrix for codeword bit i (0 to 71).
  // Data bits 0 to 55 take the weight-3 bytes in ascending order, data bits
  // 56 to 63 the first eight weight-5 bytes, and check bit j the byte 1 << j.
  function automatic logic [7:0] hsiao_column(input int bit_index);
    int count;
    logic [7:0] column;
    column = 8'h00;
    if (bit_index >= 64) begin
      column = 8'h01 << (bit_index - 64);
    end else begin
      count = 0;
      for (int weight = 3; weight <= 5; weight += 2) begin
        for (int value = 0; value < 256; value++) begin
          if ($countones(value) == weight) begin
            if (count == bit_index) column = value[7:0];
            count++;
          end
        end
      end
    end
    return column;
  endfunction

  // Data columns packed as byte i = column of data bit i
  function automatic logic [511:0] hsiao_data_columns();
    logic [511:0] columns;
    for (int i = 0; i < 64; i++) columns[8*i +: 8] = hsiao_column(i);
    return columns;
  endfunction

  localparam logic [511:0] HSIAO_COLUMNS = hsiao_data_columns();

  // Check byte of a 64-bit data word
  function automatic logic [7:0] hsiao_check(input logic [63:0] data);
    logic [7:0] check;
    check = 8'h00;
    for (int i = 0; i < 64; i++) begin
      if (data[i]) check ^= HSIAO_COLUMNS[8*i +: 8];
    end
    return check;
  endfunction

endpackage
