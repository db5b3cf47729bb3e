=========================
Release and run history
=========================

.. sectnum::

``rpb_top`` has six releases, 1.0, 1.0.1, 1.1, 1.2, 1.3 and 1.3.1, each
made by one ``make signoff`` run. Every figure below names the run that measured it and,
where it is known, the commit of that run. The runs are listed in the runs
table of this folder, and each run that decided something has a record
under its title, such as "Run 031: third release run of 1.2, not signed
off".

Release 1.0
===========

Freeze and outlines
-------------------

Runs 001 to 013 took the slice and then the top from their first placement
to whole sign-off runs. The RTL was frozen at commit c09a13f, where it had
last changed in e9b297d. From then on an RTL change needs a reason from a
report, a review or a failing test, written in its commit. The levels at
the freeze (run 010) are listed below.

.. list-table::
   :header-rows: 1

   * - Level
     - Cell area
     - Macro area
     - Core
     - Die
     - Utilization
   * - ``rpb_slice``
     - 4,256 um2
     - 3,521 um2 (6 SRAMs)
     - 105.84 x 159.84 um
     - 108.0 x 162.0 um
     - 46.3%
   * - ``rpb_top``
     - 4,524 um2
     - 71,388 um2 (4 slices, 2 SRAMs)
     - 463.97 x 233.28 um
     - 466.13 x 234.90 um
     - 70.3%

The slice's core was then derived again from these figures at 48%. The
levels of runs 012 and 013 are listed below.

.. list-table::
   :header-rows: 1

   * - Level
     - Cell area
     - Macro area
     - Core
     - Die
     - Utilization
   * - ``rpb_slice``
     - 4,426 um2
     - 3,521 um2 (6 SRAMs)
     - 104.328 x 156.330 um
     - 106.488 x 158.490 um
     - 49.1%
   * - ``rpb_top``
     - 4,283 um2
     - 68,914 um2 (4 slices, 2 SRAMs)
     - 462.456 x 229.770 um
     - 464.616 x 231.390 um
     - 69.1%

Runs 012 and 013 also gave the figures below, which no later run measured
again.

.. list-table::
   :header-rows: 1
   :widths: 30 40 15 15

   * - Figure
     - Measured
     - Run
     - Commit
   * - Slice size at synthesis (sign-off count)
     - 20,542 logic cells, ``ENTRIES`` = 128
     - 012
     - ffb70ef
   * - Top size at synthesis
     - 17,007 logic cells, 21% over the 14,000 of the estimate
     - 013
     - 984cbdc
   * - Slice outline
     - 106.488 x 158.490 um, 16,877 um2
     - 012
     - ffb70ef
   * - Block outline
     - 464.616 x 231.390 um, 107,507 um2
     - 013
     - 984cbdc
   * - Replay latency, syndrome pins to first beat (sign-off bench ``replay``)
     - 6 to 7 cycles over 97 checked replays
     - 012
     - ffb70ef
   * - Coverage, lines / branches
     - slice 100% / 98.3%, top 100% / 98.2%
     - 012, 013
     - 984cbdc
   * - Mutants caught, all / control
     - slice 30 of 30 / 19 of 20, top 28 of 30 / 20 of 20
     - 012, 013
     - 984cbdc

Runs 014 to 016
---------------

Run 014 built both levels again from synthesis at 32a596f in a build folder
that started empty, and made revision B by the ECO stage on its routed
slice. Run 015 added the cell ECO stage to the top's chain. Its slew repair
on the extracted wires took the one pin that run 014 had left 3.2 ps over
the limit.

Run 016, the release run, is one ``make signoff`` at 1720716 in a clean
checkout of main. The stamps found every layout of runs 014 and 015
current, so its layout steps took seconds, and the four sign-off runs and
every own check ran in full in 2 h 14 min::

    signoff: 24 passed, 2 open (every miss on the pending list), 0 failed

Release figures
---------------

Release 1.0 is commit 1720716, the commit of run 016. Revision A is signed
off at both levels, with ``rpb_slice`` and ``rpb_top`` SIGNOFF PASS on 29
checks each. Flat timing, scan shift through all 40 chains, four-state
reset, the clock report, the targets and ``make handoff`` pass for both
revisions. Revision B was delivered with its sign-off open on one tool
limit.

Release 1.0 did not rebuild from an empty build folder. It was signed off
on the layouts of runs 014 and 015, and a ``make signoff`` at 538ff7f on an
empty folder failed in the top's cell ECO stage with 201 routing markers.

The main figures of release 1.0 (run 016) are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Release 1.0
   * - Slice setup at SS
     - +36.8 ps
   * - Slice hold at FF
     - +11.7 ps, each path repaired to 12 ps
   * - Top setup at SS
     - +29.6 ps
   * - Top hold
     - +0.25 ps at SS, +4.4 ps at FF
   * - Flat timing, func setup at SS and hold at FF
     - +22.0 ps and +8.1 ps
   * - Partition utilization
     - 49.1%
   * - Slice hold cells
     - 7,231
   * - Top hold cells
     - 3,048
   * - Block standard cells
     - 151,660, of them 31,972 hold cells
   * - Power at TT on the workload, slice and block
     - 47.16 mW and 215.4 mW

Release 1.0.1
=============

Rebuild from an empty folder
----------------------------

Run 017 found that builds did not repeat because scan stitching removed tie
cells in the order of their handles' memory addresses, and fixed it. It
also estimated the top's M6 with its fitted capacitance and gave the ECO
stage 30 routing passes a round. With 8 passes a round the ECO stage had
left one M2 short at a new cell's pin on each level of the rebuild, and
with 30 it routed revision B's 5 cells and the top's 47 cells clean in one
round each.

Run 018 traced why revision B's equiv left a check bit undecided, although
revision B's change never reaches it. Revision B's synthesis shares only 81
of the check bits' 800 XOR nodes with revision A's, so each parity of 27
terms, associated two different ways, is left to plain SAT, which gives up
on it. The item stayed open after two tries.

Release run 019
---------------

Release 1.0.1 is commit 99ea0b9 (tag ``release-1.0.1``), signed off by run
019. One ``make signoff`` in a clean clone with ``build/`` linked to an
empty folder, on a machine set up anew, built every level from synthesis
and ended in 2 h 52 min::

    signoff: 24 passed, 2 open (every miss on the pending list), 0 failed

``rpb_slice`` and ``rpb_top`` are SIGNOFF PASS with 29 checks each, and every
own check passed for both revisions. The slice's files came out byte for
byte as in run 017's two builds, from synthesis to the views. The top's
tree and hold stages came out as in a first release run of the same
morning, which ended with its machine. The top's cell ECO stage was left
one hold cell and routed it clean in one round.

Revision B stayed delivered but not signed off. Its slice was SIGNOFF OPEN
on the ``tool:`` row of equiv, which was tried again in this run and left
``codeword[68]`` undecided, and its block was SIGNOFF OPEN on levels.

The main figures of release 1.0.1 (run 019) are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Release 1.0.1
   * - Slice setup at SS
     - +40.7 ps
   * - Slice hold at FF
     - +10.5 ps, each path repaired to 12 ps
   * - Slice hold cells
     - 7,231
   * - Block standard cells
     - 151,661, of them 31,958 hold cells
   * - Power at TT on the workload, slice and block
     - 47.16 mW and 215.41 mW
   * - Clock slew at TT, slice and top
     - 29.0 ps and 42.1 ps
   * - Slices' sink means after the top's mean
     - 3.6 to 27.9 ps

Release 1.1
===========

Hold recovery
-------------

Runs 020 to 022 took back hold-repair area and power. The slice repairs
hold by path class (specification, section "Hold margins by path class"),
with 8 ps on the estimates and 1 ps on extracted wires inside the slice and
on shift hops, and with 14 ps and 7 ps at its ports. It uses the kit's
delay cells, orders its chains by clock leaf once the tree is built, and
clusters 20 registers within 35 um.

The repair stages read the port budgets against the register that sign-off
takes at each corner. The flow's worst port hold and sign-off's agree
within 0.1 ps at SS and FF, for inputs and outputs, on both levels (run
022), where release 1.0 saw 10 ps against 0.25 ps.

Revision B's ECO on the new slice added 7 cells and moved none. Its equiv
decided every register, so revision B's slice and block are SIGNOFF PASS
in a release run for the first time. The proof decided on the new routed
netlist, not through a change made for it (run 021).

Release run 022
---------------

Release 1.1 is commit 321ba30 (tag ``release-1.1``), signed off by run 022.
One ``make signoff`` in a clean clone with ``build/`` linked to an empty
folder and an empty HOME built every level from synthesis and ended in
2 h 50 min on 15 cores::

    SIGNOFF PASS rpb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS rpb_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rpb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS rpb_top_eco: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    signoff: 26 passed, 0 open (every miss on the pending list), 0 failed

Both levels of both revisions are signed off, and every own check passed
for both. The recovery is shown below, run 019 against run 022.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 019 (release 1.0.1)
     - Run 022 (release 1.1)
   * - Slice hold cells
     - 7,231
     - 1,665
   * - Slice standard cells
     - 31,246
     - 25,499
   * - Slice utilization
     - 49.1%
     - 46.7%
   * - Slice setup at SS
     - +40.7 ps
     - +12.4 ps
   * - Slice hold at FF
     - +10.5 ps
     - +1.0 ps (a shift hop inside the slice)
   * - Slice power at TT, workload
     - 47.16 mW
     - 46.64 mW
   * - Slice clock slew at TT (limit 60 ps)
     - 29.0 ps
     - 36.0 ps
   * - Block standard cells
     - 151,661
     - 128,807
   * - Block hold cells
     - 31,958
     - 9,834
   * - Block power at TT, workload
     - 215.41 mW
     - 213.34 mW

The record "Run 022: release run of 1.1, make signoff from an empty folder"
gives the clock insertion, skew and slew of each level and flat, before and
after. The slice's insertion delay stayed at 255.6 ps at SS (256.5 ps
before), and the flat skew fell from 85.0 to 72.5 ps at SS.

The other figures of release 1.1 (run 022, 321ba30) are listed below.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Figure
     - Release 1.1
   * - Throughput, window 96, syndromes at 180 cycles (sign-off bench ``workload``)
     - 136 GB/s
   * - Throughput, revision B, 0.54% of bursts corrected twice or more
     - 134.61 GB/s
   * - Slice setup at SS, revision B
     - +9.9 ps
   * - Slice hold
     - revision B +0.06 ps at FF, inputs +16.3 ps at FF
   * - Top setup at SS
     - +34.7 ps, revision B's block the same
   * - Top hold
     - +10.3 ps at SS (``scan_in[6]``), +8.0 ps at FF, revision B's block
       the same
   * - Flat timing, func setup at SS, hold at FF, boundary hold
     - +26.4 ps, +1.0 ps, 23.6 ps (revision B +25.0 ps, +0.1 ps, 25.5 ps),
       met in both modes at SS and FF
   * - SLVT share
     - slice 10.3%, top 6.0%, both revisions
   * - Channels between slices
     - 11.448 um
   * - Top register skew at SS
     - 56.5 ps at 399.7 ps mean insertion
   * - Slices' sink means after the top's mean
     - 1.4 to 11.5 ps
   * - Slice clock tree at SS
     - 255.6 ps mean, 51.4 ps skew
   * - Slice clock pins apart at SS
     - 10.1 ps
   * - Clock slew at TT, slice and top
     - 36.0 ps and 42.8 ps
   * - Top hold cells
     - 3,174, two of them the ECO stage's
   * - Block placed cells
     - 128,807 standard cells and 26 SRAMs, 4 x 25,499 in the slices and
       26,811 in the top. Of these, 9,834 are hold cells (1,665 a slice,
       3,174 in the top) and 7,602 repair buffers (1,568 a slice, 1,330 in
       the top), leaving 111,371. Revision B 128,835.
   * - Power at TT on the workload, block
     - 213.34 mW (revision B 213.49 mW)
   * - Static IR drop
     - slice 0.742%, top 0.400%, 1.142% on VDD and 1.146% on VSS
       (revision B 1.142% and 1.147%)
   * - Revision B's ECO
     - 7 cells added (5 of the patch, 2 for slew), 0 moved, 20 nets
       rerouted clean in one round, 16 base layers changed
   * - Top ECO stage
     - no pin over the slew limit before the stage (18.5 ps of slew slack),
       two hold cells, 4 nets rerouted in one round of 7.2 minutes, 0
       violations
   * - ECO stage's count of disturbed nets
     - 81 on the top, 47 on revision B's slice (kept clock nets)
   * - Spare cells
     - none

Release 1.1's flat hold figure at the ``phy_`` and ``dfi_`` pins (13.5 ps at
FF, from run 016) was counted from a port reference taken among every sink,
which hid the paths that run 031 found failing, and it was not measured
again for release 1.1.

Release 1.2
===========

Work on main since release 1.1
------------------------------

Run 023, a build of the branch and not a release run, ordered the top's
scan chains by clock leaf once its tree is built, as the slice's are. The
top's hold cells on shift hops fell from 797 to 167, the top's from 3,174 to
2,583, and the block's standard cells from 128,807 to 128,223. Top setup
was +31.5 ps, and hold +21.3 ps at SS and +8.1 ps at FF. On that build the
top's sign-off is SIGNOFF PASS (30 checks, whole, without ``--record``), and
scan shift through all 40 chains, four-state reset, flat timing, the clock
report and ``make handoff`` pass. Revision B's block on it is SIGNOFF PASS
(30 checks), and its scan shift, four-state reset and flat timing pass.

Runs 024 and 025 put spare clusters in the base of both levels, made
revision B a metal-only change on them and blocked the top's channels
between slices. The findings on the spare plan (S1 to S8) stand in the
design review, section "Spare cells and the metal-only revision".

First release run
-----------------

Run 026 is ``make signoff`` at dfea328 in a clean clone with ``build/``
linked to an empty folder and an empty HOME. It took 2 h 40 min, signed
off the slice and revision B's slice, and missed at the top::

    SIGNOFF PASS rpb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS rpb_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL rpb_top (not signed off): 28 passed; failed: clocks
    SIGNOFF FAIL rpb_top_eco (not signed off): 28 passed; failed: clocks
    signoff: 21 passed, 0 open (every miss on the pending list), 6 failed

The slice holds 24 clusters of 21 spare cells (504 cells, 1.98% of its
other standard cells) and the top 39 clusters of 13 (507 cells, 1.93%).
On average every standard cell lies 11.3 um (slice) and 13.0 um (top)
from its nearest cluster. The kinds by level are given in the
specification, section "Spare cells". Slice utilization is 47.0%.

Revision B takes five spares (AND3, OA21, INV, AND2 and OR2). It adds,
removes, moves and resizes no cell and routes 19 nets. Sign-off's
``frozen`` check passes with ``base_layers``, and the two revisions' block
GDS differ in M1 to M5 and V1 to V4 alone (``make rev-b-masks``, 9 of 39
layers, none a base layer). The top's ECO stage routed 342 hold cells clean
in one round of 13.1 min, and revision B's metal-only stage routed its 19
nets in one round of 14.0 min, each with 0 violations.

The block holds 130,770 placed standard cells, 128,247 without the 2,523
spares (release 1.1: 128,807), and 2,601 of them are top hold cells. Power
at TT on the workload is 213.45 mW (release 1.1: 213.34 mW).

Two targets were missed. The top's clock slew at TT reached 74.3 ps against
60 ps on 4 pins of a gated APB branch that ran round a log SRAM. Flat hold
at FF at slice 3's boundary registers was -0.0 ps (revision B -0.2 ps)
against 6 ps, because slice 3's clock pin arrived up to 33 ps after the
others on the routed wires. The slice clock pins lay 33.2 ps apart at SS
and 37.2 ps at FF.

Clock fixes and second release run
----------------------------------

Run 027 read both misses on run 026's databases (``scripts/branch_report.tcl``
and ``scripts/clock_slew.tcl``). The global router had put slice 3's first
branch stage on M2 (92.4 um) instead of the clock layers M4 to M7, and the
tree builder had left the APB leaf's buffer east of ``u_log_low`` and its
registers west of it. The fixes (08679ae) are listed below.

- A leaf whose sinks lie on two sides of a macro gets a copy of its buffer
  beyond it.
- The route stage routes any clock net above the leaves that lies off the
  clock layers again, on them alone.
- Branch stages are 60 um long.
- The hold stage balances the slice pins on the extracted wires by the
  branch buffers' flavours.

On run 027's trial top the slice clock pins lay 8.9 ps apart at SS and
10.1 ps at FF.

Run 028 is the second release run, ``make signoff`` at 08679ae from an empty
build folder and an empty HOME, in 2 h 40 min::

    SIGNOFF PASS rpb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS rpb_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL rpb_top (not signed off): 28 passed; failed: clocks
    SIGNOFF FAIL rpb_top_eco (not signed off): 28 passed; failed: clocks
    signoff: 25 passed, 0 open (every miss on the pending list), 4 failed

The top's ``clocks`` failed on one item alone, the pending row that run 026
left, under which nothing failed any more (sign-off refuses such a row).
Every clock item passed. The worst clock slew at TT was 45.6 ps on the top,
on an ungated leaf with no gated branch among the ten worst, and 36.9 ps on
the slice. The row has been removed since.

``targets`` and ``rev-b-targets`` failed on ``slice_clock_pins`` alone. The
four slice clock pins lay 11.2 ps apart at SS and 12.1 ps at FF against
11 ps.

Flat timing passed on both revisions, counted from the mean of every sink.
Boundary hold at FF was 17.4 ps (revision B 17.6 ps) and flat hold +2.4 ps.
Func setup at SS was +1.8 ps (revision B +0.1 ps), since the flavour swaps
slowed slices 1 and 2 at SS.

The top's ECO stage added 5 hold cells (run 026: 342, all of them on paths
into slice 3, whose clock came late). The top held 2,486 hold cells, and
the block 130,668 standard cells (128,145 without spares) at 213.53 mW at
TT. The top's register skew at SS was 53.8 ps.

Branch balance and flat reference
---------------------------------

Run 029 is a top built on run 028's slice from the tree stage on, not a
release run. It moves each branch's last buffer away from its slice pin
until the four pins lie within 3 ps on the tree stage's estimate. On its
routed wires they lie 4.1 ps apart at SS and 7.8 ps at FF, and flat timing
passes with 13.6 ps of boundary hold at FF. Hold inside the slices in flat
timing falls from 2.4 to 1.4 ps, since two slice pins now see up to 30 um
of wire after their last buffer. On this trial the worst clock-net pin
reached 79.0 ps at TT, and the slew at the slice pins up to 26.5 ps at TT.

Run 030 read four findings of a review of 1ba0dc9 on run 028's databases
and on a trial top. They are described in the record "Run 030: flat setup,
the slice pins' edge and the split feeds, on a trial top", and the fixes
are listed below.

- Flat setup's 25 ps went to the port budgets' reference register, not to
  the slices. Flat timing took the register nearest the mean of every sink,
  with the slices' registers among them (24 to 36 ps after the top's at
  SS), where the top's sign-off and the block's port contract count from
  the top's own registers. The worst path, ``ctl_wlast[1]`` to
  ``u_ingress1.ready_q``, read +1.8 ps flat and +27.0 ps in the top's
  sign-off, while the slice paths read 41.8 ps in both. Flat timing now
  counts from the top's register, which gave +26.8 ps of flat setup on the
  trial.
- The last branch buffer stays beside each slice pin, and the fine balance
  moves the buffer ahead of it instead. The slice pins' slew is a target at
  TT, SS and FF against the slice's own port slew (``slice_pin_slew``).
- Each copy of a split leaf buffer gets a feed buffer of its own, and every
  clock-net pin of both levels is held to 60 ps at TT (``clock_net_slew``).
  Commit 6428b52 names the feed nets apart from their buffers, because the
  trial wrote a feed net under its driver's name and its SPEF left 24
  drivers unannotated.
- The trial and the release run part in the tree stage's second half,
  because the flow's results depend on the process environment. The tree
  stage run again under the release run's ``env -i`` gave its database byte
  for byte, and under the interactive shell it gave the trial's.

The trial top held 3,002 hold cells, its slice pins lay 8.1 ps apart at SS
and 8.5 ps at FF, and flat hold at FF failed by 3.8 ps at 169 endpoints in
slices 0 and 3.

Third release run
-----------------

Run 031 is ``make signoff`` at 6428b52 from an empty build folder and an
empty HOME, in 2 h 32 min::

    SIGNOFF PASS rpb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS rpb_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rpb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS rpb_top_eco: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    FAIL  flat-sta (633 s)
          FLAT FAIL func FF: hold_wns -2.5 ps at 20 endpoints
    FAIL  rev-b-flat-sta (628 s)
          FLAT FAIL func FF: hold_wns -2.9 ps at 24 endpoints
    signoff: 27 passed, 0 open (every miss on the pending list), 2 failed

Flat hold at FF fails on top input ports ``phy_rd_data`` into
``u_slice3/u_comparator.port_data_q``. On the top's port budgets, which
flat timing takes since run 030, an input that changes at the top's mean
arrival meets slice 3's registers 18.3 ps after the top's at FF. The top's
own timing reads the same ports through the slice's view 11 ps more
hopefully. The miss stands as pending row ``flat_port_hold``.

Every target of both revisions passed. The figures of run 031 are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Run 031
   * - Top setup at SS and hold
     - +68.8 ps and +8.0 ps, both revisions
   * - Flat setup at SS
     - +41.8 ps (revision B +39.5 ps), both inside the slices
   * - Flat hold at FF
     - -2.5 ps at 20 endpoints (revision B -2.9 ps at 24)
   * - Boundary hold at FF
     - 6.6 ps (revision B 6.8 ps)
   * - Slice clock pins apart
     - 5.0 ps at SS, 7.7 ps at FF
   * - Slew at the slice clock pins
     - 12.3 to 14.1 ps at TT, 17.1 to 20.4 ps at SS, 10.0 to 10.9 ps at
       FF, against 24.9, 37.1 and 18.2 ps at the slice's own clock port
   * - Clock slew at TT, register and macro clock pins
     - top 45.2 ps, slice 36.9 ps
   * - Clock slew at TT, every clock-net pin
     - top 55.1 ps, slice 54.7 ps
   * - Top register skew at SS
     - 65.5 ps, earliest registers at 392.9 ps (run 028: 399.8 ps)
   * - Top hold cells
     - 2,361, one of them the ECO stage's
   * - Block standard cells
     - 130,553, 128,030 without spares
   * - Power at TT on the workload, block
     - 213.59 mW (revision B 213.73 mW)
   * - Revision B
     - 0 cells added or moved, 9 layers changed, none a base layer

Release 1.2 is not made, no tag is set, and release 1.1 stays the
signed-off release. The layout pictures were not redrawn after run 031.

Fourth release run
------------------

Run 032 found where the top's timing and flat timing parted at the slice
pins. ``write_timing_model`` sets the derates aside, and no cell derate of
the top reaches a check arc, so the slice views' hold arcs lacked 10.6 of
the 11 ps at ``phy_rd_data[211]`` at FF. The views now add the slice's
derate and its port's clock slew to every setup and hold arc, and the
top's hold repair takes 783 cells on ``phy_`` paths for it. The same run
found that the tree stage's result followed the bytes of the process
environment (a variable that no tool reads flipped it), and every tool
step now runs in a fixed environment.

Run 033, ``make signoff`` at 5a474a5 from an empty build folder and
HOME, passed all 30 steps in 2 h 35 min, with SIGNOFF PASS on all four
levels, flat hold at FF +2.4 ps (revision B +2.2 ps) with no violating
endpoint and flat setup at SS +27.8 ps. Release 1.2 is tagged on
5a474a5. Run 032's trial, built from an interactive shell, gave the same
62 stage results. The figures are in the README's targets table and in
records 032 and 033.

Open items and weaknesses
-------------------------

Four open items stand in the pending list with their figures and causes.

- Pending row ``top_register_skew``. The top's register skew at SS rose
  from 53.8 ps (run 028) to 65.5 ps (run 031) and 68.2 ps (run 033). The
  split leaves' feed buffers moved both ends: a fed copy drives one load
  where its parent drives sixteen and arrives 12 to 22 ps early, and three
  feeds on the output of ``u_apb_regs.copy_clk``'s gate clock every
  register behind it 23.7 ps later (record 032). A feed sized to its
  parent's stage was not tried.
- Pending row ``view_output_arcs``. The views' clock-to-output arcs hold
  each output's latest path, so the top read hold at ``u_slice2/log_addr``
  12.9 to 14.5 ps more hopefully than flat timing at SS (run 031). Flat
  timing's boundary hold target covers it inside the block.
- Pending row ``clock_tree``. The top holds 3,174 hold cells in release
  1.1, 2,583 in run 023, 2,601 in run 026, 2,486 in run 028, 2,361 in
  run 031 and 3,628 in run 033 (783 of them on ``phy_`` paths), against a
  few hundred. Of them 1,838 (run 028) lie between a top
  input port and its register, where each path keeps the 5% derate on about
  400 ps of clock latency without credit for the shared clock path
  (counted by ``scripts/hold_paths.tcl``). Five attempts missed (two in run
  013, and runs 014, 021 and 023). The slice's insertion delay did not fall, since two
  delay buffers at the root of its register tree balance it to the branches
  behind its clock gates. Shorter gated branches in the slice's tree and
  useful skew for the port registers were not tried.
- Pending row ``eco_stage``. The ECO stage's own count of disturbed nets
  compares wire encodings, not shapes, and counts the kept clock nets whose
  rule it lifts (81 on the top, 47 on revision B's slice in run 022).
  ``make eco-wires`` compared those nets shape by shape with the databases
  before the stage on the build of run 016 and found every shape the same
  on both levels, but the stage's count still overstates them.

The weaknesses below miss no sign-off check and have no pending row.

- In the spare plan (design review, findings S1, S4, S6 and S7) a patch
  cell takes only a spare of its own function, and no mapping onto the
  stocked functions is built. One or two cells of a kind per cluster cover
  a fix of a few gates, and a wider one is a cell ECO. The spare hold
  loop's setup guard does not time the wire to the spare, and the goal of
  150 cells counts no spare taken. A fix that needs a register has no spare
  flop.
- Revision B's ECO leaves one shift hop in the slice 0.1 ps at FF against
  its own 1 ps margin, and sign-off reads it met (+0.06 ps). The slice's own
  hold is +1.0 ps at FF on the same hop, which is the routing allowance that
  the specification gives paths inside the slice.
- The top logic is 21% over its estimate of 14,000 cells. It is neither
  padded nor cut.
- The top's hold cells at slice inputs are left to the ECO stage, because
  the global routes' estimate puts the top's register tree 16 to 24 ps
  later at FF than its extraction (run 017). Run 028 had 4 such cells.
- Revision B's equiv decides on a routed netlist whose encoder cone is
  built as before (run 018), so it rests on the tool's search within its
  50,000 conflicts. A later change of revision A's layout can leave it
  undecided again, as in releases 1.0 and 1.0.1.

Release 1.3
===========

Core reset mend
---------------

A core reset entered the top two edges before the slices, so a report,
count or record that a slice made in those edges reached the pins after
the reset, an in-flight count wrapped to 255 and stopped its channel, and
a reset at one phase cut a burst on ``dfi_`` after its beat 0. A status
answer could also change while the APB side sampled it. The RTL mend
(ae77513) gives the top's core logic the slices' two reset flops, stops
ready, the ``sched_`` reports and the status answers at the first edge,
sends the beat 1 of a burst whose beat 0 has left, and loads the status
answer only with its acknowledge. The bench's new cases failed on release
1.2's RTL and pass on the mend at both levels (record 034).

Runs 034 to 036
---------------

Run 034, the trial of the mend, failed three steps that the mend did not
cause: the top's VSS drop of 4.27% on a rail along the slices' halo that
took no via, revision B's equiv left ``codeword[64]`` undecided, and the
slice's and the top's clock-net slew reached 76.2 and 74.1 ps at TT
against 60. The core straps now stop at a grid halo half a row short of
the placement halo, the slice's synthesis maps the encoder on its own, and
the slice's register tree takes clusters of 12 (runs 034 and 035).

Run 036, the candidate at e115961, signed off the slice and the top
(SIGNOFF PASS, 29 checks each), with clock-net slews of 41.1 and 57.4 ps
at TT and the top's VSS drop at 0.391%. Revision B's ECO stopped on
the new slice: its synthesis now makes the changed logic with a NAND3,
which no spare cluster stocks. With the generator made aware of the stock
(b3a6ce1), the patch of 9 cells missed the ECO stage's setup guard by
67.1 ps on the same databases. Flat timing failed setup at SS at two of
slice 3's scan inputs (-33.5 ps), behind delay cells of the slice's hold
repair, which the top's views read as met, so run 036 was no release.

Runs 037 to 039
---------------

Run 037 read run 036's two misses and tried their mends in build folders
of their own. At slice 3's ``scan_in[5]`` the top delivered a 449.6 ps
edge, under which the HB4 delay cell of the slice's hold repair took
240.8 ps against 104.3 ps behind the slice's own port driver; the top read
the pin through a setup arc written for a sharp edge. The slice views now
give each data input a ``max_transition`` of 80 ps and time its setup arcs
for that edge. Revision B's patch needed a NAND3 because the encoder alone
was mapped apart; with the retry scheduler mapped apart as well, the
generator proved a patch of 5 cells. The ECO stage could not find a patch
net with a bus bit in its name, and at the pins' mean the patch missed
setup by 0.9 ps after routing; it now finds such nets, puts an inverter
beside its gate and tries the nearest three clusters for each cell, and
the patch routed with the slice's own worst setup of +9.4 ps. NAND3 and
NOR3 spares, tried on run 036's synthesis, left the patch 64.0 ps short.

Run 038, the candidate at a8fc64b, applied revision B's patch (0 cells
added or moved, equiv and frozen passed) and passed flat timing (setup at
SS +36.7 ps, hold at FF +2.3 ps, boundary hold 11.2 ps). Both slices
failed sign-off on the clock slew of the four record clocks' leaves (67.4
ps at TT against 60): each leaf ran 57 um on M3 from its buffer to its
registers. The route stage now moves leaf clock nets to the clock layers as
it did nets above the leaves (2ae9ac6); run 037's trial on run 038's tree
gave 55.5 ps.

Run 039, ``make signoff`` at 2ae9ac6, signed off the slice (SIGNOFF PASS,
29 checks, clock slew 55.5 ps at TT). Started while run 038 was still
signing off its block, it lost revision B's ECO stage to the kernel's
out-of-memory killer; its top's layout was done (setup +59.7 ps, hold +8.0
ps and clock slew 54.7 ps at TT on its extracted wires) and the session
ended during the top's sign-off.

Release run 040
---------------

Run 040, ``make signoff`` at b383775 from an empty build folder and HOME,
run alone on the machine, passed all 30 steps in 2 h 27 min, with SIGNOFF
PASS on ``rpb_slice``, ``rpb_slice_eco``, ``rpb_top`` and ``rpb_top_eco``,
flat timing of both revisions (setup at SS +36.9 and +32.2 ps, hold at FF
+3.2 and +3.3 ps, boundary hold 14.8 ps), the 11 targets of each revision
and ``make handoff``. Release 1.3 is tagged on b383775. The 48 stage
results that it shares with run 039 have the same MD5. The top's register
skew at SS fell to 50.1 ps, under the target of about 60 ps, and its
pending row was removed. The figures are in the README's targets table
and in record 040.

Open items and weaknesses of 1.3
--------------------------------

Three open items stand in the pending list with their figures and causes:
``clock_tree`` (2,828 top hold cells, 1,802 of them on input port paths),
``view_output_arcs`` and ``eco_stage``. ``make eco-wires`` on run 040's
build found the wires of six tie nets of unused spare clusters changed by
revision B's ECO, which the stage lists as kept nets whose wires changed,
most likely because the spare search connects and gives back the spares
that it tries while incremental routing is open.

The weaknesses below miss no sign-off check and have no pending row.

- The spare plan keeps the limits given for release 1.2: a patch cell
  takes only a spare of its own function, the spare hold loop's setup
  guard does not time the wire to the spare, and no spare flop exists.
  Revision B's patch of 5 cells fits the stock only because the encoder
  and the retry scheduler are mapped apart from the rest of the slice.
- The top logic is 22% over its estimate of 14,000 cells. It is neither
  padded nor cut.
- The top's hold cells at slice inputs are left to the ECO stage (169 in
  run 040, 135 of them at ``phy_rd_data`` pins of slices 0 and 3), and
  the stage's routing near those pins kept 72 violations in one trial
  (run 037).
- The top's worst clock-net slew at TT was 59.8 ps in run 038 and 54.7 ps
  in run 040, against 60. Each layout of the top can move it by a few
  picoseconds.

Release 1.3.1
=============

Release 1.3's commit, built by ``make signoff`` from another checkout,
ended with four M3 end-of-line markers on ``rpb_top`` and ``rpb_top_eco``
between ``_05012_`` and ``net9549``. Run 040, from a checkout path one
character shorter, had built another top. Release 1.3.1 changes only the
route and cell ECO stages; the RTL, constraints, floorplans and the slice
are release 1.3's.

Runs 041 to 043
---------------

Run 042, ``make signoff`` at 69b561b from a checkout path of the other
length, built the same slice as run 040 and signed it off with revision
B's, and its top's ECO stage ended its first round with the same four
markers, on two nets that the stage had not rerouted. Release 1.3's stage
counted such markers apart and let them pass. The router had ripped up
48 kept nets, which have no guides while it runs, and routed them again
outside any guide. When the stage routed the markers' nets again, the
router went on reporting the four markers for three more rounds, while
its checker, run afresh on the written database, found them on the first
round's database and not on the last one's (record 042). Run 041 showed
that the route stage's new rounds leave a routed slice byte for byte as
it was when the router leaves no marker.

The route and ECO stages now count a marker only when the checker, run
afresh on the written database, finds it again, route again the nets of
each such marker with a halo that grows each round, send kept nets whose
wires the router changed back with their guides, and fail with any marker
left. Run 043, ``make signoff`` at 06e187b from an empty build folder,
built the top with the fix. Its ECO stage also sent back the top's 80 and
revision B's 48 kept nets whose rules it lifts, which read another wire
length while the rule is off; a6edee1 leaves them out. Run 043 was
stopped once its top's sign-off lost its process to the out-of-memory
killer beside run 044.

Release run 044
---------------

Run 044, ``make signoff`` at a6edee1 on a copy of run 043's build folder,
whose stage results up to the hold stages a6edee1 leaves as they were,
reran both ECO stages and every step after them, and passed all 30 steps
in 1 h 52 min, with SIGNOFF PASS on ``rpb_slice``, ``rpb_slice_eco``,
``rpb_top`` and ``rpb_top_eco``, flat timing of both revisions (setup at
SS +36.9 and +32.3 ps, hold at FF +3.2 and +3.3 ps, boundary hold 15.0
ps), the 11 targets of each revision and ``make handoff``. The top's ECO
stage found the four markers afresh after its first round and none after
its second, and revision B's routed again the six tie nets that the
router had ripped up, so ``make eco-wires`` passed on both levels.
Release 1.3.1 is tagged on a6edee1. The figures are in the README's
targets table and in record 044.

Open items and weaknesses of 1.3.1
----------------------------------

The open items of 1.3 stand, with the row ``eco_stage`` restated: its
count of kept nets whose wires changed still counts the kept clock nets
whose rule it lifts, the router reported four markers after the top's
last round that the fresh check did not find, and the route stage's
rounds were seen to catch a laid short but not to mend it (record 042).
The layout of the top follows the length of the checkout's path. The
weaknesses of 1.3 stand; the top's hold cells at slice inputs are now
325 in the ECO stage (run 044).

CI time
=======

The time of ``make ci`` at several commits is listed below. The aim is
about 20 minutes.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Commit
     - Time
   * - be865ba
     - 17 minutes on 15 cores
   * - 08679ae
     - 627 s
   * - ce3c85f
     - 768 s
   * - 8554e74
     - 16 of 16 steps in 499 s on a clean clone with an empty HOME, with
       the new clock slew and flat reference cases caught
   * - c29e4e2
     - 16 of 16 steps in 527 s on a clean clone with an empty HOME, every
       tool step under ``scripts/tool_env.sh``
   * - b383775
     - 537 s, the CI of the landing of release 1.3's commit
   * - a6edee1
     - 16 of 16 steps in 1,082 s on a clean clone with an empty HOME, beside
       run 044's sign-off
