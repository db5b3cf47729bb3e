// ============================================================================
// rpb_ref_pkg.sv
// Reference model of the replay buffer
// ============================================================================

package rpb_ref_pkg;

  // ==========================================================================
  // Sizes and fixed values
  // ==========================================================================

  localparam int CHANNELS        = 4;
  localparam int MAX_ENTRIES     = 128;
  localparam int MIN_ENTRIES     = 96;
  localparam int TRIES           = 3;
  localparam int PERIOD_BURSTS   = 4096;
  localparam int QUIET_CYCLES    = 192;
  localparam int REPLAY_LATENCY  = 7;
  localparam int SYNDROME_LIMIT  = 180;
  localparam int LOG_DEPTH       = 256;
  localparam int BURST_BYTES     = 64;
  localparam real CLOCK_GHZ      = 1.0625;

  localparam logic [31:0] BLOCK_ID = 32'h5250_4241;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] REG_ID             = 12'h000;
  localparam logic [11:0] REG_CTRL           = 12'h004;
  localparam logic [11:0] REG_WIN_INIT       = 12'h008;
  localparam logic [11:0] REG_WIN_MIN        = 12'h00C;
  localparam logic [11:0] REG_WIN_STEP       = 12'h010;
  localparam logic [11:0] REG_ERR_HI         = 12'h014;
  localparam logic [11:0] REG_ERR_LO         = 12'h018;
  localparam logic [11:0] REG_VERIFY_TIMEOUT = 12'h01C;
  localparam logic [11:0] REG_LOG_STATUS     = 12'h020;
  localparam logic [11:0] REG_LOG_POP        = 12'h024;
  localparam logic [11:0] REG_LOG_DATA0      = 12'h030;

  localparam logic [11:0] REG_WINDOW         = 12'h100;
  localparam logic [11:0] REG_INFLIGHT       = 12'h104;
  localparam logic [11:0] REG_DECODED        = 12'h108;
  localparam logic [11:0] REG_CORRECTED      = 12'h10C;
  localparam logic [11:0] REG_UNCORRECTABLE  = 12'h110;
  localparam logic [11:0] REG_FAILED         = 12'h114;
  localparam logic [11:0] REG_PROTOCOL       = 12'h118;
  localparam logic [11:0] REG_LOG_DROPPED    = 12'h11C;
  localparam int          CHANNEL_STRIDE     = 'h20;

  function automatic logic [11:0] channel_register(input logic [11:0] base, input int channel);
    return base + 12'(CHANNEL_STRIDE * channel);
  endfunction

  // Reset values and writable bits of the configuration registers
  localparam logic [31:0] CTRL_RESET           = 32'h1;
  localparam logic [31:0] WIN_MIN_RESET        = 32'd8;
  localparam logic [31:0] WIN_STEP_RESET       = 32'd8;
  localparam logic [31:0] ERR_HI_RESET         = 32'd64;
  localparam logic [31:0] ERR_LO_RESET         = 32'd4;
  localparam logic [31:0] VERIFY_TIMEOUT_RESET = 32'd320;

  localparam logic [31:0] CTRL_MASK           = 32'h0000_0001;
  localparam logic [31:0] WINDOW_MASK         = 32'h0000_00FF;
  localparam logic [31:0] ERR_MASK            = 32'h0000_1FFF;
  localparam logic [31:0] VERIFY_TIMEOUT_MASK = 32'h0000_03FF;

  // ==========================================================================
  // (72,64) Hsiao SEC-DED code
  // ==========================================================================

  // Column of codeword bit i. Data bits 0 to 55 take the bytes of weight 3 in
  // ascending order, data bits 56 to 63 the lowest eight bytes of weight 5,
  // and check bit j (codeword bit 64 + j) the byte 1 << j.
  function automatic logic [575:0] column_table();
    logic [575:0] table_bits;
    int           rank;
    table_bits = '0;
    rank       = 0;
    for (int weight = 3; weight <= 5; weight += 2) begin
      for (int value = 1; value < 256; value++) begin
        if ($countones(value) == weight && rank < 64) begin
          table_bits[8*rank +: 8] = 8'(value);
          rank++;
        end
      end
    end
    for (int j = 0; j < 8; j++) table_bits[8*(64 + j) +: 8] = 8'(1 << j);
    return table_bits;
  endfunction

  localparam logic [575:0] COLUMNS = column_table();

  function automatic logic [255:0] column_set();
    logic [255:0] members;
    members = '0;
    for (int i = 0; i < 72; i++) members[COLUMNS[8*i +: 8]] = 1'b1;
    return members;
  endfunction

  localparam logic [255:0] IS_COLUMN = column_set();

  function automatic logic [7:0] code_column(input int bit_index);
    return COLUMNS[8*bit_index +: 8];
  endfunction

  function automatic logic [7:0] check_byte(input logic [63:0] data);
    logic [7:0] check;
    check = 8'h00;
    for (int i = 0; i < 64; i++) begin
      if (data[i]) check ^= code_column(i);
    end
    return check;
  endfunction

  // Syndrome of a received codeword, zero for a valid one
  function automatic logic [7:0] codeword_syndrome(input logic [71:0] codeword);
    logic [7:0] syndrome;
    syndrome = 8'h00;
    for (int i = 0; i < 72; i++) begin
      if (codeword[i]) syndrome ^= code_column(i);
    end
    return syndrome;
  endfunction

  // Codeword k of a beat holds data word k and then its check byte
  function automatic logic [287:0] encode_beat(input logic [255:0] beat);
    logic [287:0] codewords;
    for (int k = 0; k < 4; k++) begin
      codewords[72*k +: 64]      = beat[64*k +: 64];
      codewords[72*k + 64 +: 8]  = check_byte(beat[64*k +: 64]);
    end
    return codewords;
  endfunction

  function automatic logic [255:0] beat_data(input logic [287:0] codewords);
    logic [255:0] beat;
    for (int k = 0; k < 4; k++) beat[64*k +: 64] = codewords[72*k +: 64];
    return beat;
  endfunction

  function automatic bit beat_is_valid(input logic [287:0] codewords);
    for (int k = 0; k < 4; k++) begin
      if (codeword_syndrome(codewords[72*k +: 72]) != 8'h00) return 1'b0;
    end
    return 1'b1;
  endfunction

  // ==========================================================================
  // Syndrome classes
  // ==========================================================================

  typedef enum logic [1:0] {
    CLASS_CLEAN         = 2'd0,
    CLASS_CORRECTED     = 2'd1,
    CLASS_UNCORRECTABLE = 2'd2
  } syndrome_class_e;

  function automatic bit is_column(input logic [7:0] syndrome);
    return IS_COLUMN[syndrome];
  endfunction

  function automatic syndrome_class_e codeword_class(input logic [7:0] syndrome);
    if (syndrome == 8'h00) return CLASS_CLEAN;
    if (is_column(syndrome)) return CLASS_CORRECTED;
    return CLASS_UNCORRECTABLE;
  endfunction

  // Syndrome byte j of a burst belongs to codeword j = 4 x beat + k
  function automatic syndrome_class_e burst_class(input logic [63:0] syndromes);
    syndrome_class_e worst;
    worst = CLASS_CLEAN;
    for (int j = 0; j < 8; j++) begin
      syndrome_class_e one;
      one = codeword_class(syndromes[8*j +: 8]);
      if (one == CLASS_UNCORRECTABLE) worst = CLASS_UNCORRECTABLE;
      else if (one == CLASS_CORRECTED && worst == CLASS_CLEAN) worst = CLASS_CORRECTED;
    end
    return worst;
  endfunction

  function automatic int corrected_count(input logic [63:0] syndromes);
    int count;
    count = 0;
    for (int j = 0; j < 8; j++) begin
      if (codeword_class(syndromes[8*j +: 8]) == CLASS_CORRECTED) count++;
    end
    return count;
  endfunction

  // ==========================================================================
  // Syndrome generation for the PHY model
  // ==========================================================================

  function automatic logic [7:0] random_column();
    return code_column(int'($urandom_range(71, 0)));
  endfunction

  // Every column has odd weight, so any nonzero byte of even weight is a
  // double error. Odd-weight bytes outside the matrix are also taken so that
  // the decoder sees every kind of miss.
  function automatic logic [7:0] random_uncorrectable();
    logic [7:0] value;
    do begin
      value = 8'($urandom_range(255, 1));
    end while (is_column(value));
    return value;
  endfunction

  // Syndromes with exactly `count` corrected codewords and no other errors
  function automatic logic [63:0] corrected_syndromes(input int count);
    logic [63:0] syndromes;
    logic [7:0]  chosen;
    int          position;
    syndromes = 64'h0;
    chosen    = 8'h00;
    for (int placed = 0; placed < count && placed < 8; placed++) begin
      do begin
        position = int'($urandom_range(7, 0));
      end while (chosen[position]);
      chosen[position]            = 1'b1;
      syndromes[8*position +: 8] = random_column();
    end
    return syndromes;
  endfunction

  // Syndromes with `count` uncorrectable codewords and the rest clean
  function automatic logic [63:0] uncorrectable_syndromes(input int count);
    logic [63:0] syndromes;
    logic [7:0]  chosen;
    int          position;
    syndromes = 64'h0;
    chosen    = 8'h00;
    for (int placed = 0; placed < count && placed < 8; placed++) begin
      do begin
        position = int'($urandom_range(7, 0));
      end while (chosen[position]);
      chosen[position]            = 1'b1;
      syndromes[8*position +: 8] = random_uncorrectable();
    end
    return syndromes;
  endfunction

  // ==========================================================================
  // Entry life cycle and replay decision
  // ==========================================================================

  typedef enum logic [2:0] {
    ENTRY_FREE   = 3'd0,
    ENTRY_SENT   = 3'd1,
    ENTRY_QUEUED = 3'd2,
    ENTRY_RESENT = 3'd3,
    ENTRY_VERIFY = 3'd4
  } entry_state_e;

  typedef enum logic [1:0] {
    VERIFY_MATCH    = 2'd0,
    VERIFY_MISMATCH = 2'd1,
    VERIFY_TIMEOUT  = 2'd2
  } verify_result_e;

  localparam logic [1:0] KIND_UNCORRECTABLE = 2'd1;
  localparam logic [1:0] KIND_MISMATCH      = 2'd2;
  localparam logic [1:0] KIND_TIMEOUT       = 2'd3;

  // Outcome of one message for one entry
  typedef struct packed {
    entry_state_e next_state;
    logic         accepted;
    logic         done;
    logic         failed;
    logic         requeue;
    logic         verify_request;
    logic         log_record;
    logic [1:0]   log_kind;
  } outcome_t;

  // Revision B also replays a first transmission that returns two or more
  // corrected codewords. After a replay the verify-read decides in both
  // revisions.
  function automatic bit replay_needed(input syndrome_class_e cls, input int corrected,
                                       input int tries, input bit revision_b);
    if (cls == CLASS_UNCORRECTABLE) return 1'b1;
    if (revision_b && tries == 0 && corrected >= 2) return 1'b1;
    return 1'b0;
  endfunction

  function automatic outcome_t on_syndromes(input entry_state_e state, input int tries,
                                            input logic [63:0] syndromes, input bit revision_b);
    outcome_t        outcome;
    syndrome_class_e cls;
    outcome            = '0;
    outcome.next_state = state;
    cls                = burst_class(syndromes);
    if (state != ENTRY_SENT && state != ENTRY_RESENT) return outcome;
    outcome.accepted = 1'b1;
    if (cls == CLASS_UNCORRECTABLE) begin
      outcome.log_record = 1'b1;
      outcome.log_kind   = KIND_UNCORRECTABLE;
    end
    if (replay_needed(cls, corrected_count(syndromes), tries, revision_b)) begin
      if (tries >= TRIES) begin
        outcome.next_state = ENTRY_FREE;
        outcome.done       = 1'b1;
        outcome.failed     = 1'b1;
      end else begin
        outcome.next_state = ENTRY_QUEUED;
        outcome.requeue      = 1'b1;
      end
    end else if (state == ENTRY_SENT) begin
      outcome.next_state = ENTRY_FREE;
      outcome.done       = 1'b1;
    end else begin
      outcome.next_state     = ENTRY_VERIFY;
      outcome.verify_request = 1'b1;
    end
    return outcome;
  endfunction

  function automatic outcome_t on_verify(input entry_state_e state, input int tries,
                                         input verify_result_e result);
    outcome_t outcome;
    outcome            = '0;
    outcome.next_state = state;
    if (state != ENTRY_VERIFY) return outcome;
    outcome.accepted = 1'b1;
    if (result == VERIFY_MATCH) begin
      outcome.next_state = ENTRY_FREE;
      outcome.done       = 1'b1;
      return outcome;
    end
    outcome.log_record = 1'b1;
    outcome.log_kind   = (result == VERIFY_MISMATCH) ? KIND_MISMATCH : KIND_TIMEOUT;
    if (tries >= TRIES) begin
      outcome.next_state = ENTRY_FREE;
      outcome.done       = 1'b1;
      outcome.failed     = 1'b1;
    end else begin
      outcome.next_state = ENTRY_QUEUED;
      outcome.requeue      = 1'b1;
    end
    return outcome;
  endfunction

  // Verify-read tag: entry in [6:0], try number in [8:7]
  function automatic logic [8:0] verify_tag(input int entry, input int tries);
    return {2'(tries), 7'(entry)};
  endfunction

  // ==========================================================================
  // Error-rate monitor
  // ==========================================================================

  function automatic int window_floor(input int win_min);
    return (win_min < 1) ? 1 : win_min;
  endfunction

  // Window after a period of PERIOD_BURSTS decoded bursts
  function automatic int next_window(input int window, input int uncorrectable,
                                     input int win_min, input int win_step,
                                     input int err_hi, input int err_lo, input int entries);
    int result;
    result = window;
    if (uncorrectable >= err_hi) begin
      result = window / 2;
      if (result < window_floor(win_min)) result = window_floor(win_min);
    end else if (uncorrectable <= err_lo) begin
      result = window + win_step;
      if (result > entries) result = entries;
    end
    if (result < 1) result = 1;
    return result;
  endfunction

  // Throughput of bursts accepted on all channels over a number of cycles
  function automatic real throughput_gbps(input longint bursts, input longint cycles);
    if (cycles <= 0) return 0.0;
    return real'(bursts) * real'(BURST_BYTES) * CLOCK_GHZ / real'(cycles);
  endfunction

  // ==========================================================================
  // Error log record
  // ==========================================================================

  typedef struct packed {
    logic [1:0]  reserved;
    logic        failed;
    logic [1:0]  kind;
    logic [1:0]  try_number;
    logic [1:0]  channel;
    logic [6:0]  tag;
    logic [15:0] stamp;
    logic [31:0] address;
    logic [63:0] syndromes;
  } log_record_t;

  function automatic log_record_t make_record(input int channel, input int tag, input int tries,
                                              input logic [1:0] kind, input bit failed,
                                              input logic [63:0] syndromes,
                                              input logic [31:0] address);
    log_record_t record;
    record            = '0;
    record.failed     = failed;
    record.kind       = kind;
    record.try_number = 2'(tries);
    record.channel    = 2'(channel);
    record.tag        = 7'(tag);
    record.address    = address;
    record.syndromes  = (kind == KIND_UNCORRECTABLE) ? syndromes : 64'h0;
    return record;
  endfunction

  // Every field but the time stamp, which depends on arbitration
  function automatic bit same_record(input log_record_t left, input log_record_t right);
    log_record_t a;
    log_record_t b;
    a       = left;
    b       = right;
    a.stamp = 16'h0;
    b.stamp = 16'h0;
    return a == b;
  endfunction

  function automatic string record_text(input log_record_t record);
    return $sformatf("ch%0d tag %0d try %0d kind %0d failed %0d addr %08h syn %016h",
                     record.channel, record.tag, record.try_number, record.kind,
                     record.failed, record.address, record.syndromes);
  endfunction

endpackage
