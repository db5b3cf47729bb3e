=========================
rpb_top protocol models
=========================

.. sectnum::

The retry scheduler of ``rpb_slice`` reads the state of an entry when its
syndromes or read-back arrive and writes it back a few cycles later, while the
controller, the PHY and the DRAM go on independently. Its protocol is checked
in two Murphi models of one slice. The message model covers the life of the
entries between controller, slice and DRAM. The pipeline model follows the
replay path, the ingress path and the skid buffer cycle by cycle. Both are
written from the specification (document "rpb_top write-data replay buffer
specification", sections on the entry life cycle and on pipelines and
latencies) and from the interface (document "rpb_top interface and register
map", section "Ordering and shared resources").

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

The model (``model/rpb_pipeline.m``) takes one step per ``clk`` edge. It
contains the top's ``ctl_wready`` register, the three ingress stages and the
registered ``ing_hold``, and in the slice the ingress register, the skid
buffer, the codeword register, the PHY output register, the syndrome and class
registers, the read address, SRAM output and read data stages, the entry
table, the replay queue and the record queue of the log path. Each edge the
controller may offer a beat, the PHY may return the syndromes of one
transmission that has left the pins, and the verify-read of the burst in
``VERIFY`` may end in a match or a retry. Bursts that take no tracked entry
stand for the rest of the table.

The replay path is timed as in the table below, with N the edge that captures
the syndromes in the port register.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Edge
     - Replay between bursts
     - Codeword register holding a first beat
   * - N+1
     - Class registered
     - Class registered
   * - N+2
     - Decision, read address of beat 0, ``ing_hold`` pulse
     - Decision, second ingress beat into the codeword register,
       ``ing_hold`` pulse
   * - N+3
     - SRAM read of beat 0, read address of beat 1
     - Read address of beat 0
   * - N+4
     - SRAM read of beat 1, read data of beat 0
     - SRAM read of beat 0
   * - N+5
     - First replayed beat in the PHY output register
     - Read data of beat 0
   * - N+6
     - Second replayed beat
     - First replayed beat in the PHY output register
   * - Pins
     - 6 cycles from syndromes to first beat
     - 7 cycles

The model has 2 tracked entries, a skid buffer of 4 beats, 3 tries, burst
sequence numbers modulo 4 and a record queue of 2.

Checks
------

The model checks the properties below at every edge.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Property
     - Check
   * - Skid buffer
     - Never holds more than 4 beats, and can always drain.
   * - PHY port
     - The two beats of a burst, new or replayed, leave on consecutive
       cycles, beat 0 first. Ingress bursts leave in acceptance order with no
       beat lost.
   * - Latency
     - When no other replay is in progress or queued, the first replayed beat
       reaches the pins at most 7 cycles after the syndromes.
   * - SRAM ports
     - The data SRAMs and the command SRAM are used at most once per cycle,
       and a replay never starts while another one's beats still move.
   * - Bursts
     - A replay never splits an ingress burst, and the second beat always
       follows its first into the encoder.
   * - Progress
     - From every state the skid buffer can drain, every entry can retire and
       the record queue can empty.

Left out
--------

The in-flight count and the window are not modelled, because untracked bursts
never run out of entries. Core reset, unexpected syndromes, read-back data and
the comparator are left to the message model or the testbench. The verify
time-out appears only as a retry in some later cycle. Revision B changes only
which classes replay, so it adds nothing here.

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
     - 6 s
     - No error
   * - Messages, revision B
     - 977,135
     - 7,209,928
     - 8 s
     - No error
   * - Pipeline
     - 327,632
     - 1,163,592
     - 29 s
     - No error

``make model`` takes about one minute with compilation, and the fourteen
seeded faults take about two minutes more. Every cover statement
was reached, among them a stale read-back dropped, syndromes dropped in the
quiet period, a failure after the third try, a full skid buffer, a replay on
the spare edge and first replayed beats after 6 and 7 cycles.

Two larger runs were made once by editing the constants, and are not part of
``make model``. The message model with 4 bursts reached 12,660,385 states in
107 s with no error. The pipeline model with 3 tracked entries reached
5,456,516 states in 127 s with no safety error, with its liveness properties
removed because their proof did not end within 10 minutes.

Decisions
=========

Writing the models required the decisions below. Those marked with an
interface change are not yet in the interface document.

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
       and with any delay of at least one cycle after the last beat.
     - Environment
   * - 3
     - Each ``sched_`` lane keeps its order. A done report comes after the
       allocation report of its burst, and an allocation report comes after
       the done report of the previous burst with the same tag.
     - Interface change
   * - 4
     - A read-back whose verify-read timed out arrives before the same entry
       and try number are requested again.
     - Interface
   * - 5
     - Every syndrome of a burst sent before a core reset arrives within the
       quiet period, and the controller sends no burst until its verify-reads
       from before the reset have returned. Messages dropped in the quiet
       period are not counted as protocol errors.
     - Interface change (counting)
   * - 6
     - The window never exceeds ``ENTRIES``, whatever ``WIN_INIT`` holds.
     - Interface change
   * - 7
     - The top forwards a first beat to the slice only when its second beat
       is in the stage behind it, so the beats of a burst reach ``ing_`` on
       consecutive cycles.
     - Interface change
   * - 8
     - The replay decision is made in the cycle before N+2 from the class
       register and the entry table as written at N+1, and it also stops the
       encoder at N+2. A decision taken earlier must still see a replay that
       started one cycle before, or two replays can start together.
     - Specification
   * - 9
     - A starting replay keeps the codeword register empty for four edges,
       two for the SRAM reads and two for the PHY output register.
     - Specification
   * - 10
     - ``ing_hold`` is a pulse of one cycle at each replay start. The top then
       accepts no new burst until four cycles without an accepted beat have
       passed, and cycles that the controller leaves idle, inside a burst
       too, count among them.
     - Interface change
   * - 11
     - A burst whose own syndromes ask for another try is not another replay
       in progress and restarts at once. A verify result frees the replay slot
       from the next cycle. The oldest queued burst starts before a new
       request, and a verify retry is queued ahead of a syndrome retry of the
       same cycle.
     - Specification
   * - 12
     - Only records of uncorrectable results read the command SRAM, in a
       cycle that neither a replay nor an ingress write uses. Verify records
       take the address from the command held for the burst in ``VERIFY``.
     - Specification

No minimum syndrome latency is needed. The pipeline model passes with
syndromes captured at the edge after the last beat enters the PHY output
register.

Counterexamples
===============

Each fault of ``make -C model faults`` removes one rule of the protocol, and
the checker must stop with the error named in the makefile. The table below
gives the shortest counterexample, the rule adopted against it and the bench
run to which the counterexample is assigned as a directed case. Faults 5, 6,
8, 11 and 12 showed rules that the plan did not yet state.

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
     - ``gap_counts_cycles``
     - A replay fills the skid buffer with 4 beats. The controller starts a
       burst just before the hold takes effect and leaves its second beat
       for 3 cycles, so a hold that counts cycles ends after 3 idle cycles.
       One beat stays in the skid buffer under full-rate traffic, and the
       next replay overflows it.
     - Decision 10
     - ``replay``
   * - 9
     - ``gap_of_three``
     - Three idle cycles leave one beat in the skid buffer, and the next
       replay overflows it.
     - Gap of four cycles (R11)
     - ``replay``
   * - 10
     - ``skid_of_three``
     - A replay under full-rate traffic needs four places.
     - Skid buffer of 4 beats (R2)
     - ``replay``
   * - 11
     - ``no_beat_pairing``
     - The controller leaves one idle cycle between the beats of a burst. The
       slice releases the first beat to the encoder, and the second is not
       there at the next edge.
     - Decision 7
     - ``replay``
   * - 12
     - ``slice_pairs_beats``
     - Without pairing in the top, the slice must hold a first beat until its
       second arrives. The waiting beat takes a place in the skid buffer, and
       a replay then overflows it.
     - Decision 7
     - ``replay``
   * - 13
     - ``no_spare_edge``
     - The replay is decided while the codeword register holds a first beat,
       and starting at once splits that burst on the PHY port.
     - Replays start between bursts, on the spare edge (R15)
     - ``replay``
   * - 14
     - ``replay_waits_for_skid``
     - A replay that waits for an empty skid buffer reaches the pins later
       than 7 cycles after its syndromes.
     - A starting replay goes ahead of every admitted beat (R2)
     - ``replay``
