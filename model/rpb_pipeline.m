-- ============================================================================
-- rpb_pipeline.m
-- Replay scheduler and ingress pipeline, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and timing
-- ----------------------------------------------------------------------------

const
  ENTRIES      : 2;
  SKID         : 4;
  LAST_TRY     : 3;
  SEQUENCE     : 4;
  RECORDS      : 2;
  HISTORY      : 5;
  WINDOW_EDGES : 4;
  LATENCY_MAX  : 7;

  BACKGROUND   : ENTRIES;

type
  entry_t      : 0..ENTRIES - 1;
  tag_t        : 0..BACKGROUND;
  try_t        : 0..LAST_TRY;
  sequence_t   : 0..SEQUENCE - 1;
  skid_count_t : 0..SKID;
  since_t      : 1..WINDOW_EDGES;

  state_t      : enum { FREE, SENT, QUEUED, ACTIVE };
  phase_t      : enum { PENDING, RESENT, VERIFY };
  outcome_t    : enum { WAIT, MATCH, RETRY };

  -- Ingress bursts with the tag BACKGROUND stand for the untracked entries
  -- of the table, which return no syndromes here.
  beat_r : record
    last     : boolean;
    sequence : sequence_t;
    tag      : tag_t;
    replay   : boolean;
  end;

  message_r : record
    tag           : entry_t;
    uncorrectable : boolean;
  end;

  queued_r : record
    tag      : entry_t;
    try      : try_t;
  end;

  active_r : record
    phase    : phase_t;
    tag      : entry_t;
    try      : try_t;
  end;

  entry_r : record
    state    : state_t;
    awaiting : boolean;
  end;

  regs_t : record
    -- controller and top ingress
    next_sequence    : sequence_t;
    ready            : boolean;
    top_open         : boolean;
    top_hold         : boolean;
    port             : beat_r;
    middle           : beat_r;
    feed             : beat_r;

    -- slice write path
    ingress          : beat_r;
    burst_tag        : tag_t;
    skid             : array [0..SKID - 1] of beat_r;
    skid_count       : skid_count_t;
    codeword         : beat_r;
    phy              : beat_r;
    out_sequence     : sequence_t;

    -- hold and room
    hold             : boolean;
    hold_past        : array [0..HISTORY - 1] of boolean;
    open             : boolean;

    -- syndrome lane
    syndrome         : message_r;
    class            : message_r;
    class_sent       : boolean;
    matches_active   : boolean;
    same_as_previous : boolean;
    previous_first   : boolean;

    -- replay control
    since_start      : since_t;
    active           : active_r;
    head             : queued_r;
    store            : array [0..ENTRIES - 1] of queued_r;
    stored           : 0..ENTRIES;
    entry            : array [entry_t] of entry_r;

    -- command port and checks
    command_pending  : boolean;
    records          : 0..RECORDS;
    latency          : 0..LATENCY_MAX;
  end;

var
  r : regs_t;

-- ----------------------------------------------------------------------------
-- Queries
-- ----------------------------------------------------------------------------

function has(b : beat_r) : boolean;
begin
  return !isundefined(b.last);
end;

function first_beat(b : beat_r) : boolean;
begin
  return has(b) & !b.last;
end;

function second_beat(b : beat_r) : boolean;
begin
  return has(b) & b.last;
end;

function same_burst(x : beat_r; y : beat_r) : boolean;
begin
  return x.replay = y.replay & x.tag = y.tag
       & (x.replay | x.sequence = y.sequence);
end;

function count(b : boolean) : 0..1;
begin
  if b then
    return 1;
  endif;
  return 0;
end;

-- ----------------------------------------------------------------------------
-- Start at the end of the quiet period
-- ----------------------------------------------------------------------------

startstate "quiet period ends"
begin
  undefine r;
  r.next_sequence := 0;
  r.ready := false;
  r.top_open := false;
  r.top_hold := true;
  r.skid_count := 0;
  r.out_sequence := 0;
  r.hold := true;
  for i : 0..HISTORY - 1 do
    r.hold_past[i] := true;
  endfor;
  r.open := false;
  r.class_sent := false;
  r.matches_active := false;
  r.same_as_previous := false;
  r.previous_first := false;
  r.stored := 0;
  for e : entry_t do
    r.entry[e].state := FREE;
    r.entry[e].awaiting := false;
  endfor;
  r.command_pending := false;
  r.records := 0;
end;

-- ----------------------------------------------------------------------------
-- Clock edge
-- ----------------------------------------------------------------------------

-- offer: the controller drives a beat. returning, returned_tag,
-- uncorrectable: the PHY returns the syndromes of one transmission whose
-- last beat has been launched. outcome: the verify-read of the burst in
-- VERIFY ends.
-- track: a new burst takes a tracked entry.
ruleset offer : boolean;
        returning : boolean;
        returned_tag : entry_t;
        uncorrectable : boolean;
        outcome : outcome_t;
        track : boolean do
rule "clock edge"
  (!returning | r.entry[returned_tag].awaiting)
  & (returning | (returned_tag = 0 & !uncorrectable))
  & (outcome = WAIT
     | (!isundefined(r.active.phase) & r.active.phase = VERIFY))
  & (!track
     | (first_beat(r.feed)
        & exists e : entry_t do r.entry[e].state = FREE endexists))
==>
var c : regs_t;
var n : regs_t;
var accept : boolean;
var open_next : boolean;
var found : boolean;
var source : beat_r;
var skid_empty : boolean;
var holds_first : boolean;
var burst_open : boolean;
var open : boolean;
var possible : boolean;
var arrival : array [0..HISTORY - 1] of boolean;
var skid_after : 0..SKID;
var peak_now : 0..15;
var fill_now : 0..15;
var peak_next : 0..15;
var fill_next : 0..15;
var room_now : boolean;
var room_next : boolean;
var window_busy : boolean;
var active_valid : boolean;
var active_resent : boolean;
var active_verify : boolean;
var class_valid : boolean;
var syn_first : boolean;
var syn_retry : boolean;
var syn_taken : boolean;
var needs_replay : boolean;
var exhausted : boolean;
var syn_retire : boolean;
var syn_verify : boolean;
var syn_fail : boolean;
var syn_again : boolean;
var done_try : try_t;
var queue_empty : boolean;
var eligible : boolean;
var direct : boolean;
var direct_now : boolean;
var defer : boolean;
var push_result : boolean;
var verify_end : boolean;
var push_verify : boolean;
var head_valid : boolean;
var head_start : boolean;
var head_load : boolean;
var pending_start : boolean;
var replay_start : boolean;
var hold_longer : boolean;
var start_tag : entry_t;
var start_try : try_t;
var block_first : boolean;
var block_second : boolean;
var load_first : boolean;
var load_second : boolean;
var cw_load : boolean;
var cw_forward : boolean;
var skid_push : boolean;
var skid_pop : boolean;
var replay_access : boolean;
var replay_slot : boolean;
var alloc : boolean;
var command_write : boolean;
var record_grant : boolean;
var v : entry_t;
begin
  c := r;
  n := r;

  -- Controller pins and admission
  accept := offer & c.ready;
  undefine n.port;
  if accept then
    n.port.last := c.top_open;
    if c.top_open then
      n.port.sequence := (c.next_sequence + SEQUENCE - 1) % SEQUENCE;
    else
      n.port.sequence := c.next_sequence;
      n.next_sequence := (c.next_sequence + 1) % SEQUENCE;
    endif;
    open_next := !c.top_open;
  else
    open_next := c.top_open;
  endif;
  -- The room bound of the slice counts on no burst being admitted at edge A
  -- unless ing_hold was loaded low at A-3.
  if accept & !c.top_open then
    assert !c.hold_past[1] "the top admits a burst that the hold forbids";
  endif;
  n.top_open := open_next;
  n.ready := open_next | !c.top_hold;
  n.top_hold := c.hold;

  -- Top pipeline to the slice
  n.middle := c.port;
  n.feed := c.middle;

  -- Slice ingress register and allocation
  n.ingress := c.feed;
  if first_beat(c.feed) then
    n.ingress.replay := false;
    n.ingress.tag := BACKGROUND;
    if track then
      found := false;
      for i : entry_t do
        if !found & c.entry[i].state = FREE then
          found := true;
          n.ingress.tag := i;
          n.entry[i].state := SENT;
          n.entry[i].awaiting := false;
        endif;
      endfor;
    endif;
    n.burst_tag := n.ingress.tag;
  elsif second_beat(c.feed) then
    n.ingress.replay := false;
    n.ingress.tag := c.burst_tag;
    undefine n.burst_tag;
  endif;

  -- Encoder source
  skid_empty := c.skid_count = 0;
  if skid_empty then
    source := c.ingress;
  else
    source := c.skid[0];
  endif;
  holds_first := first_beat(c.codeword);
  burst_open := holds_first & second_beat(source);
  if has(source) then
    assert source.last = holds_first "a beat reaches the encoder out of turn";
  elsif holds_first then
    cover "beat 0 waits in the codeword register for its beat 1" true;
  endif;

  -- Room for a replay
  if has(c.ingress) then
    open := !c.ingress.last;
  else
    open := c.open;
  endif;
  n.open := open;
  for slot : 0..HISTORY - 1 do
    possible := !c.hold_past[HISTORY - 1 - slot];
    arrival[slot] := open | possible;
    open := !open & possible;
  endfor;
  if skid_empty then
    skid_after := 0;
  else
    skid_after := c.skid_count - 1 + count(has(c.ingress));
  endif;
  peak_now := c.skid_count + count(has(c.ingress)) + count(arrival[0]);
  fill_now := peak_now + count(arrival[1]) + count(arrival[2])
            + count(arrival[3]);
  peak_next := skid_after + count(arrival[0]) + count(arrival[1]);
  fill_next := peak_next + count(arrival[2]) + count(arrival[3])
             + count(arrival[4]);
  room_now := peak_now <= SKID & fill_now <= SKID + 1;
  room_next := peak_next <= SKID & fill_next <= SKID + 1;

  -- Syndrome lane
  window_busy := !isundefined(c.since_start);
  active_valid := !isundefined(c.active.phase);
  active_resent := active_valid & c.active.phase = RESENT;
  active_verify := active_valid & c.active.phase = VERIFY;
  class_valid := !isundefined(c.class.tag);
  syn_first := class_valid & c.class_sent
             & !(c.same_as_previous & c.previous_first);
  syn_retry := class_valid & c.matches_active & active_resent & !window_busy;
  syn_taken := syn_first | syn_retry;
  if class_valid & !syn_taken then
    error "syndromes returned in time are dropped";
  endif;
  needs_replay := syn_taken & c.class.uncorrectable;
  exhausted := syn_retry & c.active.try = LAST_TRY;
  syn_retire := syn_first & !needs_replay;
  syn_verify := syn_retry & !needs_replay;
  syn_fail := needs_replay & exhausted;
  syn_again := needs_replay & !exhausted;
  if syn_first then
    done_try := 0;
  elsif syn_retry then
    done_try := c.active.try;
  endif;

  -- Replay decision
  head_valid := !isundefined(c.head.tag);
  queue_empty := !head_valid & c.stored = 0;
  eligible := syn_again & queue_empty & (!active_valid | syn_retry);
  direct := eligible & !window_busy;
  if burst_open then
    direct := direct & room_next;
  else
    direct := direct & room_now;
  endif;
  direct_now := direct & !burst_open;
  defer := direct & burst_open;
  push_result := syn_again & !direct;
  if push_result & active_valid & !syn_retry then
    cover "replay waits behind another" true;
  endif;

  -- Verify lane
  verify_end := active_verify & outcome != WAIT;
  push_verify := verify_end & outcome = RETRY & c.active.try != LAST_TRY;
  if verify_end & outcome = MATCH then
    cover "verified burst retires" true;
  endif;

  -- Replay start
  head_start := head_valid & !active_valid & !window_busy & room_now
              & !burst_open;
  head_load := (!head_valid | head_start) & c.stored != 0;
  pending_start := active_valid & c.active.phase = PENDING;
  if pending_start then
    assert room_now & !burst_open & !window_busy
      "a deferred replay finds the spare edge taken";
  endif;
  replay_start := direct_now | head_start | pending_start;
  assert count(direct_now) + count(head_start) + count(pending_start) <= 1
    "two replays start at one edge";
  if pending_start then
    start_tag := c.active.tag;
    start_try := c.active.try;
  elsif direct_now then
    start_tag := c.class.tag;
    start_try := done_try + 1;
  elsif head_start then
    start_tag := c.head.tag;
    start_try := c.head.try + 1;
    cover "queued replay starts" true;
  endif;

  -- Burst under replay
  if replay_start then
    assert !window_busy "a replay starts inside the window of another";
    cover "replay starts while the skid buffer holds beats" c.skid_count > 0;
    cover "replay starts while beat 0 waits in the codeword register"
      holds_first;
    n.active.phase := RESENT;
    n.active.tag := start_tag;
    n.active.try := start_try;
  elsif defer then
    cover "replay takes the spare edge" true;
    n.active.phase := PENDING;
    n.active.tag := c.class.tag;
    n.active.try := done_try + 1;
  elsif (syn_retry & needs_replay) | verify_end then
    undefine n.active;
  elsif syn_verify then
    n.active.phase := VERIFY;
  endif;

  -- Entry table writes
  if syn_retire | syn_fail then
    if syn_fail then
      cover "burst fails after its third try" true;
    endif;
    n.entry[c.class.tag].state := FREE;
  elsif syn_again then
    if direct then
      n.entry[c.class.tag].state := ACTIVE;
    else
      n.entry[c.class.tag].state := QUEUED;
    endif;
  endif;
  if head_start then
    assert !(syn_taken & c.class.tag = c.head.tag)
      "two writes to one entry in one cycle";
    n.entry[c.head.tag].state := ACTIVE;
  elsif verify_end then
    assert !(syn_taken & c.class.tag = c.active.tag)
      "two writes to one entry in one cycle";
    if push_verify then
      n.entry[c.active.tag].state := QUEUED;
    else
      n.entry[c.active.tag].state := FREE;
    endif;
  endif;

  -- Replay queue, syndrome lane first
  if head_load then
    n.head := c.store[0];
    for i : 0..ENTRIES - 2 do
      n.store[i] := c.store[i + 1];
    endfor;
    undefine n.store[ENTRIES - 1];
    n.stored := c.stored - 1;
  elsif head_start then
    undefine n.head;
  endif;
  if push_result then
    assert n.stored < ENTRIES "replay queue overflow";
    n.store[n.stored].tag := c.class.tag;
    n.store[n.stored].try := done_try;
    n.stored := n.stored + 1;
  endif;
  if push_verify then
    assert n.stored < ENTRIES "replay queue overflow";
    n.store[n.stored].tag := c.active.tag;
    n.store[n.stored].try := c.active.try;
    n.stored := n.stored + 1;
  endif;

  -- Replay history and ingress hold
  if replay_start then
    n.since_start := 1;
  elsif window_busy & c.since_start < WINDOW_EDGES then
    n.since_start := c.since_start + 1;
  else
    undefine n.since_start;
  endif;
  hold_longer := first_beat(c.ingress) | c.skid_count = SKID;
  n.hold := replay_start | (window_busy & c.since_start < WINDOW_EDGES)
          | (window_busy & c.since_start = WINDOW_EDGES & hold_longer);
  for i : 1..HISTORY - 1 do
    n.hold_past[i] := c.hold_past[i - 1];
  endfor;
  n.hold_past[0] := c.hold;

  -- Syndrome port register and class register
  undefine n.syndrome;
  if returning then
    n.syndrome.tag := returned_tag;
    n.syndrome.uncorrectable := uncorrectable;
    n.entry[returned_tag].awaiting := false;
  endif;
  n.class := c.syndrome;
  n.previous_first := syn_first;
  if isundefined(c.syndrome.tag) then
    n.class_sent := false;
    n.matches_active := false;
    n.same_as_previous := false;
  else
    n.class_sent := c.entry[c.syndrome.tag].state = SENT;
    n.matches_active := active_valid & c.syndrome.tag = c.active.tag;
    n.same_as_previous := class_valid & c.syndrome.tag = c.class.tag;
  endif;

  -- Codeword register loads
  block_first := replay_start | (window_busy & c.since_start = 1);
  block_second := replay_start | window_busy;
  load_second := burst_open & !block_second;
  load_first := !holds_first & first_beat(source) & !block_first;
  cw_load := load_first | load_second;
  cw_forward := second_beat(c.codeword) | load_second;
  if load_second then
    assert same_burst(source, c.codeword)
      "the second beat does not follow its first into the encoder";
  endif;
  undefine n.codeword;
  if cw_load then
    n.codeword := source;
  elsif !cw_forward then
    n.codeword := c.codeword;
  endif;

  -- Skid buffer
  skid_pop := !skid_empty & cw_load;
  skid_push := has(c.ingress) & !(skid_empty & cw_load);
  undefine n.skid;
  n.skid_count := 0;
  for i : 0..SKID - 1 do
    if i < c.skid_count & (i > 0 | !skid_pop) then
      n.skid[n.skid_count] := c.skid[i];
      n.skid_count := n.skid_count + 1;
    endif;
  endfor;
  if skid_push then
    if n.skid_count = SKID then
      error "skid buffer overflow";
    endif;
    n.skid[n.skid_count] := c.ingress;
    n.skid_count := n.skid_count + 1;
  endif;
  cover "skid buffer holds four beats" n.skid_count = SKID;

  -- Data SRAM port
  replay_access := replay_start | (window_busy & c.since_start = 1);
  assert !(replay_access & cw_load) "data SRAM port used twice in one cycle";

  -- Command SRAM port
  alloc := first_beat(c.ingress);
  command_write := alloc | c.command_pending;
  assert !(c.command_pending & (alloc | replay_start))
    "command SRAM port used twice in one cycle";
  n.command_pending := alloc & replay_start;
  if alloc & replay_start then
    cover "command write waits for a replay read" true;
  endif;
  record_grant := c.records > 0 & !replay_start & !command_write;
  if record_grant then
    n.records := n.records - 1;
  endif;
  if syn_first & needs_replay & n.records < RECORDS then
    n.records := n.records + 1;
  endif;

  -- PHY output register
  replay_slot := window_busy & c.since_start >= WINDOW_EDGES - 1;
  assert !(replay_slot & cw_forward)
    "PHY output register claimed twice in one cycle";
  undefine n.phy;
  if replay_slot then
    assert active_resent "replayed beats leave for no burst in RESENT";
    n.phy.last := c.since_start = WINDOW_EDGES;
    n.phy.tag := c.active.tag;
    n.phy.replay := true;
  elsif cw_forward then
    n.phy := c.codeword;
  endif;

  -- Beats on the DFI pins
  if first_beat(c.phy) then
    assert second_beat(n.phy) & same_burst(n.phy, c.phy)
      "beats of two bursts interleave on the PHY port";
  endif;
  if second_beat(n.phy) then
    assert first_beat(c.phy) & same_burst(n.phy, c.phy)
      "a second beat leaves without its first";
  endif;
  if has(n.phy) & !n.phy.replay then
    assert n.phy.sequence = c.out_sequence "ingress bursts leave out of order";
    if n.phy.last then
      n.out_sequence := (c.out_sequence + 1) % SEQUENCE;
    endif;
  endif;
  -- Syndromes may return from the next edge on, one cycle earlier than the
  -- interface allows, to keep a margin on the PHY timing.
  if second_beat(n.phy) & n.phy.tag != BACKGROUND then
    v := n.phy.tag;
    assert (n.phy.replay & n.entry[v].state = ACTIVE)
           | (!n.phy.replay & n.entry[v].state = SENT)
      "beats leave for an entry that does not send";
    n.entry[v].awaiting := true;
  endif;

  -- Syndrome to first replayed beat, counted pin to pin. The bound applies
  -- only when no other burst is in RESENT, VERIFY or QUEUED.
  if !isundefined(c.latency) then
    if first_beat(n.phy) & n.phy.replay then
      cover "first replayed beat after 6 cycles" c.latency + 2 = 6;
      cover "first replayed beat after 7 cycles" c.latency + 2 = 7;
      assert c.latency + 2 <= LATENCY_MAX
        "first replayed beat later than 7 cycles after the syndromes";
      undefine n.latency;
    elsif c.latency + 1 > LATENCY_MAX then
      error "first replayed beat later than 7 cycles after the syndromes";
    else
      n.latency := c.latency + 1;
    endif;
  endif;
  if eligible then
    n.latency := 2;
  endif;

  r := n;
end;
end;

-- ----------------------------------------------------------------------------
-- Invariants and progress
-- ----------------------------------------------------------------------------

invariant "at most one burst in ACTIVE"
  forall i : entry_t do forall j : entry_t do
    i != j & r.entry[i].state = ACTIVE -> r.entry[j].state != ACTIVE
  endforall endforall;

invariant "the burst under replay is the one ACTIVE entry"
  forall e : entry_t do
    (r.entry[e].state = ACTIVE)
    = (!isundefined(r.active.phase) & r.active.tag = e)
  endforall;

liveness "skid buffer drains"
  r.skid_count = 0;

liveness "every entry can retire"
  forall e : entry_t do r.entry[e].state = FREE endforall;

liveness "log records are read"
  r.records = 0;
