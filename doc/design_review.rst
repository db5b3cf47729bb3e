=====================
rpb_top design review
=====================

.. sectnum::

Findings
========

The plan of ``rpb_top`` was reviewed before design work by reading it against
the requirements alone. Each finding was shown with a concrete failing case,
and the plan was then corrected without easing any requirement. R1 to R12 come
from the first reading and R13 to R17 from a second reading of the corrected
plan. The findings are listed below, with each fix as the specification and
the document "rpb_top interface and register map" now state it, and the
testbench run or sign-off check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 31 16

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - The window loop was budgeted as 7 + 180 + 5 = 192 cycles but left out
       the registered ready, so a slot turned in 194 cycles. At a window of
       96 the block carried 96 bursts per 194 cycles per channel, which is
       134.6 GB/s against 136.
     - high
     - Latencies are counted pin to pin, and the loop is 6 + 180 + 4 + 2 =
       192 cycles from accept to next accept.
     - ``workload``
   * - R2
     - At full rate the data SRAMs are written every cycle. A replay decided
       at N+2 still met beats admitted up to N+4, so its SRAM read slipped to
       N+8 and the first replayed beat left 10 to 12 cycles after the
       syndrome. Built as tabled, the read at N+3 collided with an ingress
       write.
     - high
     - A starting replay takes the SRAMs and the PHY slots ahead of admitted
       beats, which wait in a four-beat skid buffer. ``ing_hold`` is loaded
       high for 4 or 5 cycles, by the burst phase, so the top leaves a gap
       of two bursts and the buffer is empty again 11 edges after the start.
     - ``replay``
   * - R3
     - A read-back that arrived after the verify time-out was dropped as a
       protocol error, or was taken as the result of the next try once that
       try had reached ``VERIFY``. A match and a time-out in one cycle both
       retired the entry and queued it again.
     - high
     - The verify-read tag carries the try number. A read-back whose first
       beat is sampled by edge Q + ``VERIFY_TIMEOUT`` completes, where Q
       loads the request into ``sch_req_``, and a first beat wins over a
       time-out that falls in its cycle. Stale try numbers are dropped, and
       the comparator's first-beat flags are cleared on entry to
       ``VERIFY``.
     - ``verify``
   * - R4
     - Every switching port needs a buffer, but the 2,540 ``dfi_`` and
       ``phy_`` ports reached the slices by bare stubs, with no rows near
       them and only the thinned M7 above the slices.
     - high
     - A strip of rows 3 um high along the south edge holds the buffers
       directly below the slice pins, and the slice closes these ports at
       416 ps (376 ps plus 40 ps for buffer and stub).
     - top floorplan check and sign-off port budgets. Judged in run 010 on
       the routed top: every south pin has its buffer and a straight route
       to its slice pin (floorplan check on the final database), and at SS
       the worst ``dfi_`` output has +214 ps and the worst ``phy_`` input
       +247 ps of setup slack against the port budgets. Flat timing shows
       hold misses of up to 16.9 ps at FF from the ``phy_`` inputs into the
       slices' port registers, which the pending list carries
   * - R5
     - Burst X to address a was replayed after a later burst Z to a had been
       written. The replay silently restored the old data, or X failed three
       verify-reads against Z's data.
     - medium
     - Each end of a burst is reported with its tag on ``sched_``, and the
       controller holds a later write to an address until the earlier burst
       there has ended.
     - ``same_address``
   * - R6
     - ``rst_n`` asserted between two edges left the synchronously reset
       ``ctl_wready`` high at the next edge, so the controller counted a
       beat that the reset then discarded. ``apb_pready`` did the same under
       ``presetn``.
     - medium
     - Both ready outputs are gated by the asynchronously asserted reset of
       their domain.
     - ``core_reset``, ``apb_reset``
   * - R7
     - In an error storm the four slices offer up to two log records per
       cycle, while the single-ported log takes one write per cycle and
       ``phy_syn`` cannot be held back.
     - medium
     - One holding register per channel, a round-robin arbiter, a counter of
       dropped records per channel, and APB reads of the log served with at
       most 4 wait states, ahead of record writes.
     - ``storm``
   * - R8
     - In revision B a burst with weak cells in two codewords returns two
       corrected codewords on every try. Applied after replays too, the new
       rule failed good data after three tries.
     - medium
     - The rule applies to the first transmission only, and after a replay
       the verify-read decides.
     - ``corrected``, and the revision-B case of the ECO's bench
   * - R9
     - With ``WIN_MIN`` at 0 the window halved to 0. No burst was admitted,
       none decoded, the monitor period never ended and the channel stopped.
     - low
     - The window never falls below 1, and ``WIN_INIT`` and ``WIN_MIN`` are
       clamped to 1 to ``ENTRIES``.
     - ``win_min``
   * - R10
     - Driven from the slice, a ``sched_`` output had 376 ps inside the
       slice, 518 ps outside and 28 ps of uncertainty, which left 19 ps for
       at least 73 um of top wire and a port buffer.
     - low
     - The top registers every ``sched_`` output beside the north pins.
     - top floorplan check and sign-off port budgets. Judged in run 010 on
       the routed top: all 408 port registers within 3.9 um of their pins,
       and the worst ``sched_`` output +181 ps of setup slack at SS
   * - R11
     - Holding the ingress while a second replay waited behind one in
       ``VERIFY`` stopped admission for 180 cycles or more.
     - low
     - ``ing_hold`` is raised only for the gap that a starting replay needs.
     - ``replay``
   * - R12
     - Counted edge to edge, the replay path appeared to leave two spare
       stages within the 7 cycles. Counted pin to pin it takes 6, which
       leaves one.
     - low
     - Every latency is counted pin to pin.
     - ``replay``
   * - R13
     - The controller never learned the tag of an accepted burst. Bursts X
       and Y got entries 40 and 12, X waited in ``QUEUED``, and Y retired
       with tag 12. A controller that assumed acceptance order freed X's
       address and wrote new data there, which X's replay then overwrote,
       and the verify-read matched.
     - high
     - Each allocated tag is reported on ``sched_alloc_`` in acceptance
       order, before any other report for that burst.
     - ``same_address``
   * - R14
     - Entry 0 was in ``SENT`` when ``rst_n`` was pulsed, and the first new
       burst W took entry 0. The old burst's clean syndromes then retired W,
       W's own uncorrectable syndromes were dropped as unexpected, and W was
       never replayed.
     - high
     - After the release the slice drops, without counting them, the PHY
       returns of the next 192 edges and keeps ``ing_hold`` high one edge
       longer. The controller must drain its verify-reads before it sends a
       new burst.
     - ``core_reset``
   * - R15
     - A replay decided while ingress beat A0 stood in the PHY register put
       A0, two idle cycles, R0, R1 and A1 on ``dfi_``, which has no beat
       number. A PHY that pairs successive beats wrote A0 with R0 and R1
       with A1.
     - high
     - Beat 0 waits in the codeword register and moves to the PHY register
       only at the edge that loads its beat 1, and a replay that meets a
       beat 0 with its beat 1 next starts on the spare edge (7 cycles).
     - ``replay``
   * - R16
     - In the top's IR-drop run each slice was a hardened macro without
       power, and only the two log SRAMs had any. The run left out 96 mW of
       the 104 mW of SRAM power and the cells of the four slices, so both
       levels could pass while the M7 straps exceeded 2%.
     - medium
     - The top's sign-off configuration gives ``rpb_slice`` the power of its
       own run as a macro power, and the M7 straps are sized for it.
     - IR-drop check of the top's sign-off run. Judged in run 010: with each
       slice at 47.2 mW the top's VDD dropped 2.88% against 2% (VSS 0.44%),
       so the straps are not yet sized for it; on the pending list
   * - R17
     - Entry 20 retired on clean syndromes in the cycle in which entry 7
       matched its verify-read, and only one retirement could be reported.
       A lost report left the in-flight count one too high and the address
       blocked, and repeated losses stopped the channel. Delaying one report
       made the slot 193 cycles against 192.
     - high
     - Syndrome ends and verify ends have separate lanes on ``evt_`` and
       ``sched_``, and the in-flight count can fall by two in one cycle.
     - ``retire_same_cycle``

Open weaknesses
===============

The design as built leaves the two weaknesses below open. Both are stated in
the specification, and the interface document places the requirement that
covers each on the PHY.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 31 16

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - W1
     - The PHY returns beat 0 of a verify-read in time and loses beat 1.
       Only the first beat is timed, so the entry stays in ``VERIFY`` and no
       further replay starts in that slice.
     - medium
     - None. The interface requires the PHY to return both beats of every
       verify-read.
     - none
   * - W2
     - A replay's request reaches ``sched_req_`` one cycle after its beat 0
       is on ``dfi_``, because ``sched_`` is registered in the top and
       ``dfi_`` is not. A PHY that needs the write command before its data
       cannot place the replayed burst.
     - medium
     - None. The interface requires the PHY to pair the replayed data with
       the write command by tag.
     - none
   * - W3
     - Revision B replays every first transmission with two or more
       corrected codewords. A slice replays one burst at a time, and each
       replay holds the replay path for about 210 cycles to its verify
       result at 180 cycles of syndrome latency. Above about 0.9% of such
       bursts the replay queue grows without bound: the revision B bench
       measured 134.61 GB/s at 0.54%, 133.61 GB/s at 0.9% and 89.02 GB/s
       at 5%.
     - medium
     - None in revision B, whose change is limited to the replay decision.
       The share that the DRAM's qualification gives must stay below the
       limit.
     - revision B bench, ``workload`` run (``+share_rev_b``)
   * - W4
     - The identifier register reads the same value in both revisions,
       because revision B changes the slice alone and the register is in
       the top. Software cannot tell the revisions apart by it.
     - low
     - None. A second value needs a change in the top, which the ECO
       of the slice excludes.
     - none

Revision B
==========

The replay decision of revision B was read against the requirements and the
specification alone, without the RTL or the testbench, and worked through
twenty cases. The findings are listed below with the change they led to and
the test that covers them. Bench cases named here are those of the revision
B ``corrected`` run (``+case=NAME`` runs one of them). B16 to B20 found nothing to
change and are covered by the cases named.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 31 16

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - B1
     - Software reads the same identifier in both revisions, while the done
       lanes, replay requests and counts differ between them.
     - high
     - None. This is W4: a second value needs the top to change, and the
       ECO is limited to the slice.
     - none
   * - B2
     - The ``corrected`` run expects revision A, where bursts with
       corrected codewords retire on the syndrome lane, and no run
       exercises the new term.
     - high
     - The bench reads the revision from the design and checks revision B's
       decision. Every run of the bench runs on revision B too.
     - revision B bench, all runs
   * - B3
     - The state table sends ``SENT`` with corrected syndromes to ``FREE``,
       which contradicts the replay of revision B.
     - medium
     - The specification gives revision B's row of the state table under
       its ECO provisions.
     - ``two_corrected``, ``eight_corrected``
   * - B4
     - If the rule read the burst class instead of the corrected count,
       ``>= 2`` could never hold and revision B would act as revision A.
     - medium
     - The rule reads the decoder's count of 0 to 8, as the specification
       now says.
     - ``two_corrected`` (every pair), ``one_corrected``
   * - B5
     - A first transmission could be taken from the scheduler's try
       register, which holds the try of another burst under replay.
     - medium
     - A first transmission is a message for an entry in ``SENT``.
     - ``core_reset`` (a revision B burst queued behind one in
       ``VERIFY``)
   * - B6
     - Weak cells cannot use up the tries on syndromes, but read-back
       mismatches and time-outs still count, so a burst that revision A
       retires can fail.
     - medium
     - Stated in the specification. The verify-read compares raw data by
       design.
     - ``eight_corrected``, ``tries``
   * - B7
     - With nearly every burst corrected, every entry can be queued at once,
       and the queue depth was not stated.
     - medium
     - The queue's store has a row for every entry, as the specification
       now says.
     - ``two_corrected`` (seven bursts queued behind the first), ``workload``
       at 5%
   * - B8
     - The controller sees ``evt_decoded`` without a done report on the
       syndrome lane, and the burst ends on the verify lane.
     - low
     - Stated in the specification.
     - ``full_rate`` (exact latencies), ``two_corrected``
   * - B9
     - Each replay holds the slice's replay path for about 200 cycles, so
       throughput falls once more than about 1% of the bursts are replayed,
       and there is no switch to turn the term off.
     - high
     - None in revision B. This is W3, with the measured limit.
     - ``workload`` (``+share_rev_b``)
   * - B10
     - An uncorrectable burst queued behind many revision B bursts waits for
       all of them.
     - medium
     - None. Queue order is kept, and the wait is bounded by the entries
       ahead of it.
     - ``two_corrected`` (queued bursts)
   * - B11
     - A replayed burst holds its window slot and address for a second
       round trip, which the monitor does not see.
     - low
     - None. The same-address rule holds in both revisions.
     - revision B bench, ``same_address``
   * - B12
     - The monitor counts corrected codewords on every try, and no counter
       gives the number of revision B replays.
     - low
     - None. The replay count is the sum of the done reports on the verify
       lane.
     - revision B bench, ``registers``
   * - B13
     - A revision B replay leaves no log record, so a later failure has no
       record of its first cause.
     - low
     - None. The log keeps uncorrectable results, mismatches and time-outs,
       as in revision A.
     - ``tries``
   * - B14
     - New flops of the ECO would need the reset rule, the four-state check
       and a scan chain of their own.
     - low
     - The change adds no flop. Scan shift and the four-state check run on
       revision B's netlist.
     - revision B scan shift and four-state reset
   * - B15
     - A stale read-back from a timed-out try can meet a later burst of the
       same entry at the same try number.
     - low
     - None new. A timed-out verify-read stays outstanding until its try
       number is used again, as in revision A.
     - ``eight_corrected`` (time-out)
   * - B16
     - One uncorrectable and seven corrected codewords at try 0.
     - none
     - The burst is uncorrectable in both revisions.
     - ``mixed``
   * - B17
     - Corrected codewords on a replay's own syndromes.
     - none
     - The verify-read decides, as in revision A.
     - ``replay_corrected``
   * - B18
     - Corrected counts of 0, 1, 2 and 8 on a first transmission.
     - none
     - 0 and 1 retire on the syndrome lane, 2 and 8 are replayed.
     - ``one_corrected``, ``two_corrected``, ``eight_corrected``
   * - B19
     - A core reset with revision B replays queued.
     - none
     - Entries end free without a report, and returns in the quiet period
       are dropped.
     - ``core_reset``
   * - B20
     - An APB reset during revision B traffic.
     - none
     - Traffic goes on, and the threshold is not a register.
     - revision B bench, ``apb_reset``

Spare cells and the metal-only revision
=======================================

The spare-cell plan, the metal-only revision B and the blocked channels
(specification, sections on spare cells, the metal-only revision B and the
block floorplan) were read against the requirements and worked through the
cases below before release 1.2. Delays are OpenSTA's on the kit's SS
Liberty with the kit's signal wire of 0.173 fF and 32.3 ohm per um.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 31 16

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - S1
     - The first cluster held only revision B's kinds and the common
       two-input gates. Three nearby fixes, synthesized and patched on
       revision A (a threshold of three corrected codewords, two or more
       on every message, a log record on two or more), each take an
       ``OA211x2`` or an ``AND4x1``, which no cluster held. In the
       slice's netlist 36% of the gates other than inverters are of
       families that the cluster lacked, OA211 (1,449), OR3 (843) and
       OA22 (766) the largest.
     - high
     - The slice's cluster now holds OA211, OR3, OA22 and AND4, and the
       top's holds OA211. A patch cell still takes only a spare of its own
       function, and a fix that needs another function is made as a cell
       ECO. Mapping a patch onto the stocked functions is not built and
       stays open.
     - run 024 (placement report); the three fixes are not run as cases
   * - S2
     - With squares of 21.6 um and a 10% share, the top's 20 clusters
       stood between x = 140 and 314 um, and the registers of
       ``u_ingress0`` lay 100 um on average from the nearest one. A
       one-gate fix there adds 120 to 220 ps against 134 ps of slack on
       its path.
     - high
     - The top takes squares of 43.2 um and a 1% share, smaller clusters
       of 13 cells, and no cell lies more than 43 um from a cluster.
     - run 024 (placement report, distances by level)
   * - S3
     - The plan said that wires of a few tens of micrometres cost a few
       picoseconds. A 30 um output wire adds 18 to 35 ps at SS to the
       spare kinds, an LVT gate in place of an SLVT one 8 to 10 ps, and
       the spare branch timed nothing before routing.
     - medium
     - The specification gives these figures. The ECO stage times the
       patch's paths on placement estimates before routing and stops on a
       setup miss, and the spare map lists each patch cell's slack.
     - run 025 (``6_eco_spare_map.txt``)
   * - S4
     - One or two cells of a kind per cluster cannot serve a 7-bit select
       (14 AO22 over 14 clusters) or a term on each of eight syndromes (56
       XOR gates, 48 in the slice). Revision B also empties cluster 14
       of its inverters, AOI21 and AND2, and cluster 11 of its OR3.
     - medium
     - None. The specification states that a fix of a few gates in one
       place is what the clusters cover and that a wider fix is a cell
       ECO.
     - none
   * - S5
     - Revision A is rebuilt with spares and blocked channels, so revision
       B is metal-only against release 1.2's revision A, not release 1.1's.
     - medium
     - Release 1.2 is a new release of both revisions: ``[frozen] start``
       is the rebuilt revision A, and every level of both revisions is
       signed off again in one run from an empty build folder.
     - run 026, the first release run of 1.2 (its top not signed off)
   * - S6
     - The spare hold loop's setup guard times a spare delay cell without
       its wire: an ``HB2xp67`` 30 um from its load drives 5.2 fF (about
       85 ps) where the guard sees about 52 ps.
     - medium
     - None. Revision B needs no hold cell (108 ps of hold at FF on its
       paths). A change that takes spare delay cells must be checked after
       routing.
     - none
   * - S7
     - The goal ``eco_cells_added_and_moved`` reads 0 for revision B,
       which takes five spares and connects their pins.
     - low
     - None in the sign-off configuration, whose figures are the frozen
       check's. The spares taken are reported by the ECO stage and in the
       integration notes.
     - run 025 (``6_eco_spares.txt``)
   * - S8
     - The first text named 19 top clusters where the run placed 20, and
       a comment named the delay cell's family HB where the code gives
       HB2.
     - low
     - The figures now come from the placement reports, and the comment
       is corrected.
     - run 024
