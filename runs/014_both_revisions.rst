=====================================================
Run 014: both levels rebuilt, top tree, revision B
=====================================================

Both levels were built again from synthesis at 32a596f, in a build folder
that started empty, stage by stage under make (the flow files of revision
A are those of 6c21413). Revision B was then made by the ECO stage on this
run's routed slice. Figures below are the tools' own lines.

Slice, revision A
=================

The slice's flow is that of run 012, with the hold stage reading the
parasitics of every net since 827ebc0 (run 013 found the branch nets of
the top without them; the slice has no such net, and its figures moved by
a few picoseconds). The hold stage's lines::

  before   setup    39.3 ps  hold     3.3 ps
  after    setup    36.8 ps  hold    11.7 ps
  swaps    setup 0  hold 229

Sign-off of the final database::

  SIGNOFF PASS rpb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

with setup +36.8 ps at SS and hold +11.7 ps at FF (run 012: +37.1 and
+9.6). The placed slice holds 31,252 cells without taps and fill: 5,572
scan flops, 20 clock gates, 11,734 logic cells, 3,293 inverters, 10,627
buffers (7,231 of them BUFx2 hold cells) and 6 SRAMs.

Top clock tree
==============

Run 013 balanced the slice branches on placement estimates and after
routing found the slices' registers 41 to 72 ps after the top's mean at
SS. Its extracted clock nets were read against the stage's estimates: the
slice branches, each one long wire, were within 4 ps of their M5 estimate,
while the top's register trees, short wires among many pins, came out
30 ps (8%) later at SS on the extraction than on the M5 estimate. An
estimate from the global routes was worse still (407 ps against 366 ps
extracted at one register). The trees are now estimated with M5's
resistance and the capacitance that matched the extraction
(``clock_wire_rc`` 0.0193 ohm/um and 0.126 fF/um), the branches with M5
(6c21413), and each branch gets one more BUFx12 2 um from the slice pin,
so that the pin sees a sharp edge as the slice's views assume.

A first build with that setting (not kept) balanced the branches on the
midpoint of each pin's earliest and latest arrival. With SS and FF both
loaded, the earliest arrival is FF's, so SS late was weighed against FF
early: the stage put 7 delay buffers ahead of the top's trees, and the
top's registers ended 63 ps after the slices' instead of with them. Hold
repair then took 3,210 cells at the tree and 460 at global route, and the
hold stage ended at setup +16.5 ps and hold -7.2 ps at SS, at
``ctl_wlast[0]`` into ``u_ingress0.port_last_q``, where the budget's
reference pin came early (441.6 ps) against the port register late
(506.3 ps). The same build showed the new estimate good: the latest
register at SS was 498.8 ps estimated against 497.4 ps extracted, and at
FF 293.9 against 295.7 ps.

The branches are now balanced on the nominal SS arrival, the late arrival
divided by the late derate. This run's tree stage::

  clock: slice insertion 232.8 ps
  clock: 6173 registers at 281.2 to 351.9 ps, mean 324.1 ps
  clock: u_slice0/clk at 196.6 ps, its registers at about 429.4 ps (+105.3 from the mean)
  clock: u_slice1/clk at 128.5 ps, its registers at about 361.2 ps (+37.2 from the mean)
  ...
  clock: 4 buffers ahead of the top's trees
  clock: u_slice1/clk on a branch of 3 stages over 127 um
  clock: u_slice2/clk on a branch of 3 stages over 127 um
  clock: 6173 registers at 370.2 to 441.4 ps, mean 413.3 ps
  clock: u_slice0/clk at 188.7 ps, its registers at about 421.5 ps (+8.2 from the mean)
  clock: u_slice1/clk at 168.7 ps, its registers at about 401.5 ps (-11.9 from the mean)
  clock: u_slice2/clk at 167.6 ps, its registers at about 400.4 ps (-12.9 from the mean)
  clock: u_slice3/clk at 187.3 ps, its registers at about 420.1 ps (+6.8 from the mean)

Hold repair at the tree stage::

  [INFO RSZ-0032] Inserted 1776 hold buffers.
  [INFO RSZ-0032] Inserted 648 hold buffers.

and at global route 128 and 495 more. The tree stage ended at setup
+11.2 ps and hold +5.9 ps on its estimate. The hold cells are still about
eleven times the few hundred that the milestone expects: the input ports'
paths keep the late derate on about 400 ps of latency, since the budget's
reference pin shares little clock path with the port registers (run 013).

Revision B by ECO on the routed slice
=====================================

``make rev-b-layout`` patched a copy of the sources, synthesized revision
B's slice (22,432 cells at synthesis, against 22,364 for revision A), and
compared it with revision A's synthesis and with the netlist of this run's
routed slice before fill (``6_hold``). The patch generator's lines::

  changed sinks          927
  point  1: net7393                    7 loads  927 sinks mended   0 broken, 1817 gates follow   3 copied, 30 tried
  matched nets             5
  cells added              5
  pins reconnected        11
  cells removed            0
  proof             equivalent (ABC cec, 6518 sinks over 6604 cut points)

Its first try differed at ``u_retry_scheduler.syn_fail_q``, and the
counterexample's 64 vectors led to the patch above: an AND3, an OA21, an
inverter, an AND2 and an OR2 (``rev_b_eco_1`` to ``_5``) and 11 load pins
moved onto their nets. The ECO stage then ran on revision A's routed
database with the edit hook of the slice (new cells placed beside the read
address registers, in the channel between the SRAM columns) and a hold
margin of 6 ps, the reserve that the specification keeps at the slice for
flat timing. A first try in the previous build, with the route stage's
12 ps, added hold cells at revision A endpoints that sign-off passes at 9.0
to 11.4 ps; those cells stacked beside existing hold cells, where detailed
routing left one M2 short at a hold cell's output. With 6 ps::

  eco: 5 cells added, 0 resized, 0 moved, 0 removed, 16 nets to reroute
  [INFO DRT-0199]   Number of violations = 115.     (iteration 0, the die)
  [INFO DRT-0199]   Number of violations = 2.
  [INFO DRT-0199]   Number of violations = 0.
  eco: round 1 took 37.0 min, 0 violations, 0 elsewhere

The stage's figures (``reports/6_eco_figures.txt``), with sign-off's::

  when     corner  setup_ps   hold_ps        sign-off (run 014, revision B)
  before   SS          36.8      17.0
  before   FF         238.3      11.1
  after    SS          15.1      16.8        setup +15.091 ps at SS
  after    FF         238.3      11.1        hold  +11.113 ps at FF

  cells_added 5, cells_moved 0, cells_removed 0, nets_rerouted 16,
  nets_pin_access 0, nets_marker 0, nets_open 0, route_rounds 1,
  antenna_violations 0 (the kit's LEF has no antenna rules), run 39.5 min

The worst setup path now runs through the three new cells into the
encoder's clock gate enable (``u_ecc_encoder.u_codeword_gate``), 15.1 ps
met at SS. The stage reports 49 nets "disturbed": the kept clock nets whose
non-default rule it lifts while routing. Their wires were compared shape by
shape against revision A's routed database (1,553 shapes of the 49 nets,
an OpenROAD Python reading of both databases): every shape is the same,
and only the wire encoding differs, so the stage's own comparison, which
counts encoded elements, overstates them.

The finish stage filled the database and wrote its netlist, DEF, SPEF and
GDS, and its three Liberty views were written one corner to a session.
Revision B's slice has 31,257 placed cells without taps and fill.

Sign-off of revision B's slice (``signoff/rpb_slice_eco.toml``)::

  PASS  frozen       6 of 6 items passed
  ERROR equiv        5 of 6 items passed
          error registers: 1 of 5572 registers' next states are undecided: codeword[68]
  PASS  rtl          7 of 7 items passed
  PASS  goals        2 of 2 items passed
  SIGNOFF FAIL rpb_slice_eco (not signed off): 28 passed; failed: equiv

with the goal ``eco_cells_added_and_moved`` = 5 against at most 150, the
revision B bench at 134.61 GB/s with 0.54% of bursts corrected twice or
more, setup +15.1 ps, hold +11.1 ps and 47.23 mW. The undecided register
lies in the encoder's XOR tree, which the ECO does not touch: revision B is
synthesized anew, so that cone is built differently from revision A's,
and equiv's SAT runs stop at 50,000 conflicts. A run with the
configuration's ``patience`` at 4 ran the same command and left the same
register undecided. The item is pending as a ``tool:`` row. Standing in
are the patch generator's own proof above (ABC cec at 10,000,000
conflicts over every one of the 6,518 sinks, revision B's synthesis
against the routed netlist with the patch applied, which is the ECO
stage's netlist since it added no other cell) and sign-off's rtl check of
the final netlist against revision B's RTL, which passed (25 of its 17,678
points rest on random cycles, as in revision A). With that row, ``--only
equiv`` ends in SIGNOFF PARTIAL with equiv open. The stand-in proof ran on
the routed netlist with the patch applied, not on the netlist that finish
wrote; between the two, finish adds only fill.

Scan shift through revision B's eight chains (5,572 flops, 825 shifts)
and its four-state reset passed (``make rev-b-scan-shift``,
``make rev-b-xcheck``).

Top routing and sign-off
========================

Global routing ended without overflow (10.0% of the capacity, M7 0.35%)
at setup +12.8 ps and hold +8.0 ps on the estimate, after the slew repair
on the global routes buffered 18 nets. Detailed routing went from 9,836
violations at iteration 0 to 824, 640, 6 and 0 at iteration 4, in about 88
minutes on 8 threads beside other runs. The hold stage::

  before   setup    21.9 ps  hold    -0.2 ps
  after    setup    21.9 ps  hold     7.4 ps
  swaps    setup 0  hold 78

The top holds 26,663 placed cells without taps and fill and without its
four slices: 6,284 scan flops, 9 plain flops, 31 clock gates, 5,895 logic
cells, 4,911 inverters, 8 ties, 2 SRAMs and 9,525 buffers, of which 3,047
are HB4 hold cells. The block therefore holds 4 x 31,252 + 26,663 =
151,671 placed cells in revision A (151,691 in revision B), against the
planned 114,000; 31,971 of them are hold cells (7,231 in each slice,
3,047 in the top).

Sign-off of the top, revision A (``signoff/rpb_top.toml``)::

  FAIL  electrical   11 of 13 items passed
          fail slew/func/SS: 1 pins over; worst _13590_/A1 0.3232 ns (at most 0.32)
  FAIL  slack        39 of 40 items passed
          fail pending/hold/*: nothing fails under the pending row rpb_top:slack:hold/*: remove the row
  ERROR sdc, exceptions, clocks, constrained   0 of 1 items passed
          error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)
  SIGNOFF FAIL rpb_top (not signed off): 23 passed

Hold is met: +1.2 ps at FF, where run 013 missed by 9.5 ps, so the
pending hold row was stale and is removed. Setup is +30.6 ps at SS. The
``func`` SS timing session that four checks share did not finish within
its time-out: this run went on beside revision B's top sign-off, flat
timing and the scan simulations on 15 cores. Those four checks were not
judged on revision A here. Revision B's top sign-off reads the same top
layout, and its session finished: sdc, exceptions, clocks and constrained
passed there. The one design miss is slew at one pin, 3.2 ps over at SS,
now a pending row whose cause is not yet read.

Sign-off of the block with the revision B slice
(``signoff/rpb_top_eco.toml``)::

  FAIL  electrical   11 of 13 items passed       (the same pin)
  FAIL  levels       0 of 1 items passed
          fail rpb_slice: build/rev_b/signoff_slice/report.json says FAIL
  SIGNOFF FAIL rpb_top_eco (not signed off): 27 passed

with slack 39 of 39, IR and power passed. The levels item reads revision
B's slice run, which ended in FAIL before its equiv row was listed; that
run was not repeated.

Clocks and flat timing
======================

Clock report of the finished levels at SS (``make clock-report``, ps)::

  rpb_slice  registers  5572   225.4  256.7  279.3   skew 53.9
  rpb_top    registers  6173   366.9  400.5  422.9   skew 56.0
  rpb_top    slice pins    4   164.6  172.1  189.0
  rpb_top    slice sinks   4   390.0  428.8  469.7   (+28.3 from the top's mean)

The top's registers are within 56.0 ps at SS (run 013: 41.4 ps, run 010:
236 to 537 ps), and the slices' registers 28 ps after the top's mean on
average, against 41 to 72 ps in run 013. The clock report passed at SS and
FF on both levels and flat.

Flat timing of both final netlists (``make flat-sta``)::

  mode   corner  setup_wns  hold_wns  hold_viol  slice_hold  boundary_hold
  func   SS      22.5       10.2      0          25.4        51.8
  func   FF      260.2      8.1       0          11.7        13.5
  shift  SS      729.6      11.5      0          33.3        51.8
  shift  FF      834.9      8.1       0          12.0        13.5
  FLAT PASS

and with the revision B slice (``make rev-b-flat-sta``) func SS +16.4 and
+8.3 ps, FF hold +8.1 ps, FLAT PASS. Run 013 missed flat hold at FF by
15.4 ps on 309 endpoints.

Own checks: scan shift through all 40 chains (28,572 flops) and the top's
four-state reset passed for both revisions, as did the top's floorplan
checks on the final and placed databases and their 22 bad cases. The
targets script and ``make handoff`` were not run on this build, since
they read sign-off reports that did not pass.

Figures
=======

=========================  ==================  ====================
Figure                     Run 013 (984cbdc)   Run 014 (32a596f)
=========================  ==================  ====================
top register skew, SS      41.4 ps             56.0 ps
slices against top mean    +41 to +72 ps       +28 ps on average
top hold cells             2,864               3,047
setup slack, SS            +59.4 ps            +30.6 ps
hold slack, FF             -9.5 ps             +1.2 ps
slew over the limit        0                   1 pin, 3.2 ps
flat hold, FF              -15.4 ps, 309       +8.1 ps, 0
slice verdict              PASS (run 012)      PASS
revision B slice           not built           FAIL on equiv (tool: row)
top verdict                FAIL (hold)         FAIL (slew, time-out)
=========================  ==================  ====================
