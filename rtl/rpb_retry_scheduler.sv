// ============================================================================
// rpb_retry_scheduler.sv
// Replay queue, replay and verify decisions, reports
// ============================================================================

module rpb_retry_scheduler
  import rpb_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [TIMEOUT_W-1:0]     cfg_verify_timeout,

  // Syndrome lane
  input  logic [TAG_W-1:0]         syn_port_tag,
  input  logic                     class_valid,
  input  logic [TAG_W-1:0]         class_tag,
  input  logic [SYN_W-1:0]         class_syn,
  input  logic                     class_uncorrectable,
  input  logic [3:0]               class_corrected,
  input  logic                     class_sent,
  output logic                     returns_dropped,

  // Verify lane
  input  logic                     beat_valid,
  input  logic [RTAG_W-1:0]        beat_tag,
  input  logic                     beat_last,
  input  logic                     beat_equal,

  // Ingress state
  input  logic                     room_now,
  input  logic                     room_next,
  input  logic                     burst_open,
  input  logic                     hold_longer,

  // Replay control
  output logic                     replay_start,
  output logic [TAG_W-1:0]         replay_entry,
  output logic                     replay_second,
  output logic                     capture_command,
  output logic                     replay_beat_first,
  output logic                     replay_beat_second,
  output logic                     block_first,
  output logic                     block_second,
  output logic [TAG_W-1:0]         active_tag,

  // Entry table writes
  output logic                     result_write,
  output logic [TAG_W-1:0]         result_tag,
  output entry_state_t             result_state,
  output logic                     event_write,
  output logic [TAG_W-1:0]         event_tag,
  output entry_state_t             event_state,

  // Commands and log addresses
  input  logic [CMD_W-1:0]         held_command,
  output logic                     record_request,
  output logic [TAG_W-1:0]         record_tag,
  input  logic                     record_grant,
  input  logic [ADDR_FIELD_W-1:0]  record_address,

  // Partition ports
  output logic                     ing_hold,
  output logic                     sch_req_valid,
  output logic                     sch_req_verify,
  output logic [RTAG_W-1:0]        sch_req_tag,
  output logic [CMD_W-1:0]         sch_req_cmd,
  output logic                     evt_syn_done_valid,
  output logic [TAG_W-1:0]         evt_syn_done_tag,
  output logic                     evt_syn_done_fail,
  output logic                     evt_ver_done_valid,
  output logic [TAG_W-1:0]         evt_ver_done_tag,
  output logic                     evt_ver_done_fail,
  output logic                     evt_decoded,
  output logic [3:0]               evt_corrected,
  output logic                     evt_uncorrectable,
  output logic                     evt_protocol_error,
  output logic                     log_valid,
  output logic [TAG_W-1:0]         log_tag,
  output logic [TRY_W-1:0]         log_try,
  output logic [1:0]               log_kind,
  output logic                     log_failed,
  output logic [SYN_W-1:0]         log_syn,
  output logic [ADDR_FIELD_W-1:0]  log_addr,
  output logic                     log_lost
);

  localparam int QUIET_W = 8;
  localparam int TIMER_W = TIMEOUT_W + 1;
  localparam int COUNT_W = TAG_W + 1;

  typedef enum logic [1:0] {
    PHASE_PENDING = 2'd0,
    PHASE_RESENT  = 2'd1,
    PHASE_VERIFY  = 2'd2
  } phase_t;

  // --------------------------------------------------------------------------
  // Quiet period after reset
  // --------------------------------------------------------------------------

  // Returns captured at the release edge and the next 191 edges are dropped,
  // and the ingress stays held for the same 192 cycles, so that syndromes of
  // bursts sent before the reset cannot retire bursts sent after it.
  logic               quiet_clk;
  logic [QUIET_W-1:0] quiet_count_q;
  logic               quiet;

  assign quiet = (quiet_count_q != '0);

  rpb_clock_gate u_quiet_gate (
    .clk         (clk),
    .enable      (quiet | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (quiet_clk)
  );

  always_ff @(posedge quiet_clk) begin
    if (!rst_n) begin
      quiet_count_q <= QUIET_W'(QUIET_CYCLES);
    end else begin
      quiet_count_q <= quiet_count_q - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      returns_dropped <= 1'b1;
    end else begin
      returns_dropped <= quiet;
    end
  end

  // --------------------------------------------------------------------------
  // Replay history
  // --------------------------------------------------------------------------

  // A replay started at edge D reads the data SRAMs at D+1 and D+2 and puts
  // its beats in the PHY output register at D+3 and D+4.
  logic started1_q;
  logic started2_q;
  logic started3_q;
  logic started4_q;
  logic window_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started1_q <= 1'b0;
      started2_q <= 1'b0;
      started3_q <= 1'b0;
      started4_q <= 1'b0;
    end else begin
      started1_q <= replay_start;
      started2_q <= started1_q;
      started3_q <= started2_q;
      started4_q <= started3_q;
    end
  end

  assign window_busy        = started1_q | started2_q | started3_q | started4_q;
  assign replay_second      = started1_q;
  assign capture_command    = started2_q;
  assign replay_beat_first  = started3_q;
  assign replay_beat_second = started4_q;
  assign block_first        = replay_start | started1_q;
  assign block_second       = replay_start | window_busy;

  // --------------------------------------------------------------------------
  // Burst under replay
  // --------------------------------------------------------------------------

  logic              active_valid_q;
  phase_t            active_phase_q;
  logic [TAG_W-1:0]  active_tag_q;
  logic [TRY_W-1:0]  active_try_q;
  logic              active_resent;
  logic              active_verify;
  logic              active_last_try;

  assign active_tag      = active_tag_q;
  assign active_resent   = active_valid_q & (active_phase_q == PHASE_RESENT);
  assign active_verify   = active_valid_q & (active_phase_q == PHASE_VERIFY);
  assign active_last_try = (active_try_q == TRY_W'(LAST_TRY));

  // --------------------------------------------------------------------------
  // Syndrome lane
  // --------------------------------------------------------------------------

  // A message whose tag equals the one decided just before it read the
  // entry table ahead of that decision's write, so it is dropped when that
  // decision took a first transmission.
  logic same_as_previous_q;
  logic matches_active_q;
  logic previous_first_q;

  always_ff @(posedge clk) begin
    same_as_previous_q <= class_valid & (syn_port_tag == class_tag);
    matches_active_q   <= (syn_port_tag == active_tag_q);
  end

  logic              syn_first;
  logic              syn_retry;
  logic              syn_taken;
  logic              syn_drop;
  logic              needs_replay;
  logic              exhausted;
  logic              syn_retire;
  logic              syn_verify;
  logic              syn_fail;
  logic              syn_again;
  logic              queue_empty;
  logic              direct;
  logic              direct_now;
  logic              defer;
  logic              push_result;
  logic [TRY_W-1:0]  done_try;
  logic [TRY_W-1:0]  next_try;

  assign syn_first    = class_valid & class_sent & ~(same_as_previous_q & previous_first_q);
  assign syn_retry    = class_valid & matches_active_q & active_resent & ~window_busy;
  assign syn_taken    = syn_first | syn_retry;
  assign syn_drop     = class_valid & ~syn_taken;
  assign needs_replay = class_uncorrectable;
  assign exhausted    = syn_retry & active_last_try;
  assign syn_retire   = syn_first & ~needs_replay;
  assign syn_verify   = syn_retry & ~needs_replay;
  assign syn_fail     = syn_taken & needs_replay & exhausted;
  assign syn_again    = syn_taken & needs_replay & ~exhausted;
  assign done_try     = syn_first ? '0 : active_try_q;
  assign next_try     = done_try + 1'b1;

  // A replay goes straight from the decision when nothing waits before it.
  // If beat 1 of an ingress burst is due in the codeword register at that
  // edge, the start moves to the spare edge.
  assign direct      = syn_again & queue_empty & (~active_valid_q | syn_retry) & ~window_busy
                     & (burst_open ? room_next : room_now);
  assign direct_now  = direct & ~burst_open;
  assign defer       = direct & burst_open;
  assign push_result = syn_again & ~direct;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_first_q <= 1'b0;
    end else begin
      previous_first_q <= syn_first;
    end
  end

  // --------------------------------------------------------------------------
  // Verify lane
  // --------------------------------------------------------------------------

  logic                timer_clk;
  logic [TIMER_W-1:0]  timer_q;
  logic [TIMEOUT_W-1:0] timeout_q;
  logic                first_seen_q;
  logic                first_equal_q;
  logic                beat_for_active;
  logic                take_first;
  logic                take_second;
  logic                beat_drop;
  logic                timed_out;
  logic                matched;
  logic                mismatched;
  logic                verify_end;
  logic                verify_fail;
  logic                push_verify;
  logic                timer_run;

  always_ff @(posedge clk) begin
    timeout_q <= cfg_verify_timeout;
  end

  assign beat_for_active = beat_valid & (beat_tag == {active_try_q, active_tag_q});
  assign take_first      = beat_for_active & active_verify & ~first_seen_q & ~beat_last;
  assign take_second     = beat_for_active & active_verify & first_seen_q & beat_last;
  assign beat_drop       = beat_valid & ~take_first & ~take_second;
  assign timed_out       = active_verify & ~first_seen_q & (timer_q == '0) & ~take_first;
  assign matched         = take_second & first_equal_q & beat_equal;
  assign mismatched      = take_second & ~(first_equal_q & beat_equal);
  assign verify_end      = matched | mismatched | timed_out;
  assign verify_fail     = (mismatched | timed_out) & active_last_try;
  assign push_verify     = (mismatched | timed_out) & ~active_last_try;
  assign timer_run       = active_verify & ~first_seen_q & (timer_q != '0);

  // The timer starts at the decision, one edge before the request is
  // loaded at edge Q, and reaches zero in time for a first beat sampled at
  // Q + timeout, which is the last beat still in time.
  rpb_clock_gate u_timer_gate (
    .clk         (clk),
    .enable      (syn_verify | timer_run),
    .test_enable (scan_en),
    .gated_clk   (timer_clk)
  );

  always_ff @(posedge timer_clk) begin
    if (syn_verify) begin
      timer_q <= TIMER_W'(timeout_q) + TIMER_W'(2);
    end else begin
      timer_q <= timer_q - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_seen_q <= 1'b0;
    end else if (syn_verify) begin
      first_seen_q <= 1'b0;
    end else if (take_first) begin
      first_seen_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (syn_verify) begin
      first_equal_q <= 1'b0;
    end else if (take_first) begin
      first_equal_q <= beat_equal;
    end
  end

  // --------------------------------------------------------------------------
  // Replay queue
  // --------------------------------------------------------------------------

  // Bursts wait in arrival order. The head register is loaded from the
  // store, and both lanes can queue a burst in one cycle, syndrome lane
  // first. A burst that may still start straight away is written into the
  // free row all the same, and only the pointer waits for the start
  // decision, so that the store's enables do not.
  logic              head_valid_q;
  logic [TAG_W-1:0]  head_tag_q;
  logic [TRY_W-1:0]  head_try_q;
  logic              head_start;
  logic              head_load;
  logic              pending_start;

  logic              store_clk;
  logic [TAG_W-1:0]  store_tag_q [ENTRIES];
  logic [TRY_W-1:0]  store_try_q [ENTRIES];
  logic [TAG_W-1:0]  write_ptr_q;
  logic [TAG_W-1:0]  read_ptr_q;
  logic [COUNT_W-1:0] stored_q;
  logic [TAG_W-1:0]  write_ptr_next;
  logic              push_first;
  logic              push_second;
  logic              store_write;
  logic [TAG_W-1:0]  first_tag;
  logic [TRY_W-1:0]  first_try;

  function automatic logic [TAG_W-1:0] advance(input logic [TAG_W-1:0] pointer);
    if (int'(pointer) == ENTRIES - 1) begin
      return '0;
    end
    return pointer + 1'b1;
  endfunction

  assign queue_empty    = ~head_valid_q & (stored_q == '0);
  assign head_start     = head_valid_q & ~active_valid_q & ~window_busy & room_now & ~burst_open;
  assign head_load      = (~head_valid_q | head_start) & (stored_q != '0);
  assign push_first     = push_result | push_verify;
  assign push_second    = push_result & push_verify;
  assign store_write    = syn_again | push_verify;
  assign first_tag      = syn_again ? class_tag : active_tag_q;
  assign first_try      = syn_again ? done_try : active_try_q;
  assign write_ptr_next = advance(write_ptr_q);

  rpb_clock_gate u_store_gate (
    .clk         (clk),
    .enable      (store_write),
    .test_enable (scan_en),
    .gated_clk   (store_clk)
  );

  always_ff @(posedge store_clk) begin
    for (int slot = 0; slot < ENTRIES; slot++) begin
      if (int'(write_ptr_q) == slot) begin
        store_tag_q[slot] <= first_tag;
        store_try_q[slot] <= first_try;
      end else if (syn_again && push_verify && int'(write_ptr_next) == slot) begin
        store_tag_q[slot] <= active_tag_q;
        store_try_q[slot] <= active_try_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q  <= '0;
      read_ptr_q   <= '0;
      stored_q     <= '0;
      head_valid_q <= 1'b0;
    end else begin
      if (push_second) begin
        write_ptr_q <= advance(write_ptr_next);
      end else if (push_first) begin
        write_ptr_q <= write_ptr_next;
      end
      if (head_load) begin
        read_ptr_q <= advance(read_ptr_q);
      end
      stored_q     <= stored_q + COUNT_W'(push_first) + COUNT_W'(push_second) - COUNT_W'(head_load);
      head_valid_q <= head_load | (head_valid_q & ~head_start);
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_tag_q <= store_tag_q[read_ptr_q];
      head_try_q <= store_try_q[read_ptr_q];
    end
  end

  // --------------------------------------------------------------------------
  // Replay start
  // --------------------------------------------------------------------------

  logic [TRY_W-1:0] start_try;

  assign pending_start = active_valid_q & (active_phase_q == PHASE_PENDING);
  assign replay_start  = direct_now | head_start | pending_start;

  always_comb begin
    if (pending_start) begin
      replay_entry = active_tag_q;
      start_try    = active_try_q;
    end else if (direct_now) begin
      replay_entry = class_tag;
      start_try    = next_try;
    end else begin
      replay_entry = head_tag_q;
      start_try    = head_try_q + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_valid_q <= 1'b0;
    end else if (replay_start || defer) begin
      active_valid_q <= 1'b1;
    end else if ((syn_retry && needs_replay) || verify_end) begin
      active_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_phase_q <= PHASE_PENDING;
      active_tag_q   <= '0;
      active_try_q   <= '0;
    end else if (replay_start) begin
      active_phase_q <= PHASE_RESENT;
      active_tag_q   <= replay_entry;
      active_try_q   <= start_try;
    end else if (defer) begin
      active_phase_q <= PHASE_PENDING;
      active_tag_q   <= class_tag;
      active_try_q   <= next_try;
    end else if (syn_verify) begin
      active_phase_q <= PHASE_VERIFY;
    end
  end

  // --------------------------------------------------------------------------
  // Entry table writes
  // --------------------------------------------------------------------------

  assign result_write = syn_retire | syn_fail | syn_again;
  assign result_tag   = class_tag;
  assign event_write  = head_start | verify_end;
  assign event_tag    = head_start ? head_tag_q : active_tag_q;

  always_comb begin
    if (syn_retire || syn_fail) begin
      result_state = ENTRY_FREE;
    end else if (direct) begin
      result_state = ENTRY_ACTIVE;
    end else begin
      result_state = ENTRY_QUEUED;
    end
  end

  always_comb begin
    if (head_start) begin
      event_state = ENTRY_ACTIVE;
    end else if (push_verify) begin
      event_state = ENTRY_QUEUED;
    end else begin
      event_state = ENTRY_FREE;
    end
  end

  // --------------------------------------------------------------------------
  // Ingress hold
  // --------------------------------------------------------------------------

  // Loaded high from the start edge D to D+3, and at D+4 only when the
  // slice asks for it. The top sees the hold one edge later and drops ready
  // one edge after that, so the last burst it admits reaches the slice at D+5
  // and the next one at D+10, or at D+11 after the fifth cycle.
  logic hold_window;

  assign hold_window = replay_start | started1_q | started2_q | started3_q | (started4_q & hold_longer);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ing_hold <= 1'b1;
    end else begin
      ing_hold <= quiet | hold_window;
    end
  end

  // --------------------------------------------------------------------------
  // Scheduler requests
  // --------------------------------------------------------------------------

  logic verify_request_q;
  logic request_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      verify_request_q <= 1'b0;
      sch_req_valid    <= 1'b0;
    end else begin
      verify_request_q <= syn_verify;
      sch_req_valid    <= started3_q | verify_request_q;
    end
  end

  rpb_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (started3_q | verify_request_q | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (!rst_n) begin
      sch_req_verify <= 1'b0;
      sch_req_tag    <= '0;
    end else begin
      sch_req_verify <= verify_request_q;
      sch_req_tag    <= {active_try_q, active_tag_q};
    end
  end

  always_ff @(posedge request_clk) begin
    sch_req_cmd <= held_command;
  end

  // --------------------------------------------------------------------------
  // Events
  // --------------------------------------------------------------------------

  logic              syn_done_q;
  logic [TAG_W-1:0]  syn_done_tag_q;
  logic              syn_fail_q;
  logic              decoded_q;
  logic [3:0]        corrected_q;
  logic              uncorrectable_q;
  logic              syn_drop_q;
  logic              ver_done_q;
  logic [TAG_W-1:0]  ver_done_tag_q;
  logic              ver_fail_q;
  logic              beat_drop_q;
  logic [3:0]        drops_waiting_q;
  logic [4:0]        drops_total;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      syn_done_q      <= 1'b0;
      decoded_q       <= 1'b0;
      uncorrectable_q <= 1'b0;
      syn_drop_q      <= 1'b0;
      ver_done_q      <= 1'b0;
      beat_drop_q     <= 1'b0;
    end else begin
      syn_done_q      <= syn_retire | syn_fail;
      decoded_q       <= syn_taken;
      uncorrectable_q <= syn_taken & class_uncorrectable;
      syn_drop_q      <= syn_drop;
      ver_done_q      <= matched | verify_fail;
      beat_drop_q     <= beat_drop;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      syn_done_tag_q <= '0;
      syn_fail_q     <= 1'b0;
      corrected_q    <= 4'd0;
      ver_done_tag_q <= '0;
      ver_fail_q     <= 1'b0;
    end else begin
      syn_done_tag_q <= class_tag;
      syn_fail_q     <= syn_fail;
      corrected_q    <= syn_taken ? class_corrected : 4'd0;
      ver_done_tag_q <= active_tag_q;
      ver_fail_q     <= verify_fail;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_syn_done_valid <= 1'b0;
      evt_ver_done_valid <= 1'b0;
      evt_decoded        <= 1'b0;
      evt_corrected      <= 4'd0;
      evt_uncorrectable  <= 1'b0;
    end else begin
      evt_syn_done_valid <= syn_done_q;
      evt_ver_done_valid <= ver_done_q;
      evt_decoded        <= decoded_q;
      evt_corrected      <= corrected_q;
      evt_uncorrectable  <= uncorrectable_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_syn_done_tag  <= '0;
      evt_syn_done_fail <= 1'b0;
      evt_ver_done_tag  <= '0;
      evt_ver_done_fail <= 1'b0;
    end else begin
      evt_syn_done_tag  <= syn_done_tag_q;
      evt_syn_done_fail <= syn_fail_q;
      evt_ver_done_tag  <= ver_done_tag_q;
      evt_ver_done_fail <= ver_fail_q;
    end
  end

  // A dropped syndrome and a dropped read-back beat can fall in one cycle,
  // and the port reports one per cycle, so the second waits in a counter.
  assign drops_total = 5'(drops_waiting_q) + 5'(syn_drop_q) + 5'(beat_drop_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drops_waiting_q    <= 4'd0;
      evt_protocol_error <= 1'b0;
    end else begin
      evt_protocol_error <= (drops_total != 5'd0);
      if (drops_total == 5'd0) begin
        drops_waiting_q <= 4'd0;
      end else if (drops_total > 5'd16) begin
        drops_waiting_q <= 4'd15;
      end else begin
        drops_waiting_q <= 4'(drops_total - 5'd1);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Records of the burst under replay
  // --------------------------------------------------------------------------

  logic                     own_load;
  logic                     own_clk;
  logic                     own_valid_q;
  logic [1:0]               own_kind_q;
  logic                     own_failed_q;
  logic [TAG_W-1:0]         own_tag_q;
  logic [TRY_W-1:0]         own_try_q;
  logic [SYN_W-1:0]         own_syn_q;
  logic [ADDR_FIELD_W-1:0]  own_addr_q;
  logic                     own_offer;

  assign own_load = (syn_retry & class_uncorrectable) | mismatched | timed_out;

  rpb_clock_gate u_own_gate (
    .clk         (clk),
    .enable      (own_load),
    .test_enable (scan_en),
    .gated_clk   (own_clk)
  );

  always_ff @(posedge own_clk) begin
    own_tag_q    <= active_tag_q;
    own_try_q    <= active_try_q;
    own_addr_q   <= held_command[ADDR_FIELD_W-1:0];
    own_failed_q <= exhausted | verify_fail;
    if (syn_retry) begin
      own_kind_q <= KIND_UNCORRECTABLE;
      own_syn_q  <= class_syn;
    end else begin
      own_kind_q <= mismatched ? KIND_MISMATCH : KIND_TIMEOUT;
      own_syn_q  <= '0;
    end
  end

  // --------------------------------------------------------------------------
  // Records of first transmissions
  // --------------------------------------------------------------------------

  // These records read their address field from the command SRAM when the
  // port is free. A read granted at edge X returns at X+2 and the record is
  // offered at X+3.
  localparam int SLOT_W = 2;

  logic                     record_push;
  logic                     record_accept;
  logic [SLOT_W-1:0]        record_write_q;
  logic [SLOT_W-1:0]        record_issue_q;
  logic [SLOT_W-1:0]        record_pop_q;
  logic [SLOT_W:0]          record_count_q;
  logic [SLOT_W:0]          record_waiting_q;
  logic [RECORD_SLOTS-1:0][TAG_W-1:0] record_tags;
  logic [RECORD_SLOTS-1:0][SYN_W-1:0] record_syns;
  logic                     returned1_q;
  logic                     returned2_q;
  logic                     returned3_q;

  assign record_push    = syn_first & class_uncorrectable;
  assign record_accept  = record_push & ((int'(record_count_q) < RECORD_SLOTS) | returned3_q);
  assign record_request = (record_waiting_q != '0) & ~own_valid_q;
  assign record_tag     = record_tags[record_issue_q];

  for (genvar slot = 0; slot < RECORD_SLOTS; slot++) begin : g_record
    logic slot_clk;

    rpb_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (record_accept & (record_write_q == SLOT_W'(slot))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    logic [TAG_W-1:0] tag_q;
    logic [SYN_W-1:0] syn_q;

    always_ff @(posedge slot_clk) begin
      tag_q <= class_tag;
      syn_q <= class_syn;
    end

    assign record_tags[slot] = tag_q;
    assign record_syns[slot] = syn_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_write_q   <= '0;
      record_issue_q   <= '0;
      record_pop_q     <= '0;
      record_count_q   <= '0;
      record_waiting_q <= '0;
      returned1_q      <= 1'b0;
      returned2_q      <= 1'b0;
      returned3_q      <= 1'b0;
      log_lost         <= 1'b0;
    end else begin
      if (record_accept) begin
        record_write_q <= record_write_q + 1'b1;
      end
      if (record_grant) begin
        record_issue_q <= record_issue_q + 1'b1;
      end
      if (returned3_q) begin
        record_pop_q <= record_pop_q + 1'b1;
      end
      record_count_q   <= record_count_q + (SLOT_W+1)'(record_accept) - (SLOT_W+1)'(returned3_q);
      record_waiting_q <= record_waiting_q + (SLOT_W+1)'(record_accept) - (SLOT_W+1)'(record_grant);
      returned1_q      <= record_grant;
      returned2_q      <= returned1_q;
      returned3_q      <= returned2_q;
      log_lost         <= record_push & ~record_accept;
    end
  end

  // --------------------------------------------------------------------------
  // Log output
  // --------------------------------------------------------------------------

  // A returning address read has the register first, because the SRAM
  // output is not held for it. While a record of the burst under replay
  // waits, no new address read is requested.
  logic log_clk;

  assign own_offer = own_valid_q & ~returned3_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own_valid_q <= 1'b0;
      log_valid   <= 1'b0;
    end else begin
      own_valid_q <= own_load | (own_valid_q & ~own_offer);
      log_valid   <= returned3_q | own_valid_q;
    end
  end

  rpb_clock_gate u_log_gate (
    .clk         (clk),
    .enable      (returned3_q | own_valid_q | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (log_clk)
  );

  always_ff @(posedge log_clk) begin
    if (!rst_n) begin
      log_tag    <= '0;
      log_try    <= '0;
      log_kind   <= '0;
      log_failed <= 1'b0;
    end else if (returned3_q) begin
      log_tag    <= record_tags[record_pop_q];
      log_try    <= '0;
      log_kind   <= KIND_UNCORRECTABLE;
      log_failed <= 1'b0;
    end else begin
      log_tag    <= own_tag_q;
      log_try    <= own_try_q;
      log_kind   <= own_kind_q;
      log_failed <= own_failed_q;
    end
  end

  always_ff @(posedge log_clk) begin
    if (returned3_q) begin
      log_syn  <= record_syns[record_pop_q];
      log_addr <= record_address;
    end else begin
      log_syn  <= own_syn_q;
      log_addr <= own_addr_q;
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // Simulation can start from random state, the reset path included, so the
  // assertions are judged only after the reset has been sampled low at three
  // edges in a row. The flag exists for the assertions alone.
  logic [1:0] reset_edges_q = 2'd0;
  logic       checked;

  always_ff @(posedge clk) begin
    if (reset_edges_q != 2'd3) begin
      reset_edges_q <= rst_n ? 2'd0 : reset_edges_q + 1'b1;
    end
  end

  assign checked = rst_n & (reset_edges_q == 2'd3);

  a_spare_edge_clear: assert property (@(posedge clk) disable iff (!checked)
    !pending_start || (room_now && !burst_open && !window_busy));

  a_start_alone: assert property (@(posedge clk) disable iff (!checked)
    !(replay_start && window_busy));

  a_store_bound: assert property (@(posedge clk) disable iff (!checked)
    int'(stored_q) + int'(push_first) + int'(push_second) <= ENTRIES);

  a_second_push_queued: assert property (@(posedge clk) disable iff (!checked)
    !(syn_again && push_verify && direct));

  a_own_record_kept: assert property (@(posedge clk) disable iff (!checked)
    !(own_load && own_valid_q));

  a_single_start: assert property (@(posedge clk) disable iff (!checked)
    $onehot0({direct_now, head_start, pending_start}));

endmodule
