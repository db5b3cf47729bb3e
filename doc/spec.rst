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
34 GB/s per slice and 136 GB/s for the block. A replay takes the channel's PHY
write slots for two cycles, and the top then leaves a gap of two bursts in
that channel's ingress (section 5.2).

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
its ``rst_n`` from one flop in the top that registers the synchronized core
reset. Only the reset synchronizers and the first stages of clock-domain
synchronizers have an asynchronous reset or stay out of the scan chains. The
effect of each reset alone is given in section 8.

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

The ingress of a channel admits a new burst only while the channel's
in-flight count is below its window and the slice's ``ing_hold`` is low. The
decision compares the count with the window and is registered into
``ctl_wready`` in one cycle. Admission is decided per burst, so beat 1 of an
admitted burst is always accepted. The count rises at the edge that accepts
beat 0 and falls by one for each done report of the slice, or by two when both
done lanes report in the same cycle.

The window stays between 1 and ``ENTRIES`` whatever the registers hold. An
entry is freed inside the slice before the top's count falls, so an admitted
burst always finds a free entry. Which free entry it takes is not specified,
and the controller learns the tag from the allocation report.

Error-rate monitor
------------------

The monitor of each channel counts the syndrome messages decoded in the
channel (one per transmission of a burst), their corrected codewords and
their uncorrectable results. A period ends after 4,096 decoded messages, and
the window is then changed from the
uncorrectable count U of that period as follows:

* If U is at least ``ERR_HI``, the window is halved, but not below
  ``WIN_MIN`` and never below 1.
* Otherwise, if U is at most ``ERR_LO``, the window grows by ``WIN_STEP``,
  but not above ``ENTRIES``.
* Otherwise the window is kept.

While ``CTRL`` bit 0 is 0 the window is held at ``WIN_INIT`` and no period is
counted, and a new period starts when the bit is set. A ``WIN_INIT`` above
``ENTRIES`` is taken as ``ENTRIES``. A window below the in-flight count only
stops admission until enough bursts have ended.

Error log
---------

The slices offer a log record for each uncorrectable syndrome result,
read-back mismatch and verify time-out, and mark the record that ends a
burst's third replay as failed. The top adds the channel and a time stamp and
writes the record into a ring of 256 records, which software reads through
``LOG_DATA`` and advances with ``LOG_POP``.

Syndromes cannot be held back, and four slices can offer two records per
cycle while the log SRAMs take one write per cycle. Each channel therefore has
one holding register, a round-robin arbiter writes one holding register per
cycle, and a record that finds its holding register or the ring full is
dropped and counted in the channel's ``LOG_DROPPED``. Records lost in the
slice's own record queue (``log_lost``) are counted there too. For each
channel, the records offered equal the records written plus those counted as
dropped. An APB read of ``LOG_DATA`` takes the log SRAMs ahead of a record
write and is served within **[bound in pclk cycles, set from the RTL of the
error log]**. The exact outcomes of these meetings are given in the interface
document's section "Ordering and shared resources".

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

Replays
-------

A burst that waits for a replay stays in ``QUEUED``. One burst per slice at a
time is in ``RESENT`` or ``VERIFY``, and the others wait in arrival order
without holding the ingress. A replay sends the burst's command on
``sched_req_`` with the verify flag at 0 and its two codeword beats on
``dfi_``, and loads the two data beats into the verify buffer.

A starting replay takes the data SRAMs and the PHY write slots for two cycles
ahead of the admitted beats. Beats that meet it wait in a skid buffer of four
beats at the slice's ingress, and ``ing_hold`` makes the top leave a gap of
two bursts so that the buffer drains. The hold is raised only for the gap
that a starting replay needs, not while a burst is in ``VERIFY``. A replay
starts only between two bursts, and an ingress burst is passed to the encoder
only when its second beat follows directly, so the two beats of a burst
leave on consecutive cycles and beats of two bursts never interleave on
``dfi_``.

Verify-reads
------------

When a replay's syndromes are clean or corrected, the entry enters ``VERIFY``
and the slice requests a verify-read on ``sched_req_`` with the verify flag at
1 and a 9-bit tag holding the entry and the try number. The comparator's beat
flags are cleared on entry to ``VERIFY``, so a beat of an earlier try cannot
complete a comparison. The data of the verify buffer stays as the
replay loaded it.

The verify time-out is ``VERIFY_TIMEOUT`` cycles of ``clk``, counted from the
edge that launches the request on the slice's ``sch_req_`` port, which is one
cycle before the request shows on ``sched_req_valid``. A read-back whose first
beat is sampled at the slice's port register within the time-out completes,
even if its second beat arrives later. A match and a time-out in the same
cycle count as a match. A read-back beat with a stale try number, or for an
entry that is not in ``VERIFY``, is dropped.

Reports
-------

A syndrome message for an entry in ``SENT`` or ``RESENT`` is taken, and any
other syndrome message or read-back beat that its entry does not expect is
dropped and counted in the channel's ``PROTOCOL`` register. Each end of an
entry, retired or failed, is reported with its tag on one of two lanes: the
syndrome lane (``sched_syn_done_``) for ends on syndromes and the verify lane
(``sched_ver_done_``) for ends on a verify-read. Both lanes can report
different entries in one cycle, so no end waits for another. The controller
must not send a burst to an address while an earlier burst to that address is
live, because a replay would otherwise overwrite the newer data. It maps tags
to addresses through the allocation report.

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
edge that accepts it at the controller pins.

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
beat 0 to the edge that launches beat 1.

Replay path
-----------

When no other burst of the slice is in ``RESENT`` or ``VERIFY``, the first
replayed beat reaches the ``dfi_`` pins 6 cycles after the syndromes arrive,
or 7 when the spare edge is used, whatever the ingress traffic. The stages
from the syndrome port register are listed below.

=====  ==================================================================
Edge   Stage
=====  ==================================================================
N      syndromes sampled in the port register
N+1    codeword classes, burst class and corrected count registered
N+2    replay decision, entry state written, read address registered in
       one copy per SRAM column
N+3    SRAMs read
N+4    read data registered beside the SRAM columns
N+5    PHY output register, first replayed beat on ``dfi_``
=====  ==================================================================

The replay uses the one spare edge when, at the decision, beat 0 of an
ingress burst has already passed the skid buffer and beat 1 has not. The
replay then starts one edge later, after beat 1, which gives 7 cycles.

Window loop
-----------

A burst occupies its window slot from the edge that accepts its beat 0 until
the next burst can be accepted in that slot. The PHY returns the syndromes at
most 180 cycles after the edge that launches the burst's last beat. The slot
turns in the cycles below.

=========================================================  ======
Interval                                                   Cycles
=========================================================  ======
accept of beat 0 to launch of beat 1                       6
launch of beat 1 to syndromes sampled in the slice (N)     180 at most
N to in-flight count update (done report at N+3)           4
count update to registered ``ctl_wready`` and next accept  2
total                                                      192
=========================================================  ======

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
     - ``ctl_wready`` low while asserted, closed for at least 192 cycles
       after release
     - unchanged
   * - PHY returns
     - ignored while asserted, dropped without count for 192 cycles after
       release
     - unchanged
   * - APB port
     - served, status registers read their reset values
     - ``apb_pready`` low while asserted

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
that were given the same tags. The slice therefore drops every PHY return and
holds ``ing_hold`` high for 192 cycles after the release, which covers the 180
cycles within which any burst launched before the reset returns its syndromes.
The controller must cancel or drain its outstanding verify-reads before it
sends a new burst, because their read-backs are not bounded by the block. A
burst whose end was not reported before the reset has an unknown outcome in
DRAM.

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
so it joins its buffer and the slice by a short straight route. The ``ctl_``
and ``sched_`` pins of channel c lie on the north edge above slice c, and the
``apb_`` pins, ``clk`` and ``pclk`` in the middle of that edge. Each channel's
ingress and monitor sit in the top band above its slice, and the error log
and APB logic in the middle of the band. The regions of the block are listed
below.

=======================  ================  ========================================
Region                   Size (um)         Contents
=======================  ================  ========================================
block                    465 x 235
slice c (c = 0 to 3)     106 x 159         one partition
channel between slices   10 wide           routing only, 12 um at most
port buffer strip        465 x 3           ``dfi_`` and ``phy_`` buffers
top band                 465 x 73          ingress, monitors, log, APB
=======================  ================  ========================================

The row of slices is 4 x 106 + 3 x 10 = 454 um, and about 5.5 um at each side
give the width of 465 um. The height is the 3 um strip, the 159 um slices and
the band, and a band of 73 um gives the ratio of about 2:1. At the slice's
density of about 0.18 um2 per cell the top's 14,000 cells take about
2,500 um2, and the two log SRAMs 1,404 um2, of the band's 34,000 um2. The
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

The core size follows from the areas below. The macros take
4 x 16.72 x 42 um (data) + 8.36 x 42 um (check) + 16.72 x 21.6 um (command),
which is 3,521 um2. The standard cells take about 4,500 um2 after the clock
tree and repair. At 48% utilization (cells, taps and macros over the core)
the core is about 16,700 um2, and a ratio of 1:1.5 gives about 106 x 159 um.
Between the columns the central channel is 106 - 2 x 16.72 = 72.6 um wide.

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
north edge. The SRAM clock pins are on the register tree. The top builds one
``clk`` tree to its own registers, the log SRAMs and the four slice clock
pins, and balances it by the slice's insertion delay so that flat timing sees
one skew budget. A separate ``pclk`` tree serves the APB domain. Hold inside a
slice keeps 6 ps of margin, which flat timing needs for the skew between the
two trees. At most 32% of cells are SLVT.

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
   * - ``ing_``, ``sch_``, ``evt_``, ``log_``, ``cfg_``
     - slice
     - 565 ps
     - 348 ps
   * - ``apb_``
     - top
     - 5 ns
     - 4.97 ns
   * - every port in ``shift``
     - both
     - 5 ns
     - 4.97 ns

Each top ``dfi_`` and ``phy_`` port has its own buffer in the strip, and the
buffer with its stub to the slice pin is given 40 ps. The slice closes these
ports at 376 + 40 = 416 ps. A path between the top and a slice runs from flop
to flop, because the slice registers every port at its boundary. Each side of
the boundary may spend 40% of the period (376 ps) of such a path, and 20%
remains for uncertainty and the skew between the trees. The slice therefore
closes its north ports with an external delay of 60% of the period (565 ps).
The top registers every ``sched_`` output beside the north pins. Driven
straight from the slice, whose side of the path takes 376 ps, these outputs
would leave 941 - 376 - 518 - 28 = 19 ps for the wire across the 73 um band
and a port buffer.

Test and clock gating
=====================

Full scan uses the kit's ``SDFH`` flops. The chains are inserted and stitched
by the project's own scripts after placement, because the flow's scan
insertion does not serve ASAP7. Each slice has 8 chains and the top 8, which
gives 40 chains at the top pins, numbered as in the interface document's
section "Clocks, resets and test". Chains never mix clocks and never end on a
synchronizer's first stage. Shift runs at 100 MHz, and ``test_mode`` takes
both resets straight from their pins so that the reset trees are controlled.

Clock gates use ``ICGx1_ASAP7_75t_R`` through ``rpb_clock_gate``, with the
test enable on ``scan_en``. They gate the verify buffer, the entry table, the
counters, the log path and the configuration registers.

Sizes
=====

The estimated sizes of the levels are listed below.

===============  ===========  ======  =============
Level            Cells        SRAMs   Instances
===============  ===========  ======  =============
``rpb_slice``    25,000       6       4
``rpb_top``      14,000       2       1
block            114,000      26
===============  ===========  ======  =============

``ENTRIES`` was planned at 128, and any value from 96 to 128 keeps full rate.
**[ENTRIES value and the cell counts per slice and for the top, from the first
synthesis.]**

ECO provisions
==============

Revision B also replays a burst whose first transmission returns two or more
corrected codewords. After a replay the verify-read decides as in revision A,
so weak cells that are corrected on every try cannot use up the tries. The
decoder registers the corrected count from the start, and the monitor and the
reports already use it. The change lies in the replay decision at edge N+2,
which sits beside the read address registers between the SRAM columns with
spare placement room and setup slack. It is made once, as a script on the
routed slice database, and adds or moves at most 150 cells. It leaves the
clock tree, macros, pins and power grid untouched and puts its new flops on
existing clock leaves and scan chains. It is proved equivalent to the changed
RTL, and both revisions are delivered.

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
       ingress opens again.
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
       registers and ``apb_pslverr``.
   * - ``retire_same_cycle``
     - A syndrome retirement and a verify retirement in the same cycle, both
       reported, and the in-flight count falling by two.
