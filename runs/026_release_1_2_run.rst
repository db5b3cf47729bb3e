==============================================
Run 026: first release run of 1.2, not signed off
==============================================

``make signoff`` at dfea328 (spare clusters in both levels, revision B as
a metal-only change, the top's channels blocked) in a clean clone with
``build/`` linked to an empty folder and an empty HOME, started at 03:15
and built both levels and both revisions from synthesis in 2 h 40 min
(9,630 s). The slice and
revision B's slice are signed off; the top is not, so release 1.2 is not
made and release 1.1 (run 022) stays the signed-off release.

Verdicts
========

::

  PASS  slice-layout (1841 s)
  PASS  top-layout (4445 s)
  PASS  rev-b-layout (1251 s)
  SIGNOFF PASS rpb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS rpb_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF FAIL rpb_top (not signed off): 28 passed; failed: clocks
  SIGNOFF FAIL rpb_top_eco (not signed off): 28 passed; failed: clocks
  FAIL  rev-b-masks (31 s)
  FAIL  rev-b-flat-sta (518 s)
  FAIL  targets (17 s)
  FAIL  rev-b-targets (21 s)
  signoff: 21 passed, 0 open (every miss on the pending list), 6 failed

Both block runs fail ``clocks`` alone, on the same pins, since revision
B's block has revision A's top layout. ``targets`` and ``rev-b-targets``
fail on the boundary hold in flat timing alone (7 of 8 targets pass on
each), and ``rev-b-flat-sta`` on a hold miss of 0.2 ps at FF.

``rpb_slice_eco`` passes ``frozen`` with ``base_layers`` among its kept
items, so revision B's slice is a metal-only change of revision A's in
sign-off's own terms, and its equivalence check decides every register.

Failures and causes
===================

Clock slew of the top (``rpb_top:clocks``)::

  fail slew/func/TT: 74.283 ps (at most 60), u_apb_regs.timeout_copy_q[3]$_SDFF_PN0_/CLK; 4 of 6293 pins over

The pin is a load of ``clknet_3_0_0_u_apb_regs.copy_clk``, a gated
branch of 10 registers. Its BUFx12 stands at (221.7, 221.1) um on the
north edge of the band, and its loads lie between y = 168.5 and 221.7 um
round the log SRAM ``u_log_low`` (x 203.9 to 220.6, y 177.1 to 219.1 um),
so the branch's wire runs round the macro. In release 1.1 this APB logic
spread into the channel between slices 1 and 2; with the channel blocked
it stands in the band beside the log SRAMs. Not fixed in this run.

Hold at the slice's boundary in flat timing. ``make flat-sta``::

  mode   corner  setup_wns  hold_wns  hold_viol  slice_hold  boundary_setup  boundary_hold
  func   SS      41.8       14.3      0          14.3        102.8           25.0
  func   FF      257.7      -0.0      1          2.4         267.3           -0.0
  shift  SS      735.4      26.8      0          29.2        4545.8          43.5
  shift  FF      839.7      -0.0      1          8.4         4704.5          -0.0

The worst path runs from the top's ``ing_data[793]`` register to
``u_slice3/in_data_q[25]`` (0.0 ps, violated by less than 0.05 ps). The
clock report shows slice 3 clocked late: at FF its sinks average 39.5 ps
after the top's registers, against 2.0 to 14.4 ps for the other slices,
and at SS the slices' clock pins spread over 33.2 ps (release 1.1: 10.1
ps). The top's tree reaches slice 3 later since the channels are
blocked. The target of 6 ps of hold at the boundary registers is missed.

``make flat-sta`` passed this run although one endpoint missed hold at
FF in each mode: its verdict compared the slack after rounding to 0.1 ps,
and -0.04 ps reads -0.0, which is not below 0. The check now also fails
on any violating endpoint; run on this run's netlists it fails::

  FLAT FAIL func FF: hold_wns -0.0 ps at 1 endpoints

``make rev-b-masks`` passed on the slices but could not judge the block::

  FAIL layer 31/0 in before has no name in the layer map
  LAYERS FAIL: cannot judge, 2 GDS layers without a name in the layer map

The stream writes the top's three placement blockages on 31/0 (three
boxes over the channels in the top cell), a layer that the kit's maps do
not name. The check now names it (``--name 31/0=channel_blockage``) and
compares it as a base layer. On this run's files::

  slice: differing layers: M1,M2,V1,V2,M3,V3,M4,V4,M5
         LAYERS PASS: 9 of 34 layers differ, none a base layer
  block: differing layers: M1,M2,V1,V2,M3,V3,M4,V4,M5
         LAYERS PASS: 9 of 39 layers differ, none a base layer

Revision B
==========

The ECO stage took the same five spares as in run 025 (the slice builds
repeat), added, removed, moved and resized no cell, and routed 19 nets in
one round of 14.0 min with 0 violations. Spares taken: one each of
``AND3x1``, ``OA21x2``, ``INVx2``, ``AND2x2`` and ``OR2x2`` (all LVT),
2.95 to 8.66 um from the patch cells' pin centroids. The layers that
differ from revision A are M1 to M5 and V1 to V4; M6, V5 and above,
fill, threshold implants and every layer under M1 are unchanged.

Spares and cells
================

Spares by level (``reports/7_final_spares.txt``) and distance from every
standard cell to its nearest cluster (``scripts/spare_distance.tcl``)::

  SPARES build/rpb_slice/7_final.odb: 24 clusters, 504 spare cells, 25497 other cells (1.98%),
         distance mean 11.3 um, max 57.5 um, 0.1% beyond 43.2 um
  SPARES build/rpb_top/7_final.odb: 39 clusters, 507 spare cells, 26251 other cells (1.93%),
         distance mean 13.0 um, max 52.2 um, 0.4% beyond 43.2 um

``scripts/spare_distance.tcl`` fails on a missing database and on one
without spares (release 1.1's slice: ``SPARES FAIL: no spare cell``).

Placed cells (``scripts/cell_count.tcl``):

.. list-table::
   :header-rows: 1

   * - Cells
     - Slice
     - Top
     - Block
     - Release 1.1 block (run 022)
   * - standard cells
     - 26,001
     - 26,766
     - 130,770
     - 128,807
   * - of them spares and their ties
     - 504
     - 507
     - 2,523
     - none
   * - without spares
     - 25,497
     - 26,259
     - 128,247
     - 128,807
   * - hold cells
     - 1,663
     - 2,601
     - 9,253
     - 9,834

Revision B's slice holds the same cells as revision A's. The top's 2,601
hold cells include 342 that its ECO stage added on slice input paths of
``phy_rd_data`` at FF (206 endpoints under its 8 ps before the stage).

Before and after
================

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 022)
     - Run 026
   * - Slice setup SS / hold FF
     - +12.4 / +1.0 ps
     - +11.5 / +1.6 ps
   * - Revision B slice setup SS / hold FF
     - +9.9 / +0.06 ps
     - +11.2 / +1.4 ps
   * - Revision B cells added / moved, layers that differ
     - 7 / 0, 26 of 34 (16 base)
     - 0 / 0, 9 of 34 (none base)
   * - Top setup SS / hold SS / hold FF
     - +34.7 / +10.3 / +8.0 ps
     - +72.3 / +26.8 / +8.0 ps
   * - Top clock slew at TT
     - 42.8 ps
     - 74.3 ps (4 pins over 60)
   * - Slice utilization
     - 46.7%
     - 47.0%
   * - Slice power at TT, workload
     - 46.64 mW
     - 46.64 mW (revision B 46.71 mW)
   * - Block power at TT, workload
     - 213.34 mW
     - 213.45 mW
   * - Flat func SS setup / FF hold / FF boundary hold
     - +26.4 / +1.0 / 23.6 ps
     - +41.8 / -0.0 / -0.0 ps

Own checks that passed in the run: scan shift through every chain of
both levels and both revisions, four-state reset of both levels and both
revisions, the clock report, the floorplan checks of both levels with
their cases (``top_channel_cell`` and ``top_channel_blockage`` caught),
and ``make handoff`` (474 s). ``make flat-sta`` passed for revision A by
the rounding fault above, and fails with the corrected check.

The top's recorded figures in ``runs/signoff.csv`` are this run's, which
``--record`` wrote; the top's runs failed, so those rows hold a failed
run's figures until the release run is repeated.

Next
====

The top's gated APB branch beside ``u_log_low`` needs its own buffer
south of the SRAM, and the top's branch to slice 3 must be balanced to
the other slices again, before the release run of 1.2 is repeated.

The branches to slices 0 and 3 are the same in release 1.1 and in this
run: three ``BUFx12`` stages each, at the same places ((232.3, 170.1),
(116.6, 163.6) and (57.4, 163.6) um for slice 0, (232.3, 169.8), (348.1,
163.6) and (407.2, 163.6) um for slice 3), and the branches to slices 1
and 2 gained a fifth stage. Yet at FF slice 3's sinks average 282.4 ps in
flat timing against 257.2 ps for slice 0's, so the 25 ps lie in the
routed wires or parasitics of slice 3's branch, which were not read in
this session.
