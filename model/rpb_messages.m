-- ============================================================================
-- rpb_messages.m
-- Entry life cycle messages of one slice
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and revision
-- ----------------------------------------------------------------------------

const
  ENTRIES    : 2;
  ADDRESSES  : 2;
  BURSTS     : 3;
  TRIES      : 3;
  WINDOW     : 2;
  RESETS     : 1;
  REVISION_B : false;

  CORRUPT    : BURSTS + 1;

type
  entry_t    : 0..ENTRIES - 1;
  address_t  : 0..ADDRESSES - 1;
  burst_t    : 0..BURSTS;
  value_t    : 0..CORRUPT;
  try_t      : 0..TRIES;
  replay_t   : 1..TRIES;
  count_t    : 0..ENTRIES;

  state_t    : enum { FREE, SENT, QUEUED, RESENT, VERIFY };
  class_t    : enum { CLEAN, CORRECTED_TWO, UNCORRECTABLE };
  fate_t     : enum { UNSENT, LIVE, RETIRED, FAILED, LOST };

  -- burst 0 stands for no burst, and a DRAM value of 0 for never written
  entry_r : record
    state    : state_t;
    burst    : burst_t;
    address  : address_t;
    try      : try_t;
  end;

  syndrome_r : record
    class    : class_t;
    burst    : burst_t;
    try      : try_t;
  end;

  read_back_r : record
    value     : value_t;
    burst     : burst_t;
    stale     : boolean;
    pre_reset : boolean;
  end;

  report_r : record
    entry    : entry_t;
    burst    : burst_t;
    failed   : boolean;
  end;

  -- Each report lane keeps its order, and the lanes reach the controller with
  -- delays of their own.
  lane_t : record
    count    : 0..BURSTS;
    slot     : array [0..BURSTS - 1] of report_r;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- controller
  sent          : 0..BURSTS;
  pending       : array [0..WINDOW - 1] of burst_t;
  pending_count : 0..WINDOW;
  tag_burst     : array [entry_t] of burst_t;

  -- top
  inflight      : 0..WINDOW;
  quiet         : boolean;
  resets_left   : 0..RESETS;

  -- slice
  entry         : array [entry_t] of entry_r;
  queue         : array [0..ENTRIES - 1] of entry_t;
  queue_count   : count_t;
  alloc_lane    : lane_t;
  syn_lane      : lane_t;
  ver_lane      : lane_t;

  -- PHY and DRAM
  syndrome      : array [entry_t] of syndrome_r;
  orphan        : array [entry_t] of syndrome_r;
  read_back     : array [entry_t] of array [replay_t] of read_back_r;
  dram          : array [address_t] of value_t;
  dram_burst    : array [address_t] of burst_t;

  -- bookkeeping for the checks
  address_of    : array [burst_t] of address_t;
  fate          : array [burst_t] of fate_t;
  newest        : array [address_t] of burst_t;

-- ----------------------------------------------------------------------------
-- Queries
-- ----------------------------------------------------------------------------

function live(e : entry_t) : boolean;
begin
  return entry[e].state != FREE;
end;

function replay_busy() : boolean;
begin
  return exists e : entry_t do
    entry[e].state = RESENT | entry[e].state = VERIFY
  endexists;
end;

function controller_holds(a : address_t) : boolean;
begin
  return (exists i : 0..WINDOW - 1 do
            i < pending_count & address_of[pending[i]] = a
          endexists)
       | (exists e : entry_t do
            tag_burst[e] != 0 & address_of[tag_burst[e]] = a
          endexists);
end;

function draining() : boolean;
begin
  return exists e : entry_t do exists t : replay_t do
    !isundefined(read_back[e][t].burst) & read_back[e][t].pre_reset
  endexists endexists;
end;

function lane_holds(lane : lane_t; e : entry_t; b : burst_t) : boolean;
begin
  return exists i : 0..BURSTS - 1 do
    i < lane.count & lane.slot[i].entry = e & lane.slot[i].burst = b
  endexists;
end;

function lane_holds_earlier(lane : lane_t; e : entry_t; b : burst_t) : boolean;
begin
  return exists i : 0..BURSTS - 1 do
    i < lane.count & lane.slot[i].entry = e & lane.slot[i].burst < b
  endexists;
end;

-- Revision B also replays a first transmission with two or more corrected
-- codewords. After a replay only uncorrectable syndromes replay again, so
-- weak cells that are corrected every time cannot exhaust the tries.
function replay_needed(class : class_t; try : try_t) : boolean;
begin
  return class = UNCORRECTABLE
       | (REVISION_B & class = CORRECTED_TWO & try = 0);
end;

function class_possible(class : class_t) : boolean;
begin
  return class != CORRECTED_TWO | REVISION_B;
end;

-- The PHY returns a timed-out read-back before its tag is issued again, as
-- the interface requires, so a verify-read never meets its own stale tag.
function reuses_tag(e : entry_t) : boolean;
begin
  return entry[e].state = RESENT
       & !isundefined(syndrome[e].class)
       & syndrome[e].class != UNCORRECTABLE
       & !isundefined(read_back[e][entry[e].try].burst);
end;

function quiescent() : boolean;
begin
  return sent = BURSTS & !quiet
       & (forall e : entry_t do
            !live(e) & isundefined(syndrome[e].class)
            & isundefined(orphan[e].class)
            & (forall t : replay_t do isundefined(read_back[e][t].burst) endforall)
          endforall)
       & alloc_lane.count = 0 & syn_lane.count = 0 & ver_lane.count = 0;
end;

-- ----------------------------------------------------------------------------
-- Report lanes
-- ----------------------------------------------------------------------------

procedure lane_push(var lane : lane_t; e : entry_t; b : burst_t; failed : boolean);
begin
  assert lane.count < BURSTS "report lane overflow";
  lane.slot[lane.count].entry  := e;
  lane.slot[lane.count].burst  := b;
  lane.slot[lane.count].failed := failed;
  lane.count := lane.count + 1;
end;

procedure lane_pop(var lane : lane_t);
begin
  for i : 0..BURSTS - 2 do
    if i + 1 < lane.count then
      lane.slot[i] := lane.slot[i + 1];
    endif;
  endfor;
  undefine lane.slot[lane.count - 1];
  lane.count := lane.count - 1;
end;

-- ----------------------------------------------------------------------------
-- Slice actions
-- ----------------------------------------------------------------------------

procedure transmit(e : entry_t; class : class_t);
var a : address_t;
var b : burst_t;
begin
  a := entry[e].address;
  b := entry[e].burst;
  assert b >= dram_burst[a] "an older burst overwrites a newer one in DRAM";
  dram_burst[a] := b;
  if class = UNCORRECTABLE then
    dram[a] := CORRUPT;
  else
    dram[a] := b;
  endif;
  assert isundefined(syndrome[e].class) "second syndrome message outstanding";
  syndrome[e].class := class;
  syndrome[e].burst := b;
  syndrome[e].try   := entry[e].try;
end;

procedure end_entry(e : entry_t; var lane : lane_t; failed : boolean);
begin
  lane_push(lane, e, entry[e].burst, failed);
  if failed then
    fate[entry[e].burst] := FAILED;
  else
    fate[entry[e].burst] := RETIRED;
  endif;
  inflight := inflight - 1;
  undefine entry[e];
  entry[e].state := FREE;
end;

procedure retire(e : entry_t; var lane : lane_t);
begin
  assert dram[entry[e].address] = entry[e].burst
    "a retired burst's DRAM data differs from what was written";
  end_entry(e, lane, false);
end;

procedure enqueue(e : entry_t);
begin
  entry[e].state := QUEUED;
  queue[queue_count] := e;
  queue_count := queue_count + 1;
end;

procedure retry_or_fail(e : entry_t; var lane : lane_t);
begin
  if entry[e].try = TRIES then
    cover "burst fails after its third try" true;
    end_entry(e, lane, true);
  else
    enqueue(e);
  endif;
end;

-- Syndromes carry only the entry, so the block cannot tell one transmission
-- from another. The ghost fields check that the right one was taken.
procedure receive_syndrome(e : entry_t; message : syndrome_r);
var t : try_t;
begin
  if quiet then
    cover "syndromes dropped in the quiet period" true;
    return;
  endif;

  if entry[e].state != SENT & entry[e].state != RESENT then
    error "syndromes for an entry that expects none";
  endif;
  assert message.burst = entry[e].burst & message.try = entry[e].try
    "syndromes of another transmission taken";

  t := entry[e].try;
  if entry[e].state = SENT then
    if replay_needed(message.class, t) then
      cover "first transmission replayed on corrected codewords"
        !REVISION_B | message.class = CORRECTED_TWO;
      enqueue(e);
    else
      retire(e, syn_lane);
    endif;
  elsif replay_needed(message.class, t) then
    assert message.class = UNCORRECTABLE
      "a replayed burst fails or repeats on syndromes that were not uncorrectable";
    retry_or_fail(e, syn_lane);
  else
    assert isundefined(read_back[e][t].burst)
      "a verify-read tag is issued again while a read-back with it is in flight";
    entry[e].state := VERIFY;
    read_back[e][t].value     := dram[entry[e].address];
    read_back[e][t].burst     := entry[e].burst;
    read_back[e][t].stale     := false;
    read_back[e][t].pre_reset := false;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate "idle after reset"
begin
  sent := 0;
  undefine pending;
  pending_count := 0;
  for e : entry_t do
    tag_burst[e] := 0;
  endfor;

  inflight := 0;
  quiet := false;
  resets_left := RESETS;

  undefine entry;
  for e : entry_t do
    entry[e].state := FREE;
  endfor;
  undefine queue;
  queue_count := 0;
  undefine alloc_lane;
  alloc_lane.count := 0;
  undefine syn_lane;
  syn_lane.count := 0;
  undefine ver_lane;
  ver_lane.count := 0;

  undefine syndrome;
  undefine orphan;
  undefine read_back;
  for a : address_t do
    dram[a] := 0;
    dram_burst[a] := 0;
    newest[a] := 0;
  endfor;

  undefine address_of;
  for b : burst_t do
    fate[b] := UNSENT;
  endfor;
end;

-- ----------------------------------------------------------------------------
-- Controller
-- ----------------------------------------------------------------------------

ruleset a : address_t; class : class_t do
  rule "controller writes a burst"
    sent < BURSTS & !quiet & !draining()
    & inflight < WINDOW & !controller_holds(a) & class_possible(class)
  ==>
  var b : burst_t;
  var e : entry_t;
  var found : boolean;
  begin
    b := sent + 1;
    sent := b;
    address_of[b] := a;
    fate[b] := LIVE;
    cover "address written again" newest[a] != 0;
    newest[a] := b;
    pending[pending_count] := b;
    pending_count := pending_count + 1;
    inflight := inflight + 1;

    -- find-first over the free entries
    found := false;
    for i : entry_t do
      if !found & !live(i) then
        e := i;
        found := true;
      endif;
    endfor;
    if !found then
      error "an admitted burst finds no free entry";
    endif;

    entry[e].state   := SENT;
    entry[e].burst   := b;
    entry[e].address := a;
    entry[e].try     := 0;
    lane_push(alloc_lane, e, b, false);
    transmit(e, class);
  end;
end;

-- A tag's allocation report is taken after the done report of its previous
-- burst, and before any done report of its own burst.
rule "controller takes an allocation report"
  alloc_lane.count > 0
  & !lane_holds_earlier(syn_lane, alloc_lane.slot[0].entry, alloc_lane.slot[0].burst)
  & !lane_holds_earlier(ver_lane, alloc_lane.slot[0].entry, alloc_lane.slot[0].burst)
==>
var report : report_r;
begin
  report := alloc_lane.slot[0];
  lane_pop(alloc_lane);
  assert pending_count > 0 & pending[0] = report.burst
    "allocation reports out of acceptance order";
  if tag_burst[report.entry] != 0 then
    error "allocation report for a tag that is still live";
  endif;
  tag_burst[report.entry] := report.burst;

  for i : 0..WINDOW - 2 do
    if i + 1 < pending_count then
      pending[i] := pending[i + 1];
    endif;
  endfor;
  undefine pending[pending_count - 1];
  pending_count := pending_count - 1;
end;

rule "controller takes a syndrome-lane done report"
  syn_lane.count > 0
  & !lane_holds(alloc_lane, syn_lane.slot[0].entry, syn_lane.slot[0].burst)
==>
var report : report_r;
begin
  report := syn_lane.slot[0];
  lane_pop(syn_lane);
  if tag_burst[report.entry] = 0 then
    error "done report for a tag that is not live";
  endif;
  assert tag_burst[report.entry] = report.burst "done report ends another burst";
  tag_burst[report.entry] := 0;
end;

rule "controller takes a verify-lane done report"
  ver_lane.count > 0
  & !lane_holds(alloc_lane, ver_lane.slot[0].entry, ver_lane.slot[0].burst)
==>
var report : report_r;
begin
  report := ver_lane.slot[0];
  lane_pop(ver_lane);
  if tag_burst[report.entry] = 0 then
    error "done report for a tag that is not live";
  endif;
  assert tag_burst[report.entry] = report.burst "done report ends another burst";
  tag_burst[report.entry] := 0;
end;

-- ----------------------------------------------------------------------------
-- Replay scheduler
-- ----------------------------------------------------------------------------

ruleset class : class_t do
  rule "replay starts"
    queue_count > 0 & !replay_busy() & class_possible(class)
  ==>
  var e : entry_t;
  begin
    e := queue[0];
    for i : 0..ENTRIES - 2 do
      if i + 1 < queue_count then
        queue[i] := queue[i + 1];
      endif;
    endfor;
    undefine queue[queue_count - 1];
    queue_count := queue_count - 1;

    entry[e].try   := entry[e].try + 1;
    entry[e].state := RESENT;
    transmit(e, class);
  end;
end;

ruleset e : entry_t do
  rule "verify time-out"
    entry[e].state = VERIFY
  ==>
  begin
    read_back[e][entry[e].try].stale := true;
    retry_or_fail(e, ver_lane);
  end;
end;

-- ----------------------------------------------------------------------------
-- PHY returns
-- ----------------------------------------------------------------------------

ruleset e : entry_t do
  rule "syndromes return"
    !isundefined(syndrome[e].class) & !reuses_tag(e)
  ==>
  var message : syndrome_r;
  begin
    message := syndrome[e];
    undefine syndrome[e];
    receive_syndrome(e, message);
  end;

  rule "syndromes from before the reset return"
    !isundefined(orphan[e].class)
  ==>
  var message : syndrome_r;
  begin
    message := orphan[e];
    undefine orphan[e];
    receive_syndrome(e, message);
  end;
end;

ruleset e : entry_t; t : replay_t; read_error : boolean do
  rule "read-back returns"
    !isundefined(read_back[e][t].burst)
  ==>
  var message : read_back_r;
  var value : value_t;
  begin
    message := read_back[e][t];
    undefine read_back[e][t];

    if quiet then
      assert message.pre_reset "read-back dropped in the quiet period";
    elsif entry[e].state = VERIFY & entry[e].try = t then
      assert !message.stale & !message.pre_reset
        "a stale read-back is taken as the result of a verify-read";
      if read_error then
        value := CORRUPT;
      else
        value := message.value;
      endif;
      if value = entry[e].burst then
        retire(e, ver_lane);
      else
        cover "read-back mismatch" true;
        retry_or_fail(e, ver_lane);
      endif;
    else
      cover "stale read-back dropped and counted" true;
      assert message.stale | message.pre_reset
        "a read-back is dropped that the block still waited for";
    endif;
  end;
end;

-- ----------------------------------------------------------------------------
-- Core reset
-- ----------------------------------------------------------------------------

-- The reset ends every entry without a report. The PHY and DRAM keep what is
-- in flight, and the controller forgets its tags and starts no burst until its
-- outstanding verify-reads have drained.
rule "core reset"
  resets_left > 0 & exists e : entry_t do live(e) endexists
==>
begin
  resets_left := resets_left - 1;

  for e : entry_t do
    if live(e) then
      fate[entry[e].burst] := LOST;
    endif;
    undefine entry[e];
    entry[e].state := FREE;
    tag_burst[e] := 0;
    assert isundefined(orphan[e].class) "orphan slot in use";
    orphan[e] := syndrome[e];
    undefine syndrome[e];
    for t : replay_t do
      if !isundefined(read_back[e][t].burst) then
        read_back[e][t].pre_reset := true;
      endif;
    endfor;
  endfor;

  undefine queue;
  queue_count := 0;
  undefine alloc_lane;
  alloc_lane.count := 0;
  undefine syn_lane;
  syn_lane.count := 0;
  undefine ver_lane;
  ver_lane.count := 0;
  undefine pending;
  pending_count := 0;
  inflight := 0;
  quiet := true;
end;

-- The quiet period of 192 cycles outlasts the 180-cycle syndrome latency, so
-- it ends only after every syndrome of a burst sent before the reset.
rule "quiet period ends"
  quiet & forall e : entry_t do isundefined(orphan[e].class) endforall
==>
begin
  quiet := false;
end;

-- ----------------------------------------------------------------------------
-- Completion
-- ----------------------------------------------------------------------------

rule "workload complete"
  quiescent()
==>
begin
  for b : burst_t do
    assert b = 0 | fate[b] != LIVE "a burst never ended";
  endfor;
end;

-- ----------------------------------------------------------------------------
-- Invariants
-- ----------------------------------------------------------------------------

invariant "DRAM holds the newest burst of an address once it has retired"
  forall a : address_t do
    newest[a] != 0 & fate[newest[a]] = RETIRED -> dram[a] = newest[a]
  endforall;

invariant "at most one live burst per address"
  forall i : entry_t do forall j : entry_t do
    i != j & live(i) & live(j) -> entry[i].address != entry[j].address
  endforall endforall;

invariant "at most one burst in RESENT or VERIFY"
  forall i : entry_t do forall j : entry_t do
    i != j & (entry[i].state = RESENT | entry[i].state = VERIFY)
    -> entry[j].state != RESENT & entry[j].state != VERIFY
  endforall endforall;
