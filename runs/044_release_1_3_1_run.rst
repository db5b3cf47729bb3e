=============================
Run 044: release run of 1.3.1
=============================

``make signoff`` at a6edee1 in a clean clone at ``/work/rc49``, with an
empty HOME, under ``env -i``, with ``build/`` linked to a copy of run
043's build folder. Run 043 was ``make signoff`` at 06e187b from an empty
build folder in ``/work/rc48``, a path of the same length; a6edee1
changes only the cell ECO stage, so every stage result of run 043 up to
the two hold stages was up to date, and run 044 reran the ECO stages of
the top and of revision B's slice and every step after them. Run 044
started at 16:00 and ended at 17:52 (1 h 52 min)::

  PASS  slice-layout (2 s)
  PASS  top-layout (2519 s)
  PASS  rev-b-block (19 s)
  PASS  rev-b-masks (59 s)             LAYERS PASS: 9 of 39 layers differ, none a base layer
  PASS  top-signoff (1574 s)           SIGNOFF PASS rpb_top: 29 passed
  PASS  rev-b-top-signoff (1683 s)     SIGNOFF PASS rpb_top_eco: 29 passed
  PASS  top-placed (6 s)
  PASS  top-placed-cases (49 s)
  PASS  slice-floorplan (10 s)
  PASS  top-floorplan (35 s)
  PASS  scan-shift-slice (43 s)
  PASS  scan-shift-top (292 s)
  PASS  xcheck-slice (7 s)
  PASS  xcheck-top (42 s)
  PASS  flat-sta (724 s)
  PASS  clock-report (291 s)
  PASS  clock-slew (103 s)
  PASS  branch-report (58 s)
  PASS  slice-pin-paths (143 s)
  PASS  rev-b-scan-shift-slice (31 s)
  PASS  rev-b-scan-shift-top (287 s)
  PASS  rev-b-xcheck-slice (8 s)
  PASS  rev-b-xcheck-top (74 s)
  PASS  rev-b-flat-sta (879 s)
  PASS  handoff (491 s)
  PASS  rev-b-layout (2507 s)
  PASS  rev-b-slice-signoff (529 s)    SIGNOFF PASS rpb_slice_eco: 29 passed
  PASS  slice-signoff (915 s)          SIGNOFF PASS rpb_slice: 29 passed
  PASS  targets (13 s)
  PASS  rev-b-targets (13 s)
  signoff: 30 passed, 0 open (every miss on the pending list), 0 failed

1. Run 043
==========

Run 043 built both levels from an empty build folder in 1 h 56 min to
the end of the top's layout (slice layout 1,666 s, top layout 4,935 s).
Its slice stage results equal run 042's by MD5 (``6_route.odb``
``9726f044...``, ``7_final.odb`` ``ac84095a...``), and so do its top's up
to the hold stage (``4_scan.odb``, ``5_cts.odb``, ``6_route.odb``
``c65d67c2...``, ``6_hold.odb`` ``3af7f4f7...``). Neither route stage
left a marker. The top's ECO stage at 06e187b gave::

  reroute: 4 of 4 markers found again afresh in 1 boxes
  eco: round 1 took 10.7 min, 0 violations, 4 elsewhere (4 markers of the router), 139 kept nets moved
  reroute: 0 of 4 markers found again afresh in 1 boxes
  eco: round 2 took 9.6 min, 0 violations, 0 elsewhere (4 markers of the router), 1 kept nets moved
  eco: round 3 took 9.8 min, 0 violations, 0 elsewhere (4 markers of the router), 0 kept nets moved

The 139 nets held the top's 80 kept clock nets whose non-default rule the
stage lifts, which read another wire length while the rule is off, and
revision B's stage counted its 48 such nets the same way; a6edee1 leaves
nets with a lifted rule out of the moved nets. The top's sign-off lost
its process to the kernel's out-of-memory killer at 16:07 beside run
044's ECO stages, and run 043 was stopped.

2. ECO stages
=============

The top's ECO stage added 325 hold cells and routed 715 nets again::

  reroute: 4 of 4 markers found again afresh in 1 boxes
  eco: round 1 took 18.9 min, 0 violations, 4 elsewhere (4 markers of the router), 59 kept nets moved
  reroute: 0 of 4 markers found again afresh in 1 boxes
  eco: round 2 took 12.5 min, 0 violations, 0 elsewhere (4 markers of the router), 0 kept nets moved

The four markers of the first round are the ones that ``make signoff``
found at 42cbb8b. The router reported them again after round 2, and its
checker, run afresh on the written database over the box of them widened
by 2 um, found none. The stage's slack on the extracted wires after
routing was +61.0 ps for setup at SS and +8.0 ps for hold at FF, with no
pin over the slew limit (0.8 ps of slew slack).

Revision B's ECO took the same five spares as run 040 (``spare_11_or3_1``,
``spare_14_aoi21_1``, ``spare_14_inv_1``, ``spare_14_and2_1``,
``spare_14_inv_2``), added, moved, resized and removed no cell, and
routed 22 nets in two rounds (31.2 minutes): 16 for the patch, and the
tie nets ``spare_6_tie_net_1``, ``spare_6_tie_net_2``,
``spare_12_tie_net_1``, ``spare_13_tie_net_1``, ``spare_13_tie_net_2``
and ``spare_15_tie_net_1``, which the router had ripped up and routed
outside their guides in the first round (reason ``moved``). These are
the six tie nets whose wires ``make eco-wires`` found changed in run 040.

``make eco-wires``, run on this build after the ECO stages::

  rpb_top: WIRES PASS: 80 nets, 2286 shapes before, 0 nets differ
  rpb_slice_rev_b: WIRES PASS: 48 nets, 1297 shapes before, 0 nets differ

The nets that the stages list as kept but changed are the kept clock nets
whose rule they lift, the same shape by shape.

3. Figures
==========

Each figure below was measured in this run; run 040 is release 1.3's::

  figure                                      run 040          run 044
  slice setup at SS / hold (sign-off)         +19.0 / +3.2     +19.0 / +3.2
  revision B slice setup / hold               +19.0 / +3.3     +19.0 / +3.3
  top setup at SS / hold (sign-off)           +59.7 / +8.0     +61.0 / +8.0
  flat setup at SS, revision A / B            +36.9 / +32.2    +36.9 / +32.3
  flat hold at FF, revision A / B             +3.2 / +3.3      +3.2 / +3.3
  flat boundary hold at FF, A / B             14.8 / 14.8      15.0 / 15.0
  top register skew at SS                     50.1             50.3
  slice clock pins apart, SS / FF             8.2 / 8.8        7.6 / 8.6
  worst clock-net slew at TT, slice / top     55.5 / 54.7      55.5 / 54.8
  top hold cells (ECO stage's)                2,828 (169)      2,984 (325)
  block standard cells                        136,217          136,373
  power at TT on the workload, A / B          215.11 / 215.31  215.12 / 215.32 mW
  revision B cells added / moved              0 / 0            0 / 0
  revision B nets rerouted                    16               22
  revision B layers that differ               9, no base       9, no base

The static IR drop of each level on each rail, as the ``ir`` check of its
sign-off run gives it, in percent of the 0.7 V supply::

  level                    VDD      VSS
  rpb_slice                0.742    0.754
  rpb_slice, revision B    0.743    0.754
  rpb_top                  0.400    0.400
  rpb_top, revision B      0.400    0.395

Targets add the two levels: 1.142% and 1.153% for revision A, 1.143% and
1.149% for revision B, against 3%. The targets passed 11 of 11 on each
revision. The slice and revision B's slice are run 040's layouts by their
figures; the slice's stage results equal run 042's and run 043's by MD5.


``make cell-count`` on this build::

  kind            rpb_slice  rpb_top  rpb_slice_rev_b
  logic           15369      10788    15369
  flops           5573       6295     5573
  clock_gates     20         31       20
  clock_tree      680        953      680
  port_buffers    1196       4355     1196
  repair          1814       2268     1814
  hold            1842       2984     1842
  spares          567        455      567
  standard_cells  27061      28129    27061
  without_spares  26494      27674    26494

The block holds 136,373 standard cells (133,650 without spares). The
top's hold cells by the ends of their chains (``scripts/hold_paths.tcl``)::

  count  source  load
   1854  port    D
    610  port    macro (slice and SRAM pins)
    300  logic   logic
    194  logic   SI
     26  others
   2984  total

4. Not done
===========

- The route stage's rounds did not run: no route stage of runs 042 to
  044 left a marker. ``make route-repair-case`` caught its laid short and
  did not mend it (record 042).
- The route stage's rounds still count kept nets with a lifted rule as
  moved, as the ECO stage did before a6edee1; they would route those
  nets again with their rules.
