=================================================
rpb_top write-data replay buffer specification
=================================================

.. sectnum::

Design
======

Function
--------

``rpb_top`` protects the write data of four DRAM pseudo-channels in a GPU
memory controller. Each channel is served by its own copy of the hardened
partition ``rpb_slice`` (instances ``u_slice0`` to ``u_slice3``). A slice
encodes each 64-byte write burst into eight (72,64) SEC-DED codewords, sends
them to the PHY and keeps them in SRAM until the DRAM side has returned the
burst's syndromes. A burst that arrives uncorrectable is written again ahead
of new traffic and then read back for verification, with up to three replays.
The top contains the ingress pipelines with admission control, an error-rate
monitor per channel that sets the channel's window of bursts in flight, a
256-record error log and the APB4 registers.

The ports, the register map, the log record and the ordering rules are given
in the document "rpb_top interface and register map", which this
specification does not repeat. The block is implemented in ASAP7 and closed
at SS, 0.63 V and 100 C with 5% OCV, with hold also checked at FF.

Throughput
----------

A slice accepts one burst of two 256-bit beats every two cycles while no
replay is in progress. At 1.0625 GHz this is 64 B every 1.882 ns, which gives
34 GB/s per slice and 136 GB/s for the block. Each replay costs its channel's
ingress two bursts (section 7.3).

Clocks and modes
================

The block has a core clock ``clk`` and an APB clock ``pclk``, and two modes.
The settings of each mode are listed below.

=============  ===========================  ==============
Signal         ``func``                     ``shift``
=============  ===========================  ==============
``clk``        941 ps (1.0625 GHz)          10 ns
``pclk``       10 ns, asynchronous to clk   10 ns
``rst_n``      functional                   held inactive
``presetn``    functional                   held inactive
``scan_en``    0                            1
``test_mode``  0                            1
=============  ===========================  ==============

``pclk`` clocks only the APB slave and the configuration registers of
``rpb_apb_regs``. Every signal between the two domains passes through
``rpb_sync`` or a handshake built from it. Clock uncertainty is 28 ps for
setup and 8 ps for hold in both modes.

Each reset is asserted asynchronously and released through ``rpb_reset_sync``
in its own domain. Every flop inside the slice has a synchronous reset or
none, because no ASAP7 scan flop has an asynchronous reset. The slice takes
its ``rst_n`` from a flop in the top, one per slice, that registers the
synchronized core reset, and registers it once more before its own reset
tree. The top's core logic takes the synchronized core reset through two
flops in the same way, so the top and the slices enter and leave reset at
the same edges. Only ``ctl_wready``, the ``sched_`` port registers and the
status access also take the synchronized reset itself, so that they stop at
once. The port registers of ``ing_valid``, ``phy_syn_valid`` and
``phy_rd_valid`` have no reset, so that each port drives its flop alone, and
the stage behind each of them masks it. Only the reset synchronizers and the
first stages of clock-domain synchronizers have an asynchronous reset or stay
out of the scan chains. The effect of each reset alone is given in section 8.

Slice
=====

Units
-----

A slice contains the units below.

========================  ======================================================
Module                    Function
========================  ======================================================
``rpb_ecc_encoder``       check bytes of the four data words of a beat
``rpb_replay_buffer``     entry table, data and command SRAMs, address copies
``rpb_syndrome_decoder``  class of each codeword and of the burst, corrected
                          count
``rpb_retry_scheduler``   replay queue and decision, tries, verify-read
                          requests, ingress hold, done reports
``rpb_comparator``        read-back beats against the verify buffer
========================  ======================================================

SRAMs, clock gates and synchronizers are used only through their wrappers
(``rpb_sram_256x64``, ``rpb_sram_256x32``, ``rpb_sram_128x64``,
``rpb_clock_gate``, ``rpb_sync`` and ``rpb_reset_sync``).

Data layout and memories
------------------------

A codeword beat carries the four 64-bit data words of a beat, each with its
check byte, 288 bits in the layout of the interface document's section
"Conventions". The slice keeps data word k of each beat in its own SRAM and
the four check bytes of the beat in a fifth, so that a beat is written or
read in one cycle. The SRAMs are single-ported with one read or one write per
cycle. The memories of the block are listed below.

.. list-table::
   :header-rows: 1
   :widths: 26 22 10 42

   * - Instance
     - Macro
     - Count
     - Contents
   * - ``u_data0`` to ``u_data3``
     - ``fakeram_256x64``
     - 4 per slice
     - data words 0 to 3 of each beat, row 2 x entry + beat
   * - ``u_check``
     - ``fakeram7_256x32``
     - 1 per slice
     - the four check bytes of each beat, same row
   * - ``u_command``
     - ``fakeram7_128x64``
     - 1 per slice
     - the write command of each entry, row = entry
   * - ``u_log_low``, ``u_log_high``
     - ``fakeram_256x64``
     - 2 in the top
     - bits 63:0 and 127:64 of one log record per row

The block therefore holds 6 SRAMs in each slice and 26 in all. The number of
replay entries is the parameter ``ENTRIES`` of 96 to 128, with a 7-bit tag.
It sizes the entry table and the rows in use, never the macros. At 128 entries
the two beats of each entry fill the 256 rows of a data SRAM.

Top
===

Units
-----

The top contains the units below.

=====================  ===========================  ===================================
Module                 Instances                    Function
=====================  ===========================  ===================================
``rpb_ingress``        ``u_ingress0`` to ``3``      admission, ``ctl_wready``, pipeline
                                                    into the slice
``rpb_err_monitor``    ``u_monitor0`` to ``3``      window and status counters of a
                                                    channel
``rpb_err_log``        ``u_err_log``                holding registers, arbiter, ring,
                                                    two log SRAMs
``rpb_apb_regs``       ``u_apb_regs``               APB4 slave, configuration registers,
                                                    clock-domain crossings
``rpb_reset_sync``     one per clock domain         reset synchronizers
=====================  ===========================  ===================================

Admission
---------

The ingress of a channel admits a new burst when the settings have been
loaded since the last core reset, the top's register of the slice's
``ing_hold`` is low, and the next value of the channel's in-flight count is
below its window. The decision is registered into ``ctl_wready`` in one
cycle. Admission is decided per burst, so beat 1 of an admitted burst is
always accepted.

The count includes a burst from the edge after the one that accepts its
beat 0. It falls by one for each done report of the slice, or by two when
both done lanes report in the same cycle. The count register and
``ctl_wready`` are loaded from the same next count, so the edge after the one
at which the top registers a done report can accept the next burst. Because
``ing_hold`` is registered in the top, a rise at slice edge H still lets one
last burst be accepted at H+2, and after a fall at F the first burst is
accepted at F+3. A beat 0 is therefore accepted at edge A only if
``ing_hold`` was loaded low at A-3.

The window stays between 1 and ``ENTRIES`` whatever the registers hold. An
entry is freed inside the slice before the top's count falls, so an admitted
burst always finds a free entry. Which free entry it takes is not specified,
and the controller learns the tag from the allocation report.

Error-rate monitor
------------------

The monitor of each channel counts the syndrome messages that the slice takes
(one per transmission of a burst, replays included, and none for a dropped
message), their corrected codewords and their uncorrectable results. A period
ends with its 4,096th message, and the window is then set from the
uncorrectable count U of that period as follows:

* If U is at least ``ERR_HI``, the window becomes the larger of half the
  window, rounded down, and ``WIN_MIN``.
* Otherwise, if U is at most ``ERR_LO``, the window grows by ``WIN_STEP``,
  but not above ``ENTRIES``.
* Otherwise the window is kept.

A period that meets both thresholds therefore counts as bad, and a
window that ``WIN_INIT`` has set below ``WIN_MIN`` is raised to ``WIN_MIN``
by a bad period. The new window is loaded at edge N+6, where N is the edge at
which the slice sampled the period's last message. ``WIN_INIT`` and
``WIN_MIN`` are clamped as the register map states.

While ``CTRL`` bit 0 is 0, and until the settings have been loaded after a
core reset, the window is held at ``WIN_INIT`` and the period counters are
held at zero. A new period starts when bit 0 changes from 0 to 1. A write
of 1 while it is 1 leaves the period running. A window below the in-flight
count only stops admission until enough bursts have ended.

Error log
---------

The slices offer a log record for each uncorrectable syndrome result,
read-back mismatch and verify time-out, and mark the record that ends a
burst's third replay as failed. The address field of a record comes from one
of two sources:

* A record of a first transmission (try 0) reads it from the command SRAM.
  It waits for a free cycle of the SRAM port in a queue of 4 slots, and a
  record that finds the queue full is dropped and reported on ``log_lost``.
  Only these records can be lost in the slice.
* A record of the burst under replay (an uncorrectable replay, a mismatch or
  a time-out) takes it from the command that the replay holds. These records
  are never dropped in the slice, and they read no SRAM because a failed
  burst's entry can be given to a new burst before an SRAM read would return.

The top adds the channel and a time stamp and writes the record into a ring
of 256 records, which software reads through ``LOG_DATA`` and advances with
``LOG_POP``.

Syndromes cannot be held back, and the four slices can offer four records in
one cycle while the log SRAMs take one write per cycle. Each channel
therefore has one holding register, a round-robin arbiter writes one holding
register per cycle, and a record that finds its holding register or the ring
full is dropped and counted in the channel's ``LOG_DROPPED``. The records
reported on ``log_lost`` are counted there too. For each channel, the records
offered equal the records written plus those counted as dropped.

An APB read of ``LOG_DATA`` takes the log SRAMs ahead of a record write and
is served with 3 or 4 wait states of ``pclk``, like every other status read.
Its clk side runs a fixed sequence of 5 edges and answers within 8 clk cycles
of the request toggle, which is less than one ``pclk`` period. The
acknowledge then passes a two-flop synchronizer, and the fourth wait state
occurs when its first stage resolves one ``pclk`` edge late. Record writes
never delay the read. The exact outcomes of these meetings are given in the
interface document's section "Ordering and shared resources".

Entry life cycle
================

States
------

An entry is allocated when the first beat of a burst reaches the slice, and
its index is the burst's tag on ``dfi_`` and ``phy_``. The slice reports each
allocation on the ``sched_alloc_`` lane in the order in which the bursts were
accepted, before any request or done report for that burst. Each entry is in
one of the five states below.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - State
     - Event
     - Next state
   * - ``FREE``
     - allocation
     - ``SENT``
   * - ``SENT``
     - syndromes clean or corrected
     - ``FREE``, retired
   * - ``SENT``
     - syndromes uncorrectable
     - ``QUEUED``
   * - ``QUEUED``
     - replay starts, try number incremented
     - ``RESENT``
   * - ``RESENT``
     - syndromes clean or corrected
     - ``VERIFY``, verify-read requested
   * - ``RESENT``
     - syndromes uncorrectable
     - ``QUEUED``, or ``FREE`` as failed after try 3
   * - ``VERIFY``
     - both read-back beats equal the verify buffer
     - ``FREE``, retired
   * - ``VERIFY``
     - a mismatch, or no first read-back beat within the verify time-out
     - ``QUEUED``, or ``FREE`` as failed after try 3

Try 0 is the first transmission and tries 1 to 3 are replays. A burst fails
when its third replay ends uncorrectable, with a mismatch or with a time-out.
At most one message is outstanding for an entry at any time, and a timed-out
verify-read counts as outstanding until its try number is used again for that
entry.

The entry table encodes four states, ``FREE``, ``SENT``, ``QUEUED`` and
``ACTIVE``. ``RESENT`` and ``VERIFY`` share the code ``ACTIVE``, because only
one burst per slice can be in either of them, and the retry scheduler holds
that burst's tag, try number and phase in its own registers. A burst that
starts straight from its decision passes through ``QUEUED`` without waiting.

Replays
-------

A burst that waits for a replay stays in ``QUEUED``, and the bursts are
replayed in the order in which they were queued. When the syndrome lane and
the verify lane queue a burst each in the same cycle, the syndrome lane's
burst goes first. One burst per slice at a time is in ``RESENT`` or
``VERIFY``, and the others wait without holding the ingress. A replay sends
its two codeword beats on ``dfi_`` and the burst's command on ``sched_req_``
with the verify flag at 0, and loads the two data beats into the verify
buffer.

A replay starts at its start edge D, at which the read address registers of
the data SRAMs load. A replay decided on syndromes that the slice sampled at
edge N starts at D = N+2, or at N+3 (the spare edge) when a beat 0 waits in
the codeword register with its beat 1 due at N+2. The burst starts straight
from the decision when all of the following hold:

* No replay has started in the previous 4 edges.
* No burst is in ``RESENT`` or ``VERIFY``, other than the burst whose
  syndromes are being decided.
* The replay queue is empty.
* The skid buffer has room for the beats that can still arrive (section 7.2).

Otherwise the burst is queued. The head of the queue starts at the first edge
at which the first, second and fourth conditions hold and no beat 0 waits
with its beat 1 next.

A starting replay takes the data SRAMs and the PHY output register ahead of
the admitted beats, which wait in a skid buffer of four beats at the slice's
ingress, and ``ing_hold`` makes the top leave a gap of two bursts so that the
buffer drains (section 7.3). The hold is raised only for the gap that a
starting replay needs, not while a burst is in ``VERIFY``.

Beat 0 of an ingress burst may wait in the codeword register, and it moves
to the PHY output register only at the edge that loads its beat 1 into the
codeword register. The two beats of every burst therefore leave on
consecutive cycles, and beats of two bursts never interleave on ``dfi_``.
Idle cycles that the controller leaves between the beats of a burst never
reach ``dfi_``, and back-to-back beats lose no cycle. The top does not pair
beats.

Verify-reads
------------

When a replay's syndromes are clean or corrected, the entry enters ``VERIFY``
and the slice requests a verify-read on ``sched_req_`` with the verify flag at
1 and a 9-bit tag holding the entry and the try number. On entry to
``VERIFY`` only the comparator's first-beat flags are cleared, so a beat of an
earlier try cannot complete a comparison. The data of the verify buffer stays
as the replay loaded it.

The verify time-out is ``VERIFY_TIMEOUT`` cycles of ``clk``, counted from the
edge Q that loads the verify request into the slice's ``sch_req_`` register.
Only the first read-back beat is timed. A read-back whose first beat is in
time completes, however late its second beat comes, and a first beat that
arrives in the cycle in which the time-out falls wins over it. The exact
edges are given in the interface document's section "Ordering and shared
resources".

Reports
-------

A syndrome message is taken for an entry in ``SENT``, and for the entry in
``RESENT`` once the replayed beat 0 has been launched. Every other syndrome
message, and every read-back beat that its entry does not expect, is dropped
and counted in the channel's ``PROTOCOL`` register, as the interface document
lists. The slice reports these drops on the one-bit ``evt_protocol_error``,
so two drops in one cycle are reported over two cycles. A backlog of up to 15
drops, besides the one reported in that cycle, waits in a saturating counter,
and drops beyond it are not counted.

Each end of an entry, retired or failed, is reported with its tag on one of
two lanes. The syndrome lane (``sched_syn_done_``) reports ends on syndromes,
and the verify lane (``sched_ver_done_``) reports ends on a verify-read. Both
lanes can report different entries in one cycle, so no end waits for another.
The controller must not send a burst to an address while an earlier burst to
that address is live, because a replay would otherwise overwrite the newer
data. It maps tags to addresses through the allocation report.

Limitations
-----------

The design leaves two weaknesses open, and the interface document places the
requirements that cover them on the PHY.

* The second read-back beat has no time-out. If the PHY loses it, the entry
  stays in ``VERIFY``, and no further replay starts in that slice, because
  one burst at a time can be in ``RESENT`` or ``VERIFY``. The PHY must
  therefore return both beats of every verify-read.
* A replay's request reaches ``sched_req_`` one cycle after its replayed
  beat 0 is on ``dfi_``, because the top registers every ``sched_`` output
  while ``dfi_`` passes the top through buffers only. The PHY pairs the
  replayed data with the controller's write command by tag.

Error correction code
=====================

Each 64-bit data word is protected by an 8-bit check byte of a Hsiao (72,64)
code with odd-weight columns. The column of codeword bit i in the
parity-check matrix is the byte below:

* Data bits 0 to 55 take the 56 bytes of weight 3 in ascending order (data
  bit 0 is 0x07 and data bit 55 is 0xE0).
* Data bits 56 to 63 take the first eight bytes of weight 5 in ascending
  order (0x1F, 0x2F, 0x37, 0x3B, 0x3D, 0x3E, 0x4F and 0x57).
* Check bit j (codeword bit 64 + j) takes the byte 1 << j.

The check byte of a word is the XOR of the columns of its set data bits. The
PHY returns one syndrome byte per codeword, the XOR of the columns of the
received codeword's set bits. The decoder classes each syndrome as shown
below.

==========================================  ==============
Syndrome                                    Class
==========================================  ==============
zero                                        clean
equal to one of the 72 columns              corrected
any other value                             uncorrectable
==========================================  ==============

A burst is uncorrectable when any of its eight codewords is, corrected when
none is uncorrectable and at least one is corrected, and clean otherwise. The
decoder also counts the corrected codewords of the burst (0 to 8), which the
monitor and the revision-B replay rule use.

Pipelines and latencies
=======================

Latencies are counted from pin to pin. A signal sampled at edge N arrived in
the cycle before N, and a register loaded at edge L drives its pins in the
cycle after L.

Write path
----------

The write path has three stages in the top and three in the slice. The skid
buffer is bypassed while it is empty, and the encoder feeds the codeword
register, which writes the SRAMs and feeds the PHY output multiplexer. The
edges at which beat 0 of a burst is loaded are listed below, with A as the
edge that accepts it at the controller pins and the beats back to back.

=====  ==========================================
Edge   Register
=====  ==========================================
A      top port register (beat accepted)
A+1    top pipeline register
A+2    top ``ing_`` register
A+3    slice ingress register
A+4    codeword register, after the encoder
A+5    PHY output register, beat 0 on ``dfi_``
=====  ==========================================

Beat 1 follows one edge behind, so 6 cycles pass from the edge that accepts
beat 0 to the edge that launches beat 1. A beat 0 whose beat 1 has not
reached the slice waits in the codeword register, and it is loaded into the
PHY output register at the edge that loads its beat 1 into the codeword
register. The write of a burst's command is registered at the port of the
command SRAM at the edge after beat 0 reaches the slice's ingress register,
or one edge later when a replay's command read takes that edge.

Replay path
-----------

When no other burst of the slice is in ``QUEUED``, ``RESENT`` or ``VERIFY``,
the first replayed beat reaches the ``dfi_`` pins 6 cycles after the syndromes arrive,
or 7 when the spare edge is used, whatever the ingress traffic. The syndromes
are sampled in the port register at N, and the codeword classes, burst class
and corrected count are registered at N+1. The replay decision writes the
entry state at N+2, and the replay then occupies the slot below from its
start edge D.

.. list-table::
   :header-rows: 1
   :widths: 8 30 18 22 22

   * - Edge
     - Data SRAMs
     - Command SRAM
     - PHY output register and verify buffer
     - Codeword register loads
   * - D
     - read address of beat 0 registered, one copy per SRAM column
     - read address registered
     -
     - none
   * - D+1
     - beat 0 read, read address of beat 1 registered
     - command read
     -
     - none
   * - D+2
     - beat 1 read, beat 0 read data registered
     - command held
     -
     - beat 0 only
   * - D+3
     - beat 1 read data registered
     - command loaded into ``sch_req_``
     - beat 0
     - beat 0 only
   * - D+4
     -
     -
     - beat 1
     - beat 0 only

The first replayed beat is thus loaded into the PHY output register at D+3,
which is N+5, or N+6 on the spare edge. From D+5 a beat 1 can load again,
and the beat 0 waiting for it follows the replay on ``dfi_`` without a gap.
Syndromes of the burst under replay that the slice samples before D+3 are
dropped as protocol errors, including those that arrive while its start
waits for the spare edge.

A start needs room in the skid buffer for the beats that can still arrive.
The slice takes a bound on them from its skid count and from the values of
``ing_hold`` at its last five edges, relying on the top's admission rule of
section 4.2. A replay therefore keeps its slot from D until D+8, the first
edge at which a new start can find room under full-rate traffic. A syndrome
sampled at N while another replay's slot is open (D <= N < D+8) has its first
replayed beat on the pins at most 6 cycles after D+8, and one sampled at D+8
or later is held to the 7 cycles above. Meeting 7 cycles inside the slot
would need a larger skid buffer.

Ingress hold and skid buffer
----------------------------

``ing_hold`` is loaded high at D to D+3, and at D+4 only if, after edge D+3,
the ingress register holds a beat 0 or the skid buffer holds 4 beats. In
steady full-rate traffic both hold, the hold lasts 5 cycles, and with the
top's reaction of section 4.2 no beat 0 is accepted at the controller pins at
edges D+3 to D+7. The last burst before the gap reaches the slice at D+5 and
D+6, and the next at D+11. When a controller pause has shifted the burst
phase before D, the fifth cycle is left out, so the gap stays at two bursts
instead of growing to five beat slots. At full rate, D always falls one edge
after a beat 0 has reached the slice's ingress register, because a start that
would meet a beat 0 with its beat 1 next moves to the spare edge. The beats
held in the skid buffer at full rate are listed below.

================  =====
After edge        Beats
================  =====
D                 1
D+1               2
D+2               2
D+3               3
D+4               4
D+5 to D+7        4
D+8               3
D+9               2
D+10              1
D+11              0
================  =====

Four beats suffice. From D to D+4 the codeword register takes at most one
beat (a beat 0 at D+2), while the ingress register delivers the beats that it
loaded at D-1 to D+3, so at most 4 beats wait after D+4. From D+5 one beat
leaves per edge while the last burst before the gap arrives, so the count
stays at 4. The ingress register loads no beat at D+7 to D+10, and the
buffer drains by D+11. The controller loses exactly 4 beat slots (2 bursts)
per replay, which are the PHY slots from D+1 to D+4 that carry no ingress
beat.

A hold of 4 cycles would let the next burst be accepted at D+7 and reach the
slice at D+10, while one beat still waits. Under full-rate traffic the skid
buffer would then never drain, and the next replay would find no room for
thousands of cycles, so 5 cycles is the shortest hold in that phase. In the
shifted phase the skid buffer peaks at 3 beats and 4 cycles drain it.

Events and requests
-------------------

The edges at which the slice's port registers and the top's registers
(``sched_`` and the monitor's event register) load the outcome of a message
are listed below. N is the edge at
which the slice samples a syndrome message, and M the edge at which it
samples the second read-back beat.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Outcome
     - Slice port register
     - Top register
   * - done report on the syndrome lane, ``evt_decoded``
     - N+3
     - N+4
   * - done report on the verify lane
     - M+3
     - M+4
   * - verify-read request
     - Q = N+3
     - Q+1
   * - replay request
     - D+3
     - D+4

Window loop
-----------

A burst occupies its window slot from the edge A that accepts its beat 0
until the next burst can be accepted in that slot. The PHY returns the
syndromes at most 180 cycles after the edge that launches the burst's last
beat. The slot turns in the cycles below.

===============================================================  ======
Interval                                                         Cycles
===============================================================  ======
accept of beat 0 (A) to launch of beat 1 (A+6)                   6
launch of beat 1 to syndromes sampled in the slice (N)           180 at most
N to the done report registered in the top (N+4)                 4
to the count and ``ctl_wready`` loaded (N+5) and next accept     2
total                                                            192
===============================================================  ======

A channel with window W carries at most W bursts per 192 cycles, and full
rate needs one burst per two cycles, or 96 bursts. Any accepted value of
``ENTRIES`` therefore keeps full rate when the window is at least 96, and 128
entries leave 64 cycles of margin on the loop.

Resets
======

A reset of one domain alone has the effects listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Item
     - Core reset (``rst_n``)
     - APB reset (``presetn``)
   * - Entries
     - all end as ``FREE`` without a report
     - unchanged
   * - Status counters, windows, in-flight counts
     - cleared, windows to ``WIN_INIT``
     - unchanged
   * - Error log ring
     - emptied
     - unchanged
   * - Configuration registers (``pclk``)
     - unchanged
     - to their reset values
   * - Configuration copies (``clk``)
     - loaded again from the registers after release
     - follow the registers' reset values
   * - Ingress
     - ``ctl_wready`` low while asserted, closed after release until the
       slice's quiet period has ended
     - unchanged
   * - ``sched_throttle``
     - high from the first ``clk`` edge after the core reset is asserted
       and until the ingress opens
     - unchanged
   * - PHY returns
     - ignored in reset, dropped without count in the quiet period
     - unchanged
   * - APB port
     - served, status reads return 0 and ``LOG_POP`` has no effect from E1
       until the block leaves reset
     - ``apb_pready`` low while asserted

The core reset takes effect at the edges below. E1 is the first ``clk`` edge
after ``rst_n`` falls at the pin and R1 the first after it rises. A pulse
that no edge samples low acts as one that rises just before E1, so R1 is E1.
When the synchronizer resolves late, R4 and R5 come one edge later.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Edge
     - Effect
   * - fall of ``rst_n``
     - ``ctl_wready`` low, so no beat is accepted at E1 or later
   * - E1
     - ``sched_`` valids loaded low and ``sched_throttle`` high, status reads
       answered with 0; the core logic of the top and the slices runs on,
       but none of its reports reaches the pins
   * - E2
     - last edge that loads a beat 0 into a slice's PHY output register
   * - E3
     - the core logic of the top and the slices in reset; a beat 1 whose
       beat 0 is in the PHY output register is still loaded, and no beat
       leaves after it
   * - R4
     - the top and the slices leave reset (first sample of their reset
       high), and the slices' quiet period starts
   * - R5
     - first edge at which the core logic, the ``sched_`` port registers
       and the status access run again

No port accepts a transfer while the logic behind it is in reset.
``ctl_wready`` and ``apb_pready`` are gated by the asynchronously asserted
reset of their domain, so a reset asserted between two edges lets no
transfer complete at the next edge. A burst offered in the first cycle in
which ``ctl_wready`` is high again after a core reset is accepted as usual.
An APB access that starts in the first cycle after ``presetn`` is released
is extended by wait states until the slave has left reset, and is then
served.

A core reset does not reach the PHY or the DRAM, which may still return
syndromes of bursts sent before it. Those would otherwise retire new bursts
that were given the same tags. The slice therefore drops, without counting
them, the PHY returns that it samples up to 192 edges after it leaves reset
(the edge at which it first samples its ``rst_n`` high). This quiet period
covers the 180 cycles within which any burst launched before the reset
returns its syndromes. ``ing_hold`` is loaded low one edge after the quiet
period, so the first new burst is accepted three edges after that. The
configuration copies are loaded again through the crossing within 5 ``pclk``
cycles of the release, well inside the quiet period, and no burst is accepted
before they are. While ``presetn`` is asserted no copy is loaded, so after a
core reset the ingress stays closed until ``presetn`` has been released and
the copies have been loaded. The controller must cancel or drain its
outstanding verify-reads before it sends a new burst, because their
read-backs are not bounded by the block. A burst whose end was not reported
before the reset has an unknown outcome in DRAM.

An APB reset alone leaves traffic running. Its only effect on traffic is that
the monitor and the slices take the default configuration once the copies
have followed.

Floorplan
=========

Block
-----

The block is a rectangle of about 2:1. The four slices sit in a row along the
south edge, facing the PHY, with slice c at position c from west to east. A
strip of standard-cell rows between the south edge and the slices holds the
port buffers of the ``dfi_`` and ``phy_`` pins. Each of these 2,540 pins lies
directly below the matching slice pin, on the same layer and at the same x,
so it joins its buffer and the slice by a short straight route. The top's
M5 straps repeat every 5.616 um, which divides the slice pitch of
117.936 um, so the slice leaves 8 of every 117 M5 tracks of its south edge
free of pins and no strap crosses such a route. The ``ctl_``
and ``sched_`` pins of channel c lie on the north edge above slice c, and the
``apb_`` pins, ``clk`` and ``pclk`` in the middle of that edge. Each channel's
ingress and monitor sit in the top band above its slice, and the error log
and APB logic in the middle of the band. The regions of the block are listed
below.

=======================  ================  ========================================
Region                   Size (um)         Contents
=======================  ================  ========================================
block                    465 x 231
slice c (c = 0 to 3)     106.5 x 158.5     one partition
channel between slices   11.4 wide         routes only, no rows, 12 um at most
port buffer strip        464 x 3           ``dfi_`` and ``phy_`` buffers
top band                 464 x 68          ingress, monitors, log, APB
=======================  ================  ========================================

The channels hold no standard cells. Each is covered by a placement
blockage over the slices' height, and its row pieces and their taps are
removed at the floorplan, so that the top's logic stays in the band and in
the strip. Without them the placer spreads the error log and APB logic
under the middle pins into the channel between slices 1 and 2, about 30 um
below the band (1,004 cells in run 022). No route needs a buffer in a
channel, since no net joins the strip and the band. The floorplan check
fails on any cell or row in a channel.

The slice pitch must be a whole number of M5 strap pitches, so that every
slice sees the straps at the same offset. The least such pitch that leaves a
channel of at least 10 um is 21 x 5.616 = 117.936 um, which leaves channels
of 11.448 um beside the 106.488 um slices. The row of slices is
3 x 117.936 + 106.488 = 460.3 um, and with the keep-outs and margins the
block is 464.616 um wide. The height is the 3 um strip, the 158.5 um slices
and a band of 251 rows (67.8 um), so the block is 464.616 x 231.390 um, at a
ratio of 2.01:1 and 107,507 um2. The top's 17,000 cells take about 4,500 um2
with repair, and the two log SRAMs 1,404 um2, of the band's 31,400 um2. The
band is sized by the outline, not by the top's area, and the room left is
used by the four ingress buses as they spread from the north pins to the
slices.

Partition
---------

Each slice is a rectangle of about 1:1.5, taller than wide, with its ``dfi_``
and ``phy_`` pins (635) on the south edge and all other pins (570) on the
north edge. The data SRAMs stand in two columns against the west and east
edges, with their pin edges facing a central channel of standard cells. The
macros are never rotated by 90 degrees, because their pins are on M4. The
columns are listed below.

======  =======================================  =============  ===========
Column  Macros, north to south                   Orientation    Height (um)
======  =======================================  =============  ===========
west    ``u_data0``, ``u_data1``, ``u_command``  mirrored (MY)  105.6
east    ``u_data2``, ``u_data3``, ``u_check``    as drawn       126.0
======  =======================================  =============  ===========

The west column is mirrored so that its pins face east. The encoder and the
ingress registers sit in the north part of the central channel, the scheduler
and the entry table in the middle between the columns, and the read data
registers, the comparator and the PHY registers in the south part.

The core size follows from the frozen netlist's final layout at 48%
utilization (cells, taps and macros over the core). The macros take
4 x 16.72 x 42 um (data) + 8.36 x 42 um (check) + 16.72 x 21.6 um (command),
which is 3,521 um2. The standard cells of the frozen netlist take
4,311 um2 after scan, tree and repair, taps included (run 010).
The core therefore needs (4,311 + 3,521) / 0.48 = 16,318 um2, which a ratio
of 1:1.5 makes 104.30 x 156.45 um. On 1,932 sites of 0.054 um and 579 rows
of 0.27 um the core is 104.328 x 156.330 um (16,310 um2), and with margins of
1.08 um the die is 106.488 x 158.490 um (16,877 um2). Between the columns the
central channel is 104.328 - 2 x 16.72 = 70.9 um wide. The utilization check
holds the final layout to 48% within 1.5 points.

Power and routing
-----------------

Slices route on M1 to M6, and the top on M1 to M7. The slice's grid uses the
M1 and M2 rails, M5 straps, which also reach the SRAMs' M4 supply pins, and M6
straps, which are the slice's supply pins. The top joins them with M7 straps.

The chip reserves every third M7 track over the block for the controller's
command and address buses to the PHY. On the kit's M7 grid, counted from the
die's west edge, track i lies at 0.016 + 0.064 i um, and the reserved tracks
are index 2, 5, 8 and so on. Neither top wires nor straps use them, so a top
M7 strap is one track of minimum width (0.032 um) and keeps the minimum
spacing to the reserved tracks beside it. Top routing thus keeps two thirds
of M7.

The static IR-drop limit of 3% per rail is shared between the levels, because
their drops add. The shares are listed below.

==========  =====  =================
Level       Share  Drop at 0.63 V
==========  =====  =================
slice       1%     6.3 mV
top         2%     12.6 mV
total       3%     18.9 mV
==========  =====  =================

Each SRAM is taken at 4 mW, which is 24 mW per slice and 104 mW for the
block. In the top's analysis each slice is loaded with the power of its own
sign-off run, so the M7 straps carry the current of the whole block.

Clock tree and timing budgets
=============================

Clock tree
----------

Each slice builds its own ``clk`` tree from its clock pin in the middle of the
north edge. The SRAM clock pins are on the register tree. In the routed
slice the registers are clocked 242.0 to 287.2 ps after the clock pin at SS
(run 040).

The top builds its ``clk`` register tree, with the clock gates of the log,
the APB copy and the monitor counters, from the ``clk`` pin in the middle of
the north edge. The log SRAMs hang on their nearest leaves, as in the slice.
The four slice clock pins stay off that tree, because the tree builder
would balance them against the registers with the slice's insertion delay
and leave the top's registers between 236 and 537 ps (run 010). Each gets
a buffered branch of its own from the clock port, which runs south from
the pin to the band's lowest row and then along it to the slice, with a
BUFx12 about every 60 um and one more beside the slice pin. The 60 um
stages keep the clock slew low at their far end, where stages of 122 um
gave 82 to 139 ps (run 027). The slice's views are written for a sharp
clock edge, which the last buffer keeps at the pin. The branches are
balanced in rounds on placement parasitics, with the nominal arrivals at
SS. A slice whose registers, one mean insertion delay behind its pin,
would come more than 15 ps after the mean of the top's registers gets a
buffer ahead of the top's trees. One that comes more than 15 ps before it
gets another stage on its branch. A separate ``pclk`` tree serves the APB
domain.

The top's register trees are estimated with M5's resistance and a
capacitance of 0.126 fF/um, which matches their extraction (run 013). With
M5's own capacitance they come out 30 ps late at SS. The branches are
estimated with M5, which matches their extraction within 7 ps a stage
where they are routed on M4 to M6 (runs 013, 026 and 027). The tree stage
balances each slice to within 15 ps of the top registers' mean, and a
stage moves a branch by about 21 ps, so the slices can leave it up to
about 16 ps apart. The tree stage then moves the buffer ahead of each
branch's last north into the band, up to 30 um and no further than leaves
each of its two stages at most 60 um long, which lengthens both stages,
until the four pins lie within 3 ps of each other on its estimate. The
branches that cannot move set the aim, the latest of them. The last
buffer stays beside the slice pin, because moved up to 30 um away it
gives the pin more slew than the 24.9 ps at TT that the slice's
constraints give its clock port (25.9 and 26.5 ps at slices 1 and 2,
run 029). The slew at each slice pin is a target at TT, SS and FF
(``slice_pin_slew``, below). Two steps follow the tree stage:

* The route stage routes again, alone and on the clock layers (M4 to M7
  in the top, M4 to M6 in the slice), any clock net, a leaf too, whose
  guides lie below them beyond pin access, and fails if one is still off
  them. Clock wires below the clock layers add delay and slew, for
  example 25 ps at slice 3's clock pin from 98 um of M2 (run 026) and
  67.4 ps of clock slew at TT from leaves of 57 um mostly on M3
  (run 038).
* The hold stage balances the four slice clock pins on the extracted
  wires, at SS and FF, by the flavours of the branch buffers (same
  outline and pins, no wire change), to within 8 ps. The four pins are to
  lie within about 10 ps of each other on the routed wires (the target
  ``slice_clock_pins`` allows 11 ps).

A leaf of the register or gated trees whose sinks lie on two sides of a
macro is split after the tree is built, because a leaf routed round a
macro can exceed the clock slew limit (74.3 ps at TT against 60 round
``u_log_low``, run 026). The sinks beyond the macro get a copy of the
leaf buffer at their centre, so that they keep their number of stages.
Each copy is driven by a buffer of its own, of the cell that drives the
leaf buffer and placed beside it, fed from that cell's input, so that the
long wire to the copy is a net with one load. Behind a clock gate the
copy stays on the leaf buffer's input net. Every pin of both levels'
clock networks, the inputs of the tree's buffers and gates among them, is
held to the 60 ps of the clock slew limit at TT (``clock_net_slew``,
below), where sign-off counts register and macro clock pins alone.

Hold is repaired at FF with the kit's delay cells (HB1 to HB4) on both
levels. At the top, functional paths keep a margin of 8 ps and shift paths,
which run within one level, 0 ps. The slice's margins follow the class of
the path, as derived under "Hold margins by path class" below. At most 32%
of cells are SLVT.

Hold margins by path class
--------------------------

A hold margin covers what the timing that repairs a path does not yet see.
Two such differences are measured on the slice, and one reserve is kept:

* The routing allowance, 8 ps. The route stage repairs hold on the global
  routes' estimate, and the extracted wires take up to 8.2 ps from an
  endpoint (12.0 ps on the estimate and 3.8 ps extracted at the slice's
  worst endpoint in run 017). With the margins below the worst endpoint
  reads 8.0 ps on the estimate and 0.2 ps extracted (run 020).
* The agreement of the flow's extraction with sign-off's, 1 ps: the hold
  stage left 12.0 ps and sign-off read 11.7 ps on the same layout (run 016).
* The flat-timing reserve, 6 ps, kept at the slice's boundary and judged
  on the flat timing of both netlists (section "Sign-off", "Own checks").
  In flat timing a path inside a slice sees the slice's own tree from the
  slice's clock pin on, as in the slice's own run, and flat timing reads
  the same worst hold inside the slices as the slice's run does (11.7 ps
  at FF in run 016). A path across the boundary runs between two
  trees, and the top's branch, its derate and the views' arcs come in.

The classes and their margins, on the estimates of the tree and route
stages and on the extracted wires of the hold and ECO stages:

==============================================  ==========  =========
Class                                           Estimates   Extracted
==============================================  ==========  =========
Inside the slice: register to register          8 ps        1 ps
Shift hops, ``QN`` to the next ``SI``           8 ps        1 ps
Register to SRAM pin (the SRAMs' 50 ps hold)    8 ps        1 ps
Port paths, ``scan_in`` and ``scan_out`` too    14 ps       7 ps
==============================================  ==========  =========

The repair stages repair every path to the internal margin in one pass,
and the port paths to theirs by lowering the ports' minimum external delays
by the difference, 6 ps, while they repair (``port_hold_extra`` of the
slice's SDC, which sign-off leaves at its budget of 0). Their reports read
the ports at their own budgets. The port budgets count from the register
nearest the mean clock arrival at FF alone, which is the register that
sign-off's FF run takes. With SS and FF loaded together the rule would
pick another register, 0.7 ps away in hold at the worst input (run 020).
The top's port hold can bind at SS (``scan_in[6]`` in run 016) as well as
at FF, so the top's repairs take the SS register and then the FF register
for ``clk`` and ``pclk``. The hold and ECO stages of both levels report
each corner's worst port hold with that corner's register
(``6_hold_ports.txt``, ``6_eco_ports.txt``), which is the figure that
sign-off's run of that corner reads. The two agree within 0.1 ps at both
corners on both levels, inputs and outputs (runs 020 and 022).

One HB4 cell adds about 45 ps at FF, where a BUFx2 adds 12 ps, so both
levels repair hold with the delay cells. Buffers with a 12 ps margin on
every path cost the slice 7,231 hold cells for 5,572 flops, 3,131 of them
on shift hops (run 016). Shift hops between flops on one leaf of the tree
share the whole tree and need no cell, so the chains of both levels are
ordered by clock leaf once the tree is built (section "Scan chains"). On
the top this cuts the hold cells on shift hops from 797 to 167 (run 023).

Budgets
-------

Paths are closed at 941 ps with 28 ps of setup and 8 ps of hold uncertainty
and 5% OCV on cells and nets. The SRAMs have only a typical view and take a
derate of 10%, and figures that rest on them are estimates. Port budgets are
external delays in ``func`` mode, counted from the mean clock arrival at the
registers, and are listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 12 18 36

   * - Ports
     - Level
     - External delay
     - Left inside after uncertainty
   * - ``ctl_`` inputs and ``ctl_wready``
     - top
     - 424 ps
     - 489 ps
   * - ``sched_`` outputs
     - top
     - 518 ps
     - 395 ps
   * - ``dfi_``, ``phy_``
     - top
     - 376 ps
     - 537 ps
   * - ``dfi_``, ``phy_``
     - slice
     - 416 ps
     - 497 ps
   * - ``ing_``, ``sch_``, ``evt_``, ``log_``, ``cfg_``, ``rst_n``,
       ``scan_in``, ``scan_out``
     - slice
     - 565 ps (60%)
     - 348 ps
   * - ``apb_``
     - top
     - 5 ns
     - 4.97 ns
   * - ``scan_in``, ``scan_out`` in ``func``
     - top
     - 376 ps (40%)
     - 537 ps
   * - every port in ``shift``
     - top
     - 5 ns
     - 4.97 ns
   * - ``dfi_``, ``phy_`` in ``shift``
     - slice
     - 5.04 ns
     - 4.93 ns
   * - every other port in ``shift``
     - slice
     - 6 ns (60%)
     - 3.97 ns

Each top ``dfi_`` and ``phy_`` port has its own buffer in the strip, and the
buffer with its stub to the slice pin is given 40 ps. The slice closes these
ports at 376 + 40 = 416 ps. A path between the top and a slice runs from flop
to flop, because the slice registers every port at its boundary. Each side of
the boundary keeps to 40% of the period of such a path, and the remaining 20%
covers uncertainty and the skew between the trees, so the slice closes its
north ports with the external delay of 60% given above. The top registers
every ``sched_`` output beside the north pins. Driven straight from the
slice, whose side of the path takes 40% of the period, these outputs would
leave 941 - 376 - 518 - 28 = 19 ps for the wire across the 73 um band and a
port buffer.

Hold at the slice pins
----------------------

The slice closes hold at its inputs with a minimum external delay of 0,
counted from its own mean clock arrival. In the block the slices' registers
are clocked after the top's: on run 044's routed wires by 3.4 to 12.3 ps
at FF and 0.9 to 8.8 ps at SS. A ``phy_`` input that changes at the top's
reference register, as the block's budget allows, reaches the slice pin
through its port buffer alone, so the top must hold it back by the
difference. The top learns how far from the hold arc of the slice's
Liberty view at that pin, which it times against the clock at the slice
pin and repairs to its own hold margin of 8 ps.

That arc is the slice's latest clock latency to the capturing register,
less the earliest data path to it, plus the register's hold time. It is
derated as the slice's own sign-off derates the two paths (5% on cells and
nets, 10% on the SRAMs), and the clock takes the slew that the slice's port
driver gives at its clock port (20.8 ps at FF in run 040), which bounds
the slew of the top's tree at the slice pins. The derate is added in a session of its
own, because ``write_timing_model`` times the block without derates and the
top's cell derate does not reach a check arc. For ``phy_rd_data[211]`` at
FF the arc is 94.0 ps without derate at a sharp edge, 104.6 ps derated and
108.4 ps at the port's slew. A top repaired to the first figure misses
flat hold there by 2.5 ps (run 031).

A setup arc is timed with an input edge of 80 ps, and each data input of
the views has a ``max_transition`` of 80 ps, which the top's repair keeps
with its 20% slew margin. A slice's first cells slow with a slower edge,
which the setup arc of a sharp edge does not see (a 449.6 ps edge at
slice 3's ``scan_in[5]`` cost 33.5 ps of flat setup in run 036).

Aiming the slices' registers at the top's mean instead would move the
launch of every slice output as much earlier, and flat hold at the slice
boundary (15.0 ps at FF in run 044, against a reserve of 6 ps) would not
survive it.

Test and clock gating
=====================

Scan chains
-----------

Full scan uses the kit's scan flops. Synthesis maps the flops of the design
to ``DFFHQN`` cells of drive 1 to 3, and at placement each is replaced by the
``SDFH`` flop of the same drive and flavour, with its scan enable on
``scan_en``. The reset synchronizers and the first stages of the
clock-domain synchronizers, which only the top holds, stay plain flops
outside the chains. Any other flop without a scan twin stops the flow. The
chains are stitched by the project's own scripts after placement, because
the flow's scan insertion does not serve ASAP7. The chains of each level are
listed below.

===========  ===========  =======  ===================================
Level        Chains       Clock    Chains at the top pins
===========  ===========  =======  ===================================
``rpb_top``  0 to 6       clk      0 to 6
``rpb_top``  7            pclk     7
slice c      0 to 7       clk      8c+8 to 8c+15
===========  ===========  =======  ===================================

This gives 40 chains at the top pins, numbered as in the interface
document's section "Clocks, resets and test". Each scan flop is assigned to
the clock port that reaches its clock pin through buffers, inverters and
clock gates, and a flop on a clock without chains stops the stitching, so no
chain mixes clocks. The ports of chain 7 are timed against ``pclk`` in both
modes.

The chains are cut by location. The flops of one clock are sorted by x and
cut into two strips for each of its chains, with equal counts, so chain k of
that clock takes strips 2k and 2k+1 from the west. Within a strip the flops
are taken in bands of 2.16 um (8 rows), along x and turning at each band. A
chain runs south through its west strip and back north through its east one,
so that both of its ends lie near the north edge, where the scan pins are.
Each flop takes its ``SI`` from the ``QN`` of the flop before it, so the
shifted data is inverted at every position.

On both levels, the order within each chain is set again once the clock
tree is built. A shift hop between two flops on one leaf net of the tree shares
the whole tree, so its hold check sees neither skew nor derate on the
tree. Each chain keeps its flops, its first flop and its last, and visits
the rest leaf by leaf: leaves in the order in which the placed chain first
reached them, and the flops of a leaf nearest first from the flop before.
The ordering cuts the leaf changes along the slice's chains from 3,168 to
567, for 2% more placed wire (run 020), and along the top's from 3,437 to
723 (run 023). The order is written to
``reports/5_cts_chains.tsv``, which then replaces the scan stage's table.

Until the chains are stitched, every ``SI`` and the constant ``scan_out``
bits of the RTL are driven by tie cells. Stitching removes the tie cells that
are left without a load, and gives each ``scan_in`` port its own port buffer,
like every other switching input, while each ``scan_out`` keeps the buffer
that it got at placement. The long nets from the strips to the scan pins are
then repaired with the placement's wire length limit, and the cells are
legalized.

The order of every chain is written to ``reports/4_scan_chains.tsv`` in the
level's build folder, and the final order to ``reports/5_cts_chains.tsv``.
Each row gives the chain, the position (0 next to ``scan_in``), the
instance and the clock. The scan shift simulation of section 14.3 reads
the chains from the final table, which is handed over with the netlists.

Shift runs at 100 MHz on both clocks, and ``test_mode`` takes both resets
straight from their pins so that the reset trees are controlled.

Clock gates
-----------

Clock gates use ``ICGx1_ASAP7_75t_R`` through ``rpb_clock_gate``, with the
test enable on ``scan_en``. The gates of each level are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - Level
     - Gates
     - Registers gated
   * - ``rpb_slice``
     - 20
     - verify buffer (2), entry table, replay queue store, verify timer,
       quiet-period counter, request register, log records (5: the record
       of the burst under replay and the 4 queue slots), log output
       register, held command, holding command register, codeword register,
       skid buffer rows (4)
   * - ``rpb_top``
     - 31
     - status counters (6 per monitor), log holding registers (4), log SRAM
       data register, configuration registers, their ``clk`` copies

Clock trees
===========

Slice tree
----------

Each slice builds its ``clk`` tree from its clock pin in the middle of the
north edge, after the scan chains are stitched. The tree builder clusters
the clock pins of the registers in groups of at most 12 within 35 um and
drives them with ``BUFx4``, ``BUFx8`` and ``BUFx12`` of the LVT flavour,
with a ``BUFx12`` at the root. The register tree then has four levels
above its leaves, and each net of the last level drives 5 to 15 leaf
buffers over half the area that it would cover in a tree of three levels.
This keeps the slew at its far loads within the 60 ps at TT of
``clock_net_slew`` (41.1 ps in run 036). The tree's wires are estimated
with the resistance and capacitance of M5, and the tree is routed on the
clock layers of section 13.1.

The SRAM clock pins are taken off the clock net before the tree is built,
because the builder would otherwise give the SRAMs a tree of their own that
clocks them well before the registers that they talk to. After the build
each SRAM clock pin gets a buffer of its own, of the cell of the nearest
leaf buffer of the ungated register tree, driven from that leaf buffer's
input net and placed at the SRAM pin. The SRAMs are thus clocked at the leaf
level of the register tree, and no leaf is loaded by an SRAM clock pin,
which would delay every register on that leaf.

Top tree
--------

The top's ``clk`` tree reaches the top's own registers, the two log SRAMs
(taken off the net and given their own buffers as in the slice) and the
clock pins of the four slices. The slice clock pins are taken off the net
while the builder runs and then get the branches of section 10.1, which
reach each slice pin earlier by the insertion delay that the clock arcs of
the slice's timing view give, so that the slice's registers are balanced
with the top's. The ``pclk`` tree of the APB domain is built in the same
step from the ``pclk`` pin, with the same cells and settings.

Slice timing views
------------------

The top reads two sets of slice views. Its floorplan and placement use an
abstract of the placed slice with an ideal clock. Its clock tree arcs are
removed, because the unbuffered clock gates of a placed slice would appear
in them as several nanoseconds of insertion delay. From the clock tree on,
the top uses the views of the routed slice, which are written from the
slice's final database and SPEF with its clock propagated, so their clock
arcs carry the slice's insertion delay.

Each corner's Liberty view (SS, TT and FF) is written in a session of its
own, because with several corners loaded every view would take the slow
corner's clock-to-output. The constraints of the views create the clock
alone, without a driving cell, load or derate. A driving cell on the clock
port would be counted into every arc of the view, and the top's own
constraints set drivers, loads and derates. The LEF is written in the SS
session.

Timing repair
-------------

Once the tree is built and its wires estimated, the constraints are read
again, because the port budgets count from the mean clock arrival at the
registers; every later stage reads them after its parasitics, as sign-off
does. Timing is then repaired with the SS and FF corners loaded, and setup
is closed at SS and hold at FF. Setup is repaired with a margin of 10 ps.
Hold is repaired to the margins of section "Clock tree and timing
budgets": 8 ps at the top, and by path class in the slice, with hold
cells limited to 40% of the instances. ``scan_en`` is
left free during repair, so that the shift paths from ``QN`` to ``SI`` are
repaired for hold as well. The cells are then legalized, and the stage's
reports are taken in the functional mode. The routing stage repeats both
repairs on the global routing estimate with the same margins.

Routing and finish
==================

Layers
------

The routing layers of each level are listed below.

===============  ===========  ===========  ==============================
Level            Signals      Clock        Supply pins
===============  ===========  ===========  ==============================
``rpb_slice``    M2 to M6     M4 to M6     M6 straps
``rpb_top``      M2 to M7     M4 to M7     M7 straps
===============  ===========  ===========  ==============================

M1 is left to the cells' pins and the supply rails, as in the kit. The
reserved M7 tracks of section 9.3 are left out of the top's M7 track grid
when the floorplan is made, so neither router can use them. The grid keeps
the other two of every three tracks, which carry the top's M7 straps and its
signal wires.

Global and detailed routing
---------------------------

Global routing reduces the capacity of every routing layer by 0.25, which
keeps a quarter of the tracks in reserve for detailed routing, as the kit's
own setting does. It runs up to 50 congestion iterations and reports the
congestion that remains. Setup and hold are then repaired on the global
routing estimate (section 12.4), the cells are legalized, and the changed
nets are routed again incrementally. Detailed routing runs up to 64
iterations on 8 threads and writes the violations that remain to
``reports/6_route_drc.rpt``. A marker left counts only when the router's
checker, run afresh in a session of its own on the database as it stands,
finds it again over the marker's box widened by 2 um
(``reports/6_route_drc_fresh.rpt``). Each such marker then sends the
signal nets in it, and every other signal net whose wires pass within
1 um of it (2 um in the second round, 3 um in the third), back to the
router for another round of up to 30 iterations, while every other net
keeps its wires, as in the cell ECO stage; a kept net whose wires the
router changed goes back with its guides the same way. Up to three rounds
run. The router's report of the whole route stays in
``reports/6_route_drc_first.rpt`` and each round's counts in
``reports/6_route_repair.txt``. The stage fails with any marker left, so
no routed database with a routing violation reaches the later stages.

Timing ECO on the routed database
---------------------------------

The global-route estimate and the extracted wires differ by a few
picoseconds at some endpoints (hold at FF 5.8 ps short at one SRAM data
input in run 008). The stage ``6_hold`` therefore extracts the routed
wires, reads their parasitics at SS and FF, and mends every endpoint whose
setup slack is under 0 ps or whose hold slack is under the stage's margin
(8 ps at the top; 1 ps inside the slice and 7 ps on its port paths), with
``scan_en`` free so that shift paths are mended too.

It does so only by swapping cells on the endpoint's worst path to another
threshold-voltage flavour: slower flavours (SLVT, then LVT, then RVT) for
hold and faster ones for setup. The kit's flavours of a cell share its
outline and pins, so no cell moves and no wire changes, and the routed
database stays as the router left it. The cells are taken from the endpoint
back to the launching register, which is the last candidate; clock cells,
clock gates and macros are never swapped. A swap stays only if it improves
the endpoint and the other check keeps its margin at every pin of the cell.
The stage makes up to three rounds and writes the figures before and after
and each swap to its log and ``reports/6_hold_figures.txt``.

Cell ECO stage
--------------

A change that adds cells runs in the stage ``6_eco`` on the hold stage's
database (``make slice-eco``, ``make top-eco``). The top's chain runs it
after the hold stage and finishes from its database, so that slew and hold
are repaired once more on the extracted wires of the routed top. The route
stage repairs slew on global-route estimates, whose M6 capacitance can lie
about a third under the extracted one (one pin 3.2 ps over the slew limit
in run 014). Revision B's functional ECO runs it on the slice, and the
slice's revision A chain goes from ``6_hold`` to finish without it. Each
level's setup names the database that finish reads (``finish_source``). The
stage reads the hold stage's parasitics, removes the fillers, starts
incremental global routing, and then applies in turn an edit script of the
level (a netlist change), slew and capacitance repair, and hold cells at
each endpoint whose hold slack is under the stage's margin, one BUFx2 at a
time while setup keeps its margin. Every cell that was there and kept its
master is locked while the new ones are legalized, so no old cell moves.

Revision B runs the stage as a metal-only change (section on the
metal-only revision B): the edit takes spare cells in place of new ones,
no slew repair runs before routing, and hold cells are spare delay cells.

A net loses its wires when its pins changed or a cell on it moved or took
another master. Every other net keeps its wires and, while the detailed
router runs, gives up its routing guides, so that the router takes its
wires as they are instead of routing it again. With its guides kept, the
router would route every net again.
Kept clock nets route without their non-default rule and get it back
afterwards, because the router, reading their wires back, measures the
double spacing from the cells' own pins to the rails and marks about a
hundred faults on an unchanged database. Routing goes in rounds: every
marker, on a rerouted net, on a new cell or elsewhere, that the router's
checker finds again when run afresh on the database over the marker's
box widened by 2 um sends each signal net in it, a kept one too, and
every other signal net within 1 um of it (growing by 1 um each round)
back to the router. The router, meeting a fault, rips up kept nets, which
have no guides while it runs, and routes them again outside any guide; a
kept net whose wire length changed, or, other than a clock net, whose
count of wire entries changed, goes back with its guides the same way
(reason ``moved``); a kept net whose rule is lifted reads another length
until the rule is back, and is judged only by the list of kept nets whose
wires changed. A pin without access point (DRT-1231) sends its net
back the same way. Up to three rounds follow the first. The stage then checks
antennas (the kit's LEF has no antenna rules, so there is nothing to
repair), compares the wires of the nets that were not rerouted with their
state before, and writes the cells added, moved and removed, the nets
rerouted with their reasons, the route time and the slack before and after
to ``reports/6_eco_figures.txt``. It fails on any routing violation, on
its own nets and cells or elsewhere, any rerouted net left open, any old cell that moved without a new
master, and any antenna violation.

Finish
------

Fill is placed only after routing, because the routing stage still repairs
timing and legalizes the cells that it adds, which needs free sites. Only
plain fillers (``FILLER`` and ``FILLERxp5``) are used, because decap cells
placed after routing can break the spacing to the wires over them.

The finish stage writes the final database, the DEF, a Verilog netlist
without taps and fillers, and the SPEF. Parasitics are extracted with the
kit's single set of extraction rules, which serves every corner of the kit,
so each level has one SPEF for SS, TT and FF. The GDS is streamed from the
DEF with the kit's cell layouts. The kit's SRAMs have no layout, so their
cells stay empty, and the top's GDS takes the slice's own GDS in place of
its abstract.

Sign-off
========

Whole run
---------

``make signoff`` runs the whole sign-off of both levels with the installed
``signoff`` command and the project's own checks. Make reruns a stage only
when the content of its inputs has changed, so on a clean checkout the run
builds every stage of both levels, from synthesis to GDS. The steps are
listed below in the order in which they run.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Step
     - Contents
   * - slice layout
     - ``make slice-gds slice-views``, the slice's GDS and its views for the
       top
   * - slice sign-off
     - ``signoff run signoff/rpb_slice.toml``, run beside the steps that
       follow
   * - revision B slice
     - ``make rev-b-layout``, the ECO on the routed slice, then
       ``signoff run signoff/rpb_slice_eco.toml`` beside the steps that
       follow
   * - top layout
     - ``make top-gds``, the top on the routed slice's views, and
       ``make rev-b-block-gds``, the same top with the revision B slice
   * - own checks
     - the checks of section 14.3 on the final databases and netlists of
       both revisions, and ``make handoff``, beside the two block runs
   * - block sign-off
     - ``signoff run signoff/rpb_top.toml``, then
       ``signoff/rpb_top_eco.toml``, once both slice runs are over, since
       each block's levels check reads its slice's run. The two block runs
       go one after the other, because side by side with the own checks
       they exceed the machine's memory.
   * - targets
     - ``make check-targets`` and ``make rev-b-targets``, which read the
       four sign-off reports

The log of each step is kept in ``build/signoff-run``, and each level's
sign-off report in ``build/signoff/rpb_slice`` and ``build/signoff/rpb_top``.
A level's step passes only on ``SIGNOFF PASS``. ``SIGNOFF OPEN``, which means
that every failure is on the pending list, fails the step, because an open
level is not signed off. The design is signed off when one run passes every
step.

Configurations
--------------

Each level has one configuration, which includes the level's limits file
with the specification's targets. The two configurations are compared
below.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - ``signoff/rpb_slice.toml``
     - ``signoff/rpb_top.toml``
   * - Limits
     - ``rpb_slice.limits.toml``, with the static IR drop limit of 1% and
       routing up to M6
     - ``rpb_top.limits.toml``, with the limit of 2%, routing up to M7, the
       port budgets of the top and the bench's throughput goal
   * - Modes
     - ``func`` and ``shift``, each with its own SDC file
     - the same
   * - Port budgets
     - those of the slice (section 10.3), in the configuration itself
     - the limits file's, and the scan ports in ``func``
   * - Macros
     - the three SRAM types with their simulation models from
       ``tb/macros``, each SRAM at 4 mW
     - the same, and ``rpb_slice`` with the abstract LEF that the top was
       placed with, the slice's GDS and the routed slice's Liberty views
   * - Power of the slices
     - none
     - each slice instance at the power of the slice's own sign-off run
   * - Inserted test logic
     - the scan ports, with ``scan_en`` held at 0
     - the scan ports, with ``scan_en`` and ``test_mode`` held at 0
   * - Flow faults
     - four patches, each of which must stop the slice's placement with
       its message (unmatched constraint, unconstrained endpoint, rotated
       macro, open supply pin)
     - none

The top's run needs a passing run of the slice on the same GDS and RTL. It
times each slice by its Liberty view, so paths inside the slices are left to
the flat timing of the own checks.

Own checks
----------

The project's own checks cover what the ``signoff`` command does not
judge. Each runs on the final databases, netlists or sign-off reports and
fails when it cannot run, for example on a missing file or an unreadable
report. They are listed below with their make targets.

.. list-table::
   :header-rows: 1
   :widths: 20 24 56

   * - Check
     - Make target
     - Covers
   * - floorplan and scan
     - ``slice-check-final``, ``top-check-final``
     - Utilization, macro keep-outs and orientation, scan flops and the
       number of stitched chains, routing layers and pin sides of each
       level. At the top also the straight south routes, the channel
       widths, the M7 reservation and the ``sched_`` port registers.
   * - scan shift
     - ``scan-shift-slice``, ``scan-shift-top``
     - An Icarus simulation of the final netlist in shift mode, which
       passes data through every chain in the order of the chain file. The
       top's chains 8 to 39 run through the slice netlist.
   * - four-state reset
     - ``xcheck-slice``, ``xcheck-top``
     - A short Icarus simulation from an unknown state, in which no control
       output of the level's list is unknown after reset.
   * - flat timing
     - ``flat-sta``
     - Both final netlists linked in OpenSTA, with the top's SPEF and each
       slice's SPEF read for its instance, in both modes at SS and FF.
       It fails on negative setup or hold slack, and reports hold inside
       the slices and the paths across the slice boundary. The top's port
       budgets count from the register that the top's own sign-off takes,
       the nearest to the mean arrival of the top's registers alone. Taken
       over all sinks, the slices' registers (24 to 36 ps after the top's
       at SS) would move that register 25.2 ps later and cost every top
       port path as much in flat timing (run 028).
   * - clock slew
     - ``clock-slew``
     - The worst clock pins of each level at TT, SS and FF, of every kind
       and of the sinks alone, the slew at each slice clock pin on the
       top, and the slew that the slice's constraints give its clock port.
       It fails on the targets ``clock_net_slew`` and ``slice_pin_slew``.
   * - clock report
     - ``clock-report``
     - Insertion delay and skew of each clock per level and flat, at SS
       and FF. The top's row of slice sinks adds the slice's own insertion
       delay to the arrival at its clock pins.
   * - targets
     - ``check-targets``
     - The SLVT share of each level, the slice's utilization, the channels
       between slices and the M7 reservation of the final top, the IR drop
       of each level and of both together per supply net, 4 mW for every
       SRAM in both configurations, the hold of the paths across the
       slice boundary in flat timing, in both modes at SS and FF, against
       the 6 ps reserve, the spread of the four slice clock pins at SS and
       FF (11 ps), every clock-net pin of both levels within 60 ps at TT,
       and the slew at each slice clock pin within the slew of the slice's
       own clock port at TT, SS and FF.

The bad inputs of the own checks are kept under ``tests/cases``, and each
must make its check fail. CI runs them with ``make top-check-cases``,
``check-cases-own`` and ``check-cases-targets``.

Pending list
------------

``signoff/pending`` holds one row for each failure of a whole run that is
not yet fixed, with its figure and cause. A row of the ``signoff`` command
is keyed ``LEVEL:CHECK`` or ``LEVEL:CHECK:ITEM``, and a row of an own check
has a key without a colon. The command still runs and prints every listed check, and
ends ``SIGNOFF OPEN`` when nothing else fails. The own checks do not read the
list, so a listed own check still fails its step. A row is removed once
nothing fails under it. A fault of the command itself stays listed with a
reason that begins with ``tool:``, and a target that three different,
well-founded attempts have missed stays listed with its best figure and
cause.

Sizes
=====

Planned sizes
-------------

The planned sizes follow the measured ones where they differ, and the
estimates that the design started from are kept beside them. A synthesis
count leaves out buffers, ties and macros, as the sign-off's size check
does, and a placed count leaves out taps and fillers. A level's planned size
is its synthesis count, rounded. ``ENTRIES`` is 128, the largest accepted
value. The sizes of the levels in run 040 are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 11 11 26 18 10 10

   * - Level
     - Estimate
     - Planned
     - Synthesis
     - Placed
     - SRAMs
     - Instances
   * - ``rpb_slice``
     - 25,000
     - 20,500
     - 20,743 (22,452 with buffers and ties)
     - 27,061
     - 6
     - 4
   * - ``rpb_top``
     - 14,000
     - 17,000
     - 17,088 (17,861 with buffers and ties)
     - 27,973
     - 2
     - 1
   * - block
     - 114,000
     - 99,000
     - 100,060
     - 136,217
     - 26
     -

The slice is 17% under its estimate at 128 entries, so 128 is the accepted
value nearest to it. The top is 22% over its estimate. Neither level is
padded or cut to meet its estimate.

Top logic
---------

The flat netlist of the top keeps a unit's name only on its registers, so
the top's cells are counted by unit in a second synthesis of the same RTL
with the flow's script and the hierarchy kept. On the RTL of run 013 it
gave 18,204 cells, 7% more than that run's flat 17,007, because no logic
is shared across the units' boundaries. The counts of each unit, over all
of its instances, are listed below.

========================  =========  =======  ===========  ======
Unit                      Instances  Flops    Other cells  Cells
========================  =========  =======  ===========  ======
``rpb_ingress``           4          3,916    4,339        8,255
``rpb_err_monitor``       4          1,000    4,876        5,876
``rpb_apb_regs``          1          273      1,394        1,667
``rpb_err_log``           1          688      846          1,534
``rpb_top`` own logic     1          412      448          860
``rpb_reset_sync``        2          4        8            12
total                                6,293    11,911       18,204
========================  =========  =======  ===========  ======

The difference from the estimate lies in the inverters behind the flops.
Every flop is mapped to ``DFFHQN``, whose only output is inverted, so
synthesis adds an inverter behind most of them: the flat netlist holds
4,794 inverters against 6,293 flops. The ingress pipelines, whose three
beat stages are nearly all registers, carry 3,915 of these inverters, and
the top's own registers 416. The four ingress pipelines therefore hold most
of the difference, with 45% of the top's cells. Without the inverters the
top would count 12,213 cells.

Placed cells
------------

The placed cells of the block are 20% over the estimate of 114,000, while
its synthesized logic is 12% under it. Repair, the clock trees, the port
buffers and the spares add cells that the estimate did not count, and hold
repair adds the most: without the hold and repair cells the block holds
116,497 cells. The final databases of run 044 hold the cells below,
counted by ``make cell-count``, which sorts each cell by its master and by
the name that its stage gave it.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15

   * - Cells
     - Each slice
     - Top
     - Block
   * - logic, scan flops and clock gates
     - 20,962
     - 17,114
     - 100,962
   * - hold cells (``HB1`` to ``HB4``, and the top's ECO stage's)
     - 1,842
     - 2,984
     - 10,352
   * - port buffers
     - 1,196
     - 4,355
     - 9,139
   * - repair buffers for slew, capacitance, fanout and setup
     - 1,814
     - 2,268
     - 9,524
   * - clock tree buffers and inverters, slice branches, root and macro
       clock buffers
     - 680
     - 953
     - 3,673
   * - spare cells
     - 567
     - 455
     - 2,723
   * - placed standard cells
     - 27,061
     - 28,129
     - 136,373
   * - taps and row end caps
     - 1,879
     - 3,418
     - 10,934
   * - fillers and decaps
     - 272,751
     - 908,152
     - 1,999,156

The SRAMs (six in each slice, two in the top) are counted apart. Revision
B's slice holds the same cells, five of its spares taken into the logic.
The top's hold cells stay an open item (pending ``clock_tree``): the
specification expects a few hundred.

ECO provisions
==============

Revision B also replays a burst whose first transmission returns two or more
corrected codewords. After a replay the verify-read decides as in revision A,
so weak cells that are corrected on every try cannot use up the tries. The
decoder registers the corrected count from the start, and the monitor and the
reports already use it. The change is the single term ``needs_replay`` of the
retry scheduler, in the replay decision that precedes the start edge. It
sits beside the read address registers between the SRAM columns with spare
placement room and setup slack. It is made once, as a script on the routed
slice database, and adds or moves at most 150 cells. It leaves the clock
tree, macros, pins and power grid untouched and puts its new flops on
existing clock leaves and scan chains. It is proved equivalent to the
changed RTL, and both revisions are delivered.

In revision B one row of the state table changes. An entry in ``SENT``
whose syndromes hold two or more corrected codewords and none uncorrectable
goes to ``QUEUED``, as if they were uncorrectable. The count is the
decoder's corrected count of 0 to 8, not the burst class. A first
transmission is a message for an entry in ``SENT``, whatever try the
scheduler holds for the burst under replay. Such a burst gives
``evt_decoded`` at N+4 as in revision A but no done report on the
syndrome lane, and it ends on the verify lane like any replay.

The verify-read compares the raw read-back data, so mismatches and
time-outs still use up tries, and a burst that revision A retires can fail
in revision B. The replay queue's store has a row for every entry, so every
entry can wait at once. Each replay holds the slice's replay path for about
210 cycles at a syndrome latency of 180, and full rate therefore holds only
while fewer than about 0.9% of the bursts return two or more corrected
codewords (design review, W3).

Spare cells
-----------

Both levels carry clusters of spare cells in their base, so that a late
fix of the function can be made in the metal and via layers alone.
Revision B is made that way (section on the metal-only revision below). The
kinds are those that a fix in this design takes: the cells of revision B's
patch, two-input NAND and NOR, AOI21 and OAI21, the OA211, OR3 and OA22
gates that are most common in the slice's netlist after those, XOR2 and
XNOR2 for the codeword and syndrome logic, AO22 with an inverter as the
multiplexer (the kit's library has no multiplexer cell), and a buffer and a
delay cell for slew and hold repair in metal. Every spare is LVT, the first
flavour, so the SLVT share is unchanged. A cluster holds the cells below.

===============  =================================  =======  ====  =================================================
Kind             Cell                               Slice    Top   Use
===============  =================================  =======  ====  =================================================
inverter         ``INVx2``                          2        1     inversion, multiplexer select, revision B's patch
buffer           ``BUFx4``                          1        1     slew repair
delay            ``HB2xp67``                        1        1     hold repair
NAND2, NOR2      ``NAND2x1``, ``NOR2x1``            1, 1     1, 0  logic
AND2, OR2        ``AND2x2``, ``OR2x2``              1, 1     1, 1  logic, revision B's patch (AND2)
AND3, OR3, AND4  ``AND3x1``, ``OR3x1``, ``AND4x1``  1, 1, 1  0     logic, revision B's patch (OR3)
AOI21, OAI21     ``AOI21x1``, ``OAI21x1``           1, 1     1, 1  logic, revision B's patch (AOI21)
OA21             ``OA21x2``                         1        0     logic
OA211, OA22      ``OA211x2``, ``OA22x2``            1, 1     1, 0  logic
AO22             ``AO22x1``                         1        1     2:1 multiplexer
XOR2, XNOR2      ``XOR2x1``, ``XNOR2x1``            1, 1     1, 0  parity and syndrome terms
tie              ``TIELOx1``                        2        2     input ties
cells                                               21       13
===============  =================================  =======  ====  =================================================

Every spare input is tied low by a tie cell of its own cluster, at most 24
inputs to a tie, the flow's fanout bound, and every output is left open.
Spares and their tie nets are marked dont_touch, so that no later repair
sizes, buffers or removes them, and the placer still legalizes them with
the other cells.

The clusters are placed by query after global placement. The core is cut
into squares, and every square that standard cells cover to a given share
gets one cluster, at the placed cell nearest the centroid of the cells in
it, so clusters stand in the logic and never under a macro. The slice uses
squares of 21.6 um and a share of 10%, and the top, whose logic is thinner
in the band and in the port buffer strip, squares of 43.2 um and a share of
1%. The cluster sizes keep the spares at about 2% of each level's standard
cells. The clusters of each level, their share of the other standard
cells and the distance from every standard cell to its nearest cluster
are listed below (run 040, ``scripts/spare_distance.tcl``).

=======  ========  =====  ======  ==============  ==================
Level    Clusters  Cells  Share   Distance, mean  Beyond 43 um (max)
=======  ========  =====  ======  ==============  ==================
slice    27        567    2.14%   10.4 um         0.0% (48.0 um)
top      35        455    1.65%   14.3 um         1.3% (62.3 um)
=======  ========  =====  ======  ==============  ==================

A spare keeps its flavour and drive, and its wires run longer than those of
a cell placed for the purpose. At SS a 30 um wire (5.2 fF) on a spare's
output adds about 18 ps to an XOR2x1, 23 ps to an AO22x1, 29 ps to a
NAND2x1 and 35 ps to an HB2xp67, and an LVT gate in place of an SLVT one
costs 8 to 10 ps. A metal-only fix therefore suits paths with some tens of
picoseconds of setup slack, and the ECO stage times the patch's paths on
placement estimates before routing and stops on a setup miss there.

A fix of a few gates in one place is what the clusters cover: each kind
once or twice in every square, so a patch of the size of revision B's
takes its cells from one to three neighbouring clusters. A wider fix, such
as a 7-bit select (14 AO22) or a term on each of the eight syndromes (56
XOR gates), exceeds the nearby spares and is made as a cell ECO, which
changes the base. So is a fix that needs a new register. A gate of a
function that no cluster holds is made from the spare of its complement
and a spare inverter, at the cost of a stage.

No spare flops are placed. A spare flop would need a clock leaf and a place
on a scan chain, and a dont_touch flop stops the tree builder. The scan,
reset and equivalence checks see the spares as logic without loads: the
chains and the reset tree are those of the design, and the equivalence
check has no register to match for them.

Metal-only revision B
---------------------

Revision B is made on the routed revision A slice as a metal-only change.
Both revisions' synthesis maps the retry scheduler, which revision B
changes, and the encoder each apart from the rest of the slice, so that
the rest maps alike in the two. The patch generator proves the netlist
edit as before. The ECO stage then gives each patch cell, in the patch's
order, the free spare of its function nearest the mean of the placed pins
on its nets, and an inverter that follows a complement gate the spare
beside that gate's. In two rounds each other patch cell then tries the
nearest free spare of its function in each of the three clusters nearest
it, and keeps the one that gives the patch's paths the most setup slack on
placement estimates. The spare's pins are connected to the patch's nets in
place of its ties. Slew is judged on
the extracted wires after routing, and hold repair, where it is needed,
takes spare delay cells wired in at the failing pin, so no cell is added,
removed, moved or resized. The spare tie nets that lose loads, the patch's
new nets and the nets whose pins moved are routed again, and every other
net keeps its wires. Fill is placed by the same finish stage on the same
cells, so it is that of revision A. The layers that differ between the two
revisions' block GDS, which are the masks that revision B re-cuts, are
listed in the integration notes and checked by ``make rev-b-masks``, which
fails when a base layer differs.

Protocol models
===============

The entry life cycle and the scheduler pipeline are model-checked in Murphi,
one model of the messages and one of the pipeline cycle by cycle. Their
contents, sizes, checks and omissions, and the bench cases derived from their
counterexamples, are given in the document "rpb_top protocol models".

Verification
============

The self-checking testbench drives ``rpb_top`` as the controller, the
controller's scheduler, the PHY with its DRAM, and software on APB, and
checks the block against a reference model written from this specification.
Its runs are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Covers
   * - ``workload``
     - Sustained full-rate traffic on four channels with the window held at
       96 and every syndrome returned 180 cycles after the last beat's
       launch. It prints ``FIGURE gbps`` from the steady state, which must be
       at least 136, and gives the activity for power.
   * - ``replay``
     - Uncorrectable syndromes under full-rate traffic on all channels. At
       most 7 cycles from syndrome to first replayed beat, no beat lost,
       no interleaving of two bursts on ``dfi_``, and an ingress gap
       of at most two bursts per replay.
   * - ``verify``
     - Read-backs before, at and after the verify time-out, stale try
       numbers, mismatches and failure after the third replay.
   * - ``same_address``
     - Traffic to shared addresses under the controller's rule, with tags
       mapped through the allocation report.
   * - ``core_reset``
     - ``rst_n`` alone, asserted between edges in mid-traffic, with no
       transfer at or after the reset edge, stale syndromes after the release
       retiring no new burst, and an access in the first cycle after the
       ingress opens again. Pulses shorter than one period placed from two
       to seven edges after a syndrome's sampling or a burst's acceptance
       leave no ``sched_`` report, count, in-flight count or log record of
       an ended entry, and every ingress opens at the same edge. A longer
       reset falling at each of five edges around a burst's beat 0 at the
       PHY register leaves whole bursts on ``dfi_``, whose beats are checked
       in pairs at every edge of every run.
   * - ``apb_reset``
     - ``presetn`` alone, likewise, with an APB access in the first cycle
       after the release.
   * - ``storm``
     - Uncorrectable results on all channels, with records written plus
       records dropped equal to records offered.
   * - ``corrected``
     - Bursts with two or more corrected codewords, which revision A retires
       without a replay.
   * - ``win_min``
     - ``WIN_MIN`` at 0 with bad periods, where the window stays at 1 or
       more and traffic continues.
   * - ``registers``
     - Reset values, writes and reads of every register, read-only
       registers and ``apb_pslverr``, and status reads whose answer is given
       before a core reset and taken by the APB side during it.
   * - ``retire_same_cycle``
     - A syndrome retirement and a verify retirement in the same cycle, both
       reported, and the in-flight count falling by two.
