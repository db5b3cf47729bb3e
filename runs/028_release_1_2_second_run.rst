=================================================
Run 028: second release run of 1.2, not signed off
=================================================

``make signoff`` at 08679ae (run 027's fixes: leaves split at macros,
clock nets kept on the clock layers, slice branches every 60 um and
balanced on the extracted wires) in a clean clone with ``build/`` linked
to an empty folder and an empty HOME, started at 08:15 and built both
levels and both revisions from synthesis in 2 h 40 min (9,573 s). Release
1.2 is not made, and release 1.1 (run 022) stays the signed-off release.

Verdicts
========

::

  PASS  slice-layout (1449 s)
  PASS  top-layout (4043 s)
  PASS  rev-b-layout (1216 s)
  SIGNOFF PASS rpb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS rpb_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF FAIL rpb_top (not signed off): 28 passed; failed: clocks
  SIGNOFF FAIL rpb_top_eco (not signed off): 28 passed; failed: clocks
  FAIL  targets (16 s)
  FAIL  rev-b-targets (14 s)
  signoff: 25 passed, 0 open (every miss on the pending list), 4 failed

Every other step passed: flat timing and its revision B run, the clock
report, clock slew and branch reports, scan shift and four-state reset
of both levels and revisions, the floorplan checks and cases, ``make
rev-b-masks`` (slice and block: 9 layers differ, M1 to M5 and V1 to V4,
none a base layer) and ``make handoff``.

Why the top's runs fail
=======================

Both block runs fail ``clocks`` on one item alone, the pending row that
run 026 left::

  FAIL  clocks       16 of 17 items passed
        fail pending/*: nothing fails under the pending row rpb_top:clocks: remove the row

Every clock item of the top passes, clock slew at every corner included:
sign-off refuses a pending row under which nothing fails. The rows
``rpb_top:clocks`` and ``rpb_top_eco:clocks`` were to leave the list only
once a release run showed them met, and this run is that run; they are
removed after it, so the next release run can pass.

Why the targets fail
====================

::

  FAIL slice_clock_pins: slice clock pins spread SS 11.2, FF 12.1 ps, at most 11 ps

The four slice clock pins, on the routed wires (``make clock-report``):
210.7 to 222.0 ps at SS, 122.0 to 134.1 ps at FF. The tree stage left
them 15.8 ps apart on its estimate (it balances each slice to within
15 ps of the top registers' mean by whole stages of about 21 ps); on the
extracted wires slices 0 and 3 came 25.3 ps after slice 2 at SS, and the
hold stage's flavour swaps (9) narrowed that to 12.0 ps at FF and stopped
where a swap that narrows one corner widens the other. Run 027's trial
of the same flow reached 10.1 ps at FF: its route differed from this
run's from the tree stage's timing repair on, although its tree was the
same (the clock lines of both tree stages are equal, their databases
after repair are not). Every other target passes, on both revisions.

Figures
=======

Clock slew at TT on the routed top (``make clock-slew``), worst of the
pins that sign-off counts: 45.6 ps at
``u_ingress3.middle_cmd_q[37]$_DFF_P_/CLK`` on the ungated leaf
``clknet_leaf_290_clk_regs``; the ten worst are on two ungated leaves.
No gated branch is among them (run 026: 74.3 ps on the APB copy leaf).
Slice: 36.9 ps.

Flat timing (``make flat-sta``)::

  mode   corner  setup_wns  hold_wns  slice_hold  boundary_setup  boundary_hold
  func   SS      1.8        14.2      14.2        92.0            59.3
  func   FF      254.2      2.4       2.4         266.4           17.4
  shift  SS      735.8      23.8      29.2        4535.4          69.7
  shift  FF      839.5      6.6       8.4         4698.6          17.8

Revision B: func SS setup +0.1 ps, FF hold +2.2 ps, boundary hold at FF
17.6 ps. The boundary hold of 6 ps is kept on both revisions (run 026:
-0.0 and -0.2 ps). The slices' registers now come 23.8 to 36.0 ps after
the top's at SS and 9.4 to 21.5 ps at FF: the flavour swaps slowed
slices 1 and 2 at SS about twice as much as at FF, which leaves flat
setup at SS 1.8 ps (revision B 0.1 ps).

The top's ECO stage added 5 hold cells (run 026: 342). Between top input
ports and slice inputs there are 4 hold cells (run 026: 341), so run
026's 342 came from slice 3's late clock.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 022)
     - Run 026
     - Run 028
   * - Top setup SS / hold SS / hold FF
     - +34.7 / +10.3 / +8.0 ps
     - +72.3 / +26.8 / +8.0 ps
     - +27.0 / +23.8 / +8.0 ps
   * - Clock slew at TT, top / slice
     - 42.8 / 36.0 ps
     - 74.3 / 36.9 ps
     - 45.6 / 36.9 ps
   * - Slice clock pins spread, SS / FF
     - 10.1 ps / -
     - 33.2 / 37.2 ps
     - 11.2 / 12.1 ps
   * - Flat boundary hold at FF, revision A / B
     - 23.6 / 25.5 ps
     - -0.0 / -0.2 ps
     - 17.4 / 17.6 ps
   * - Flat func setup at SS, revision A / B
     - +26.4 / +25.0 ps
     - +41.8 ps / -
     - +1.8 / +0.1 ps
   * - Top hold cells (ECO stage's)
     - 3,174 (2)
     - 2,601 (342)
     - 2,486 (5)
   * - Slice standard cells (spares), hold cells
     - 25,499 (none), 1,665
     - 26,001 (504), 1,663
     - 26,001 (504), 1,663
   * - Top standard cells (spares)
     - 26,811 (none)
     - 26,766 (507)
     - 26,664 (507)
   * - Block standard cells, without spares
     - 128,807
     - 130,770, 128,247
     - 130,668, 128,145
   * - Block power at TT, workload (revision B)
     - 213.34 (213.49) mW
     - 213.45 mW
     - 213.53 (213.67) mW
   * - Slice setup SS / hold FF (revision B)
     - +12.4 / +1.0 ps
     - +11.5 / +1.6 (+11.2 / +1.4) ps
     - +11.5 / +1.6 (+11.2 / +1.4) ps

The slice came out as in run 026, byte for byte in its netlist and DEF:
the route stage's clock-layer step found no net to route again there.
Revision B took the same five spares, added and moved no cell, and its
sign-off passed ``frozen`` with ``base_layers``.

After this run
==============

- The pending rows ``rpb_top:clocks``, ``rpb_top_eco:clocks``,
  ``flat_sta`` and ``hold_margin`` are removed: this release run shows
  them met. The spread of the slice clock pins is a new pending row,
  ``slice_clock_pins``.
- Run 029 trials a finer balance at the tree stage, which the next
  release run is to carry.
