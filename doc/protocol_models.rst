=========================
rpb_top protocol models
=========================

.. sectnum::

The retry scheduler of ``rpb_slice`` reads the state of an entry when its
syndromes or read-back arrive and writes it back a few cycles later, while the
controller, the PHY and the DRAM go on independently. Its protocol is checked
in two Murphi models of one slice. The message model covers the life of the
entries between controller, slice and DRAM. The pipeline model follows the
replay path, the ingress path and the skid buffer cycle by cycle. The
message model is written from the specification (document "rpb_top
write-data replay buffer specification", section "Entry life cycle") and from
the interface (document "rpb_top interface and register map", section
"Ordering and shared resources"). The pipeline model follows the stall, hold
and room terms of ``rpb_ingress``, ``rpb_slice`` and ``rpb_retry_scheduler``
as the specification gives them in section "Pipelines and latencies".

Running the models
==================

``make model`` generates each checker with Rumur in ``build/model/``, compiles
it with ``-O2 -mcx16`` and runs it with four threads and a limit of 300 s. A
run fails on a violated invariant or assertion, a deadlock, a liveness
property that does not hold, a cover statement that is never reached, or the
time limit. Idle fields (free entries, empty registers and message slots) are
undefined, so that the states of an empty slot do not multiply.
``make -C model faults`` runs the seeded faults of section 6, each of which
must be stopped with its own error.

Message model
=============

Contents
--------

The model (``model/rpb_messages.m``) contains the controller, the top's
in-flight count, the entry table and replay queue of one slice, the three
report lanes of ``sched_``, and the PHY and DRAM. The controller writes bursts
to chosen addresses, maps tags to addresses through the allocation reports and
holds a later write to an address until the earlier burst's done report. Every
transmission writes the DRAM and returns one syndrome message, with a class
chosen by the PHY. A verify-read reads the DRAM, and its read-back may be
corrupted on the way, arrive late, or be overtaken by the time-out. One core
reset can occur at any point while a burst is live. Revision B is a constant
switch, and ``make model`` runs both revisions.

The sizes are the smallest at which every pair of requests meets, as the
following table shows.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Constant
     - Value
     - Collision it allows
   * - ``ENTRIES``
     - 2
     - A replay in progress with a second burst queued behind it
   * - ``ADDRESSES``
     - 2
     - Two bursts to one address, and bursts to different addresses
   * - ``BURSTS``
     - 3
     - An entry and its tag used again, with a stale read-back in flight
   * - ``TRIES``
     - 3
     - Failure after the third replay
   * - ``WINDOW``
     - 2
     - Window equal to the number of entries
   * - ``RESETS``
     - 1
     - Syndromes and read-backs from before a core reset

Checks
------

The model checks the properties below in every reachable state or event.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Property
     - Check
   * - Ownership
     - At most one live burst per address. When the newest burst to an
       address has retired, the DRAM holds its data from then on.
   * - Data
     - A burst retires only when the DRAM holds what was written for it.
   * - Order
     - No write to an address reaches the DRAM after a newer one. Allocation
       reports arrive in acceptance order, and every done report ends the
       burst that the controller mapped to its tag.
   * - Messages
     - Syndromes are taken only by the transmission that caused them. A
       read-back is taken only for the entry in ``VERIFY`` with its try
       number, and never when stale. A syndrome for an entry that expects
       none is an error. The only messages dropped and counted are
       read-backs whose verify-read timed out or was cut by a core reset.
   * - Tries
     - A replayed burst is replayed again or fails only on uncorrectable
       syndromes, in both revisions. At most one burst is in ``RESENT`` or
       ``VERIFY``.
   * - Deadlock
     - Every state other than the completed workload has a next step, and
       the completed workload has no live burst, message or report left.

Left out
--------

The model has no clock, so it says nothing about latencies or port sharing.
The two beats of a read-back arrive together, and a replay's write command and
a verify-read reach the DRAM at the moment the slice requests them. Log
records, the error-rate monitor and its window changes, APB and the values of
the protocol counter are not modelled. Only one core reset occurs, and the APB
reset is not modelled.

Pipeline model
==============

Contents
--------

The model (``model/rpb_pipeline.m``) takes one step per ``clk`` edge. In the
top it contains the ``ctl_wready``, burst-open and registered ``ing_hold``
flops of the ingress and its three stages to the slice. In the slice it
contains the ingress register with the burst's tag, the skid buffer, the
codeword register, the PHY output register, the ``ing_hold`` register with
its history of five edges and the open-burst flag that feed the room bound,
the syndrome port and class registers with their registered lookups, the
record of the last four replay starts, the burst under replay with its phase
(start pending, ``RESENT`` or ``VERIFY``), the replay queue as head register
and store, the entry table (``FREE``, ``SENT``, ``QUEUED``, ``ACTIVE``), the
delayed command write and a count of the log records that wait for an
address read. The replay slot of section "Replay path" is kept as the number
of edges since the start, and the blocked codeword loads, SRAM reads,
replayed beats and ``ing_hold`` follow from it as in the RTL. At D+4 the
hold also reads the ingress register and the skid count.

Each edge the controller may offer a beat, the PHY may return the syndromes
of one transmission whose last beat has been launched, and the verify-read
of the burst in ``VERIFY`` may end in a match or a retry. Bursts that take no
tracked entry stand for the rest of the table. The model starts at the end
of the quiet period, with ``ing_hold`` and its history high and
``ctl_wready`` low.

The model has 2 tracked entries, a skid buffer of 4 beats, 3 tries, burst
sequence numbers modulo 4 and a record count of 2.

Checks
------

The model checks the properties below at every edge.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Property
     - Check
   * - Skid buffer
     - Never holds more than 4 beats, and can always drain.
   * - PHY port
     - The two beats of a burst, new or replayed, leave on consecutive
       cycles, beat 0 first. Ingress bursts leave in acceptance order with no
       beat lost. A replayed beat and an ingress beat never claim the PHY
       output register at one edge.
   * - Latency
     - When no other burst is in ``RESENT``, ``VERIFY`` or ``QUEUED``, the
       first replayed beat reaches the pins at most 7 cycles after the
       syndromes.
   * - SRAM ports
     - The data SRAMs and the command SRAM take at most one access per
       cycle, and a delayed command write is never lost.
   * - Encoder
     - A beat 1 reaches the encoder only behind its own beat 0.
   * - Replay starts
     - At most one start per edge and none within 4 edges of another. A
       deferred start always finds the spare edge clear. At most one entry
       is ``ACTIVE``, and it is the burst under replay.
   * - Admission
     - The top admits no burst at edge A unless ``ing_hold`` was loaded low
       at A-3, which the room bound of the slice assumes.
   * - Syndromes
     - No syndrome message that the PHY returns in time is dropped.
   * - Progress
     - From every state the skid buffer can drain, every entry can retire
       and the record count can return to zero.

Left out
--------

The in-flight count and the window are not modelled, because they only stop
the controller, which the model may do at any edge. Core reset and the quiet
period, unexpected syndromes, read-back data, the comparator and the verify
timer are left to the message model or the testbench. A verify-read can end
at any edge after the burst enters ``VERIFY``, which includes every real
round trip. Log records of the burst under replay, the hold they put on
address reads, the return stages of those reads and ``log_lost`` are not
modelled. The registered free-entry search is not modelled, and a new burst
takes the lowest free tracked entry or an untracked one. Revision B changes
only which classes replay, so it adds nothing here.

The model's PHY returns syndromes as early as the edge after the one that
launches the last beat, while the interface requires both beats to have left
``dfi_``. The results therefore hold with one cycle of margin on that rule.

Results
=======

The runs of ``make model`` gave the figures below on four threads.

.. list-table::
   :header-rows: 1
   :widths: 30 16 18 12 24

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - Messages, revision A
     - 760,577
     - 5,515,788
     - 7 s
     - No error
   * - Messages, revision B
     - 977,135
     - 7,209,928
     - 9 s
     - No error
   * - Pipeline
     - 775,531
     - 2,748,918
     - 131 s
     - No error

The pipeline model spends 21 s on the search and the rest on the proof of
its liveness properties. ``make model`` takes about three minutes with
compilation, and the sixteen seeded faults take about four minutes more, the
pipeline faults on one thread. Every cover statement was reached,
among them a stale read-back dropped, syndromes dropped in the quiet period,
a failure after the third try, a full skid buffer, a replay started while a
beat 0 waits in the codeword register, a replay on the spare edge, a command
write delayed by a replay read and first replayed beats after 6 and 7
cycles.

With the PHY timing above, the room bound never delays a replay. With both
room terms forced true the pipeline model reaches the same 775,531 states
with no error. The bound decides only when syndromes come earlier than the
interface allows, as faults 15 and 16 show.

The fifth cycle of ``ing_hold`` is needed, as fault 9 shows, and in the model
it is decided by the ingress register alone. With the skid-count term of the
hold removed the pipeline model reaches the same 775,531 states with no
error, while without the beat 0 term it stops with the error of fault 9.

Two larger runs were made once by editing the constants, and are not part of
``make model``. The message model with 4 bursts reached 12,660,385 states in
107 s with no error. The pipeline model with 3 tracked entries reached
8,920,000 states in 300 s with no safety error. Its liveness properties were
removed for that run, because the search alone takes the whole limit. Cover
statements are reported only at the end of a search, so that run checked
none of them.

Decisions
=========

Writing the models required the decisions below. The status gives the
document that now states each of them.

.. list-table::
   :header-rows: 1
   :widths: 6 70 24

   * - No.
     - Decision
     - Status
   * - 1
     - An allocation takes the lowest free entry.
     - Model only
   * - 2
     - The DRAM executes the commands for one address in the order the
       controller issues them. Syndromes and read-backs return in any order
       and with any delay, at the earliest at the edge after the one that
       launches the last beat.
     - Environment
   * - 3
     - Each ``sched_`` lane keeps its order. A done report comes after the
       allocation report of its burst, and an allocation report comes after
       the done report of the previous burst with the same tag.
     - Interface
   * - 4
     - A read-back whose verify-read timed out arrives before the same entry
       and try number are requested again.
     - Interface
   * - 5
     - Every syndrome of a burst sent before a core reset arrives within the
       quiet period, and the controller sends no burst until its verify-reads
       from before the reset have returned. Messages dropped in the quiet
       period are not counted as protocol errors.
     - Interface
   * - 6
     - The window never exceeds ``ENTRIES``, whatever ``WIN_INIT`` holds.
     - Interface
   * - 7
     - Beat 0 of an ingress burst waits in the codeword register and moves
       to the PHY output register at the edge that loads its beat 1. The
       top does not pair beats.
     - Specification
   * - 8
     - The replay decision uses the class register and the entry state
       looked up at N+1. A second message for the same tag in the next cycle
       missed the first one's write and is dropped.
     - Interface
   * - 9
     - A replay that starts at D blocks beat-0 loads of the codeword
       register at D and D+1 and beat-1 loads from D to D+4. It starts at
       N+3 when the decision finds a beat 0 in the codeword register with
       its beat 1 next.
     - Specification
   * - 10
     - ``ing_hold`` is loaded high from D to D+3, and at D+4 only if the
       ingress register then holds a beat 0 or the skid buffer holds 4
       beats. The top admits a new burst at edge A only if ``ing_hold`` was
       loaded low at A-3.
     - Interface
   * - 11
     - A burst whose own syndromes ask for another try is not another replay
       in progress and restarts at once. A verify result frees the replay
       slot from the next cycle. The oldest queued burst starts before a new
       request, and the syndrome lane's burst is queued ahead of the verify
       lane's burst of the same cycle.
     - Specification
   * - 12
     - Only records of uncorrectable first transmissions read the command
       SRAM, in a cycle that neither a replay nor an ingress write uses.
       Records of the burst under replay take the address from its held
       command.
     - Interface
   * - 13
     - A replay starts only when the skid count and a bound on the beats
       that can still arrive, taken from the last five values of
       ``ing_hold``, fit in the skid buffer.
     - Specification
   * - 14
     - The 7-cycle bound applies when no other burst is in ``RESENT``,
       ``VERIFY`` or ``QUEUED``. A burst queued by a verify result needs at
       least two edges to start, and a burst whose syndromes are decided in
       that time queues behind it.
     - Not yet in the specification

No minimum syndrome latency is needed. The pipeline model passes with
syndromes sampled at the edge after the one that launches the last beat.

Counterexamples
===============

Each fault of ``make -C model faults`` removes one rule of the protocol, and
the checker must stop with the error named in the makefile. The table below
gives the shortest counterexample, the rule adopted against it and the bench
run to which the counterexample is assigned as a directed case. Faults 5, 6,
9 to 12, 15 and 16 showed rules that the plan did not state. Pipeline edges
are counted from the start edge D of the first replay.

.. list-table::
   :header-rows: 1
   :widths: 4 18 44 20 14

   * - No.
     - Fault
     - Counterexample
     - Rule adopted
     - Bench run
   * - 1
     - ``same_address``
     - Two bursts to one address are accepted back to back and are both
       live.
     - Same-address rule with tags from ``sched_alloc_tag`` (R5, R13)
     - ``same_address``
   * - 2
     - ``no_quiet_period``
     - Burst 1 in entry 0 has uncorrectable syndromes in flight when the core
       reset comes. Burst 2 takes entry 0 after the reset, and burst 1's
       syndromes are taken as burst 2's.
     - Quiet period of 192 cycles after a core reset (R14)
     - ``core_reset``
   * - 3
     - ``try_number_ignored``
     - The verify-read of try 2 times out and try 3 reaches ``VERIFY``. The
       late read-back of try 2 is then taken as the result of try 3.
     - Try number in the verify tag (R3)
     - ``verify``
   * - 4
     - ``revision_b_every_try``
     - A first transmission with two corrected codewords is replayed, the
       replay returns two corrected codewords again, and it is replayed
       again. Good data would fail after its third try.
     - Revision B rule on the first transmission only (R8)
     - ``corrected``
   * - 5
     - ``alloc_before_done``
     - Burst 1 retires on its verify-read. Burst 2 takes the same entry, and
       its allocation report reaches the controller before burst 1's done
       report, so the controller finds the tag still live. Had it accepted
       the report, burst 1's done report would then have ended burst 2.
     - Decision 3
     - ``same_address``
   * - 6
     - ``window_above_entries``
     - With a window of 3, two entries and three addresses, the third
       admitted burst finds no free entry.
     - Decision 6
     - ``win_min``
   * - 7
     - ``tag_reused_early``
     - The try-1 verify-read of burst 1 times out and burst 1 retires on try
       2. Burst 2 takes the same entry and issues its own try-1 verify-read
       while burst 1's read-back with that tag is still in flight.
     - Decision 4
     - ``verify``
   * - 8
     - ``skid_of_three``
     - The replay starts while beat 0 of a burst waits in the codeword
       register with its beat 1 one stage short of the slice. That beat 1
       and the next three beats arrive from D to D+3, and none can leave
       before D+5.
     - Skid buffer of 4 beats (R2)
     - ``replay``
   * - 9
     - ``hold_of_four``
     - ``ing_hold`` is high for 4 cycles even when a beat 0 is in the
       ingress register at D+4. A burst admitted at D+2 keeps its beat 1
       back, and the replay's own syndromes, uncorrectable again, are
       sampled at D+6. At the decision the room bound is not met, and the
       first beat of the next try reaches the pins after 8 cycles.
     - Decision 10
     - ``replay``
   * - 10
     - ``top_hold_late``
     - A top that registers ``ing_hold`` once more admits a burst at H+3
       after a rise at H, a burst that the room bound does not count.
     - Decision 10
     - ``replay``
   * - 11
     - ``beat_zero_not_held``
     - The controller leaves idle cycles after beat 0. A beat 0 that leaves
       the codeword register alone is followed on ``dfi_`` by an idle cycle.
     - Decision 7
     - ``replay``
   * - 12
     - ``beat_one_in_window``
     - A beat 1 loaded into the codeword register at D+3 sends its beat 0 to
       the PHY output register in the replay's first slot.
     - Decision 9
     - ``replay``
   * - 13
     - ``no_spare_edge``
     - The decision finds a beat 0 in the codeword register with its beat 1
       next. Starting at once blocks both, five beats arrive from D to D+4,
       and the skid buffer overflows.
     - Replays start between bursts, on the spare edge (R15)
     - ``replay``
   * - 14
     - ``replay_waits_for_skid``
     - A replay that waits for an empty skid buffer reaches the pins later
       than 7 cycles after its syndromes.
     - A starting replay goes ahead of every admitted beat (R2)
     - ``replay``
   * - 15
     - ``early_syndromes``
     - The PHY returns the replay's syndromes at the edge that launches its
       beat 1. The next try is decided at D+6 with 4 beats in the skid
       buffer and a beat 0 in the ingress register, the room bound queues
       it, and its first beat reaches the pins after 8 cycles.
     - Syndromes only after both beats have left ``dfi_`` (interface)
     - ``replay``
   * - 16
     - ``early_without_room``
     - The same early syndromes without the room bound start the next try
       at D+6, and the skid buffer overflows.
     - Decision 13
     - ``replay``

Counterexamples in the testbench
================================

Every counterexample above is repeated in the top-level testbench, either
by a directed case or by a check that random traffic already meets. The
pipeline cases of the ``replay`` run use channel 0 with the other channels
idle. Burst A is held in ``SENT`` and its uncorrectable syndromes are
sampled at edge N, while the controller offers ingress bursts at exact edges
around N. Latencies count from N to the cycle in which the first replayed
beat is on the ``dfi_`` pins. The checks named below are the bench's own,
and the general ones apply in every run. Each ``dfi_`` beat 1 must follow
its beat 0 in the next cycle with the same tag, every accepted burst must
reach ``dfi_`` once and in order, and every done report must match the
reference model.

The table below gives the run and the check for each fault.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Fault
     - Run
     - Case and check
   * - ``same_address``
     - ``same_address``
     - Two to twelve addresses per channel at full rate. The assertion
       ``same_address_rule`` fires on a beat 0 to an address whose burst has
       not had its done report, with tags mapped through
       ``sched_alloc_tag``. The DRAM must hold a burst's data at its done
       report.
   * - ``no_quiet_period``
     - ``core_reset``
     - One burst per channel keeps its syndromes until 100 cycles after the
       release of ``rst_n``, clean on two channels and uncorrectable on
       two. A beat accepted within 192 cycles of the release fails, and so
       does any report, request or beat that those syndromes cause. The
       first eight bursts after the reset are uncorrectable and must be
       replayed once and verified.
   * - ``try_number_ignored``
     - ``verify``
     - A matching read-back of try 2 arrives while try 3 is in ``VERIFY``.
       It must be dropped and counted in ``PROTOCOL``, and a verify done
       report before the read-back of try 3 fails as unexpected.
   * - ``revision_b_every_try``
     - ``corrected``
     - One burst per channel reports two corrected codewords on every try.
       In revision A no channel may replay. With the revision B switch the
       bench expects one replay and then a verify-read, which the twelve
       runs do not exercise.
   * - ``alloc_before_done``
     - ``same_address``, ``win_min``
     - An allocation report for a tag that the controller still maps to a
       live burst fails, as do an allocation report and a done report for
       one tag in one cycle. In ``win_min`` the window is 1 and syndromes
       return after 2 cycles, so every burst takes the tag just freed.
   * - ``window_above_entries``
     - ``registers``, ``win_min``, ``storm``
     - ``WIN_INIT`` = 255 must read back as ``ENTRIES`` in ``WINDOW``, and
       ``WIN_INIT`` = 0 as 1 with traffic going on. In ``storm``
       (``WIN_INIT`` = 255, every burst uncorrectable) the live bursts may
       not exceed the window by more than 4, and no tag may be reported
       beyond ``ENTRIES`` or while it is live.
   * - ``tag_reused_early``
     - ``verify``
     - The timed-out read-back of a burst arrives while the next burst, which
       must have taken the same tag, waits for its replay. The read-back
       must be dropped and counted,
       and the second burst must retire on its own read-back. The
       assertion ``readback_tag_rule`` stops the bench's PHY from delivering
       a read-back once its 9-bit tag has been requested again.
   * - ``skid_of_three``
     - ``replay``
     - Case "late beat 1". Burst X has beat 0 at N-3 and beat 1 at N-1, Y
       follows at N and N+1, and Z has beat 0 at N+2 and beat 1 at N+12.
       The first replayed beat must come after exactly 6 cycles, and a lost
       beat fails as a burst accepted but not sent.
   * - ``hold_of_four``
     - ``replay``
     - Case "open burst". Bursts start at N-2, N, N+2 and N+4, the last one
       with its beat 1 at N+20. The replay's own syndromes, uncorrectable
       again, are sampled at N+8, and the next try must reach the pins after
       exactly 6 cycles.
   * - ``top_hold_late``
     - ``replay``
     - No directed case. Full-rate replays on every channel must lose at
       most 4 ingress cycles each, and every beat must reach ``dfi_`` once.
   * - ``beat_zero_not_held``
     - ``replay``
     - The controller holds beat 1 back by 1 or 3 cycles just as a replay
       starts, eight times per channel. Beat 1 must follow its beat 0 on
       ``dfi_`` in the next cycle.
   * - ``beat_one_in_window``
     - ``replay``
     - Case "burst in window". One burst is accepted at N and N+1. The
       replay must come after exactly 6 cycles, followed by the burst.
   * - ``no_spare_edge``
     - ``replay``
     - Cases "spare edge" and "direct start", full rate with a beat 0
       accepted at N-3 and at N-2. The first replayed beat must come after
       exactly 7 and 6 cycles, with no beat between the two beats of a
       burst.
   * - ``replay_waits_for_skid``
     - ``replay``
     - Case "open burst" checks a replay of 6 cycles with beats in the skid
       buffer. Directed bursts in the full-rate traffic have replays whose
       own syndromes return 2 to 9 cycles after their last beat. Every
       replay decided with no other
       burst in ``RESENT``, ``VERIFY`` or ``QUEUED`` must reach the pins
       within 7 cycles.
   * - ``early_syndromes``, ``early_without_room``
     - every run
     - The assertion ``syndrome_timing_rule`` stops the bench's PHY from
       returning syndromes before the edge after the one at which beat 1
       left the PHY output register. The PHY schedules syndromes from the
       beat 1 it sees on the pins, so it cannot be earlier at present, and
       the assertion guards later changes of the PHY model.
   * - Decision 14
     - ``verify``
     - A mismatch on beat 1 of a read-back, sampled at P, queues burst A,
       and uncorrectable syndromes of burst B are sampled at P+1 and, in a
       second case, at P+2. B must be replayed after the second try of A,
       and the 7-cycle bound is not applied to B.
