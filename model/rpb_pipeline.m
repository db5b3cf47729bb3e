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
  TRIES        : 3;
  SEQUENCE     : 4;
  RECORDS      : 2;
  GAP_CYCLES   : 4;
  LATENCY_MAX  : 7;

  BACKGROUND   : ENTRIES;

type
  entry_t      : 0..ENTRIES - 1;
  tag_t        : 0..BACKGROUND;
  try_t        : 0..TRIES;
  sequence_t   : 0..SEQUENCE - 1;
  skid_count_t : 0..SKID;

  state_t      : enum { FREE, SENT, QUEUED, RESENT, VERIFY };
  outcome_t    : enum { WAIT, MATCH, RETRY };

  -- Ingress bursts that are not tracked stand for the other entries of the
  -- table, which are always free because the window is below ENTRIES.
  beat_r : record
    last     : boolean;
    sequence : sequence_t;
    tag      : tag_t;
    replay   : boolean;
  end;

  syndrome_r : record
    tag      : entry_t;
    replay   : boolean;
  end;

  read_r : record
    tag      : entry_t;
    last     : boolean;
  end;

  entry_r : record
    state    : state_t;
    try      : try_t;
    awaiting : boolean;
  end;

  regs_t : record
    -- top ingress
    ready        : boolean;
    open         : boolean;
    next_sequence : sequence_t;
    stage0       : beat_r;
    stage1       : beat_r;
    stage2       : beat_r;
    hold_seen    : boolean;
    gap_left     : 0..GAP_CYCLES;

    -- slice write path
    ingress      : beat_r;
    alloc_tag    : tag_t;
    skid         : array [0..SKID - 1] of beat_r;
    skid_count   : skid_count_t;
    codeword     : beat_r;
    phy          : beat_r;
    out_sequence : sequence_t;

    -- replay path
    syndrome     : syndrome_r;
    class        : syndrome_r;
    late_start   : entry_t;
    read_address : read_r;
    sram_out     : read_r;
    read_data    : read_r;
    block_count  : 0..4;
    hold         : boolean;
    latency      : 0..LATENCY_MAX;
    records      : 0..RECORDS;

    -- entry table
    entry        : array [entry_t] of entry_r;
    queue        : array [0..ENTRIES - 1] of entry_t;
    queue_count  : 0..ENTRIES;
  end;

var
  r : regs_t;

-- ----------------------------------------------------------------------------
-- Queries and updates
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

function slot_busy(s : regs_t) : boolean;
begin
  return exists e : entry_t do
    s.entry[e].state = RESENT | s.entry[e].state = VERIFY
  endexists;
end;

procedure enqueue(var s : regs_t; e : entry_t);
begin
  s.entry[e].state := QUEUED;
  s.queue[s.queue_count] := e;
  s.queue_count := s.queue_count + 1;
end;

procedure dequeue(var s : regs_t);
begin
  for i : 0..ENTRIES - 2 do
    if i + 1 < s.queue_count then
      s.queue[i] := s.queue[i + 1];
    endif;
  endfor;
  undefine s.queue[s.queue_count - 1];
  s.queue_count := s.queue_count - 1;
end;

procedure release(var s : regs_t; e : entry_t);
begin
  undefine s.entry[e];
  s.entry[e].state := FREE;
  s.entry[e].awaiting := false;
end;

-- Only records of uncorrectable results read the command SRAM. Verify
-- results take the address from the command held for the burst in VERIFY.
procedure offer_record(var s : regs_t);
begin
  if s.records < RECORDS then
    s.records := s.records + 1;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate "idle after reset"
begin
  undefine r;
  r.ready := true;
  r.open := false;
  r.next_sequence := 0;
  r.hold_seen := false;
  r.gap_left := 0;
  r.alloc_tag := BACKGROUND;
  r.skid_count := 0;
  r.out_sequence := 0;
  r.block_count := 0;
  r.hold := false;
  r.records := 0;
  for e : entry_t do
    r.entry[e].state := FREE;
    r.entry[e].awaiting := false;
  endfor;
  r.queue_count := 0;
end;

-- ----------------------------------------------------------------------------
-- Clock edge
-- ----------------------------------------------------------------------------

-- offer: the controller drives a beat. returning, returned_tag, replay: the
-- PHY returns syndromes of one transmission. outcome: the verify-read of the
-- burst in VERIFY ends. track: a new burst takes a tracked entry.
ruleset offer : boolean;
        returning : boolean;
        returned_tag : entry_t;
        replay : boolean;
        outcome : outcome_t;
        track : boolean do
rule "clock edge"
  (!returning | r.entry[returned_tag].awaiting)
  & (returning | (returned_tag = 0 & !replay))
  & (outcome = WAIT
     | exists e : entry_t do r.entry[e].state = VERIFY endexists)
  & (!track
     | (first_beat(r.stage2)
        & exists e : entry_t do r.entry[e].state = FREE endexists))
==>
var c : regs_t;
var n : regs_t;
var accept : boolean;
var pair_wait : boolean;
var source : array [0..SKID] of beat_r;
var source_count : 0..SKID + 1;
var taken : boolean;
var start : boolean;
var start_tag : entry_t;
var eligible : boolean;
var wants : boolean;
var e : entry_t;
var v : entry_t;
var found : boolean;
var busy : boolean;
var blocked : boolean;
var sram_read : boolean;
var sram_write : boolean;
var command_read : boolean;
var command_write : boolean;
begin
  c := r;
  n := r;

  -- Controller pins and admission
  accept := offer & c.ready;
  undefine n.stage0;
  if accept then
    n.stage0.last := c.open;
    n.stage0.tag := BACKGROUND;
    n.stage0.replay := false;
    if c.open then
      n.stage0.sequence := (c.next_sequence + SEQUENCE - 1) % SEQUENCE;
    else
      n.stage0.sequence := c.next_sequence;
      n.next_sequence := (c.next_sequence + 1) % SEQUENCE;
    endif;
    n.open := !c.open;
  endif;
  -- A hold pulse costs the controller four cycles without an accepted beat,
  -- taken as soon as they can be. Cycles inside a burst that the controller
  -- leaves idle count too, because the slice sees them as gaps all the same.
  if c.hold_seen then
    n.gap_left := GAP_CYCLES;
  elsif c.gap_left > 0 & !accept then
    n.gap_left := c.gap_left - 1;
  endif;
  n.ready := n.open | n.gap_left = 0;
  n.hold_seen := c.hold;

  -- Top stages pair the beats of a burst, so that the slice sees the second
  -- beat on the cycle after the first.
  pair_wait := first_beat(c.stage1) & !second_beat(c.stage0);
  if pair_wait then
    assert !has(c.stage0) "a beat is overwritten in the top stages";
    undefine n.stage2;
    n.stage1 := c.stage1;
  else
    n.stage2 := c.stage1;
    n.stage1 := c.stage0;
  endif;

  -- Slice ingress register and allocation
  n.ingress := c.stage2;
  if first_beat(c.stage2) then
    n.ingress.tag := BACKGROUND;
    if track then
      found := false;
      for i : entry_t do
        if !found & c.entry[i].state = FREE then
          found := true;
          n.ingress.tag := i;
          n.entry[i].state := SENT;
          n.entry[i].try := 0;
          n.entry[i].awaiting := false;
        endif;
      endfor;
    endif;
    n.alloc_tag := n.ingress.tag;
  elsif second_beat(c.stage2) then
    n.ingress.tag := c.alloc_tag;
  endif;

  -- Syndrome port register and class register
  undefine n.syndrome;
  if returning then
    n.syndrome.tag := returned_tag;
    n.syndrome.replay := replay;
    n.entry[returned_tag].awaiting := false;
  endif;
  n.class := c.syndrome;

  -- Verify-read result
  for i : entry_t do
    if c.entry[i].state = VERIFY & outcome = MATCH then
      cover "verified burst retires" true;
      release(n, i);
    elsif c.entry[i].state = VERIFY & outcome = RETRY then
      if c.entry[i].try = TRIES then
        release(n, i);
      else
        enqueue(n, i);
      endif;
    endif;
  endfor;

  -- Replay decision on the classes registered at N+1
  wants := false;
  if !isundefined(c.class.tag) then
    e := c.class.tag;
    if c.entry[e].state = SENT then
      if c.class.replay then
        offer_record(n);
        wants := true;
      else
        release(n, e);
      endif;
    elsif c.entry[e].state = RESENT then
      if !c.class.replay then
        n.entry[e].state := VERIFY;
      else
        offer_record(n);
        if c.entry[e].try = TRIES then
          cover "burst fails after its third try" true;
          release(n, e);
        else
          wants := true;
        endif;
      endif;
    else
      error "syndromes for an entry that expects none";
    endif;
  endif;

  -- Replay start, oldest queued burst first. The burst whose own syndromes
  -- ask for another try does not count as a replay in progress, and the
  -- latency bound holds whenever no other replay is in progress or queued.
  start := false;
  busy := exists i : entry_t do
    (c.entry[i].state = RESENT | c.entry[i].state = VERIFY)
    & !(wants & i = e)
  endexists;
  eligible := wants & !busy & n.queue_count = 0;
  if eligible then
    n.latency := 2;
  endif;
  if !busy then
    if n.queue_count > 0 then
      start := true;
      start_tag := n.queue[0];
      dequeue(n);
      if wants then
        enqueue(n, e);
      endif;
    elsif wants then
      start := true;
      start_tag := e;
    endif;
  elsif wants then
    cover "replay waits behind another" true;
    enqueue(n, e);
  endif;

  -- A replay starts only between bursts. When the codeword register holds a
  -- first beat, its second beat goes first and the replay takes the spare edge.
  blocked := c.block_count > 0;
  undefine n.late_start;
  if start then
    assert !blocked & isundefined(c.late_start)
           & isundefined(c.read_address.tag) & isundefined(c.sram_out.tag)
           & isundefined(c.read_data.tag)
      "a replay starts while the beats of another are still moving";
    cover "replay starts while the skid buffer holds beats" c.skid_count > 0;
    cover "queued replay starts" !eligible;
    n.entry[start_tag].state := RESENT;
    n.entry[start_tag].try := c.entry[start_tag].try + 1;
    n.hold := true;
    if first_beat(c.codeword) & !c.codeword.replay then
      cover "replay takes the spare edge" eligible;
      n.late_start := start_tag;
      n.block_count := 4;
    else
      blocked := true;
      n.block_count := 3;
    endif;
  else
    n.hold := false;
    if c.block_count > 0 then
      n.block_count := c.block_count - 1;
    endif;
  endif;

  -- Read address, one row per beat
  undefine n.read_address;
  if start & isundefined(n.late_start) then
    n.read_address.tag := start_tag;
    n.read_address.last := false;
  elsif !isundefined(c.late_start) then
    n.read_address.tag := c.late_start;
    n.read_address.last := false;
  elsif !isundefined(c.read_address.tag) & !c.read_address.last then
    n.read_address.tag := c.read_address.tag;
    n.read_address.last := true;
  endif;
  n.sram_out := c.read_address;
  n.read_data := c.sram_out;

  -- Encoder release from the skid buffer, or from the ingress register when
  -- the buffer is empty
  source_count := 0;
  undefine source;
  for i : 0..SKID - 1 do
    if i < c.skid_count then
      source[source_count] := c.skid[i];
      source_count := source_count + 1;
    endif;
  endfor;
  if has(c.ingress) then
    source[source_count] := c.ingress;
    source_count := source_count + 1;
  endif;

  taken := false;
  undefine n.codeword;
  if first_beat(c.codeword) then
    assert !blocked "a replay splits an ingress burst";
    assert source_count > 0 & second_beat(source[0])
           & same_burst(source[0], c.codeword)
      "the second beat does not follow its first into the encoder";
    taken := true;
  elsif blocked | source_count = 0 then
    taken := false;
  elsif second_beat(source[0]) then
    error "a second beat reaches the encoder without its first";
  elsif source_count > 1 | c.skid_count = 0 then
    taken := true;
  endif;
  if taken then
    n.codeword := source[0];
  endif;

  undefine n.skid;
  n.skid_count := 0;
  for i : 0..SKID do
    if i < source_count & (i > 0 | !taken) then
      if n.skid_count = SKID then
        error "skid buffer overflow";
      endif;
      n.skid[n.skid_count] := source[i];
      n.skid_count := n.skid_count + 1;
    endif;
  endfor;
  cover "skid buffer holds four beats" n.skid_count = SKID;

  -- SRAM ports at this edge
  sram_read := !isundefined(c.read_address.tag);
  sram_write := has(c.codeword);
  assert !(sram_read & sram_write) "data SRAM port used twice in one cycle";
  command_read := sram_read & !c.read_address.last;
  command_write := first_beat(c.codeword);
  assert !(command_read & command_write) "command SRAM port used twice in one cycle";
  if !command_read & !command_write & c.records > 0 then
    n.records := n.records - 1;
  endif;

  -- PHY output register
  undefine n.phy;
  if !isundefined(c.read_data.tag) then
    assert !has(c.codeword) "PHY output register claimed twice in one cycle";
    n.phy.last := c.read_data.last;
    n.phy.tag := c.read_data.tag;
    n.phy.replay := true;
  elsif has(c.codeword) then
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
  if second_beat(n.phy) & n.phy.tag != BACKGROUND then
    v := n.phy.tag;
    assert (n.phy.replay & n.entry[v].state = RESENT)
           | (!n.phy.replay & n.entry[v].state = SENT)
      "beats leave for an entry that does not send";
    n.entry[v].awaiting := true;
  endif;

  -- Syndrome to first replayed beat, counted pin to pin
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

  r := n;
end;
end;

-- ----------------------------------------------------------------------------
-- Invariants and progress
-- ----------------------------------------------------------------------------

invariant "at most one burst in RESENT or VERIFY"
  forall i : entry_t do forall j : entry_t do
    i != j & (r.entry[i].state = RESENT | r.entry[i].state = VERIFY)
    -> r.entry[j].state != RESENT & r.entry[j].state != VERIFY
  endforall endforall;

liveness "skid buffer drains"
  r.skid_count = 0;

liveness "every entry can retire"
  forall e : entry_t do r.entry[e].state = FREE endforall;

liveness "log records are read"
  r.records = 0;
