=============================================================
Run 027: the top's two clock misses of run 026, read and fixed
=============================================================

Run 026, the first release run of 1.2, failed the top on two clock
misses: clock slew on a gated APB leaf, and slice 3's clock pin 25 to 33
ps after the other slices on the routed wires. This run reads both on
run 026's databases, fixes them where they arise, and judges the fixes
on a top layout rebuilt from the tree stage on run 026's slice build
(the slice's files are run 026's, byte for byte). The fixes are in
08679ae. The layout of this run was built at that commit's flow, except
that its route stage ran the first form of the clock-layer step, which
found nothing to route again here (see "Slice 3's branch" below).

Slice 3's branch: read
======================

``scripts/branch_report.tcl`` (new) lists each stage of the four
branches: routed length by layer against the Manhattan length, vias,
the non-default rule as routed, and the stage's delay (driver input to
load pin) on placement estimates with the kit's layer parasitics and
the clock nets on M5, as ``flow/rpb_top/clock.tcl`` balances them,
against the extracted wires. On run 026's top at SS (excerpt; lengths in
um, delays in ps)::

  slice     stage  net               manhattan  routed  M2    M4    M5    M6    vias  estimated  extracted
  u_slice0  1      u_slice0_clock_0  122.7      122.6   0.8   24.7  5.9   90.8  26    67.8       66.1
  u_slice0  2      u_slice0_clock_1  59.7       59.5    0.7   58.7  0.0   0.0   6     50.3       51.4
  u_slice1  1      u_slice1_clock_0  32.1       32.5    0.8   0.3   31.4  0.0   12    42.4       38.6
  u_slice3  1      u_slice3_clock_0  121.5      121.6   92.4  22.6  0.0   0.0   18    67.3       83.7
  u_slice3  2      u_slice3_clock_1  58.7       58.7    0.0   58.4  0.1   0.0   8     49.7       61.7

No branch net detours (routed length within 1% of Manhattan) and none
carries a non-default rule; only the root net ``clk`` has one
(``CTS_NDR_0``). Every stage lies within 7 ps of its estimate (the root
net 6 to 7 ps early, the others within 4 ps) except slice 3's first two:
its first stage lies 92.4 um on M2, where slice 0's mirror stage lies on
M6 and release 1.1 had slice 3's on M6 (115.1 um), and takes 83.7 ps
against an estimate of 67.3 ps; the slow edge it leaves adds 12.0 ps to
the next stage. Slice 3's pin came 28 ps later than the tree stage
balanced it; the tree stage's own arrivals of run 026 put the four pins
within 2.2 ps (187.4 to 189.6 ps at SS).

(A first form of the report read the estimate without the kit's layer
parasitics and showed every long stage 1.3 to 3.1 times its estimate;
that figure was wrong and was withdrawn. The tables above and below are
the corrected report's.)

The global router put it there. The route stage's guides for
``u_slice3_clock_0`` in run 026 held 98.0 um on M2 although the level
sets the clock layers to M4-M7 (``set_routing_layers -clock``), and
the timer counts the net as a clock net. Of run 026's 197 clock nets
above the leaves, only this one lay off the clock layers beyond its pin
access; the same first global route on run 026's tree database gives
the same guides, so the cause is the router's own and was not found
further.

The far buffer's input of each long stage also had a poor edge at TT
(``scripts/clock_slew.tcl``, new): 138.5 ps at ``u_slice3_clock_buffer_1/A``
and 81.7 ps at ``u_slice0_clock_buffer_1/A``. Sign-off's clock slew
counts the sinks alone (6,293 pins) and did not see these.

The APB leaf: read
==================

``clknet_3_0_0_u_apb_regs.copy_clk`` had its BUFx12 at (222.2, 221.3)
um, in the column east of ``u_log_low``, and its nine registers west of
the SRAM: four at y = 168.6 to 181.3 um (south-west of it) and four at
y = 220 um (north-west), with a dummy load beside the buffer. The tree
builder legalized the leaf buffer, which it wanted over the SRAM, into
the nearest free rows, and estimated the wire as a Steiner tree across
the macro; routed round it (82.4 um, 47.4 um of it on M3) the leaf gave
74.3 ps at TT. The registers are placed by their loads: the timeout
copies feed logic at the band's south edge and take their inputs from
the north. Six leaves of the APB, log and monitor trees and three of the
register tree lay likewise on two sides of a macro.

Fixes
=====

1. Leaves split at macros (``flow/rpb_top/clock.tcl``, after the tree).
   A leaf whose sinks span more than twice the cluster diameter and
   whose box overlaps a macro is split into groups of sinks within the
   cluster diameter (25 um) of each other with no macro between them.
   The group nearest the leaf buffer stays on it, and each other group
   gets a copy of the buffer at its centre, driven from the buffer's own
   input, so that its registers keep their number of stages. On this
   run's tree: 12 copies on 9 leaves, among them
   ``clknet_3_0_0_u_apb_regs.copy_clk`` (4 of its 9 sinks to a copy at
   (203.3, 172.7) um).
2. Clock nets kept on the clock layers (``flow/lib/route.tcl``). After
   the route stage's last global route, a clock net above the leaves
   whose guides below the clock layers exceed 3.5 um a pin (a gcell on
   each of M1 to M3 for pin access) plus 10 um is routed again alone,
   with every other layer closed (``grt::add_net_to_route``), and the
   stage fails if one is still off. Written to
   ``reports/6_route_clock_layers.txt``. Two first forms failed on run
   026's tree database: the driver moved one site within an incremental
   round, and moved one site and back, left the guides unchanged (98.0
   um of M2). The form that landed, run on the same database::

     route: u_slice3_clock_0 (2 pins) had 108.9 um of guides below M4-M7, routed again
     u_slice3_clock_0 guides: M4 116.85 M5 6.84 (before: M2 98.04 M3 9.69 M4 24.51)

   and every other net kept its guides (30,772 nets with guides).
3. Branch stages of 60 um (``clock_branch_step``, was 100), so that the
   far buffer of each stage sees a sharper edge.
4. Branches balanced on the extracted wires (``flow/lib/hold.tcl``,
   ``hold_branch_tolerance`` 8 ps at the top): the hold stage reads the
   four slice pins' nominal arrivals at SS (late) and FF (early) on the
   extracted wires, and while they spread over 8 ps at either corner it
   keeps, round by round, the one flavour swap of a branch buffer that
   narrows the larger spread most, until none does. Swaps keep the
   outline and pins, so no wire changes. On run 026's routed top it
   narrowed 36.8 ps to 20.5 ps (10 swaps) and could not do more there:
   the fault of that layout was the wire. Written to
   ``reports/6_hold_branches.txt``.

Results
=======

The four slice pins on this run's routed top (``make branch-report``,
``make clock-report``)::

  before the hold stage's balance:  SS 192.3 to 214.2 ps (22.0), FF 110.9 to 130.6 ps (19.7)
  after 11 swaps:                   SS 197.3 to 206.3, FF 115.2 to 125.3 ps
  branches: SS, slice clock pins at 194.4 to 203.3 ps on the extracted wires (spread 8.9 ps)
  branches: FF, slice clock pins at 116.8 to 127.0 ps on the extracted wires (spread 10.1 ps)

Every branch stage lies on M4 to M6 (M2 at most 1.4 um, pin access);
the clock-layer step found nothing to route again on this layout. The
tree stage left the pins 15.8 ps apart on its estimate (212.6, 198.0,
196.8 and 210.5 ps at SS): it balances each slice to within 15 ps of the
top registers' mean, and a stage moves a branch by about 21 ps. On the
extracted wires the long branches of slices 0 and 3 came 1.6 and 2.3 ps
later than that and slices 1 and 2 4.3 and 4.5 ps earlier, 22.0 ps
apart. The hold stage's balance took slices 0 and 3's last buffers to
SLVT and slices 1 and 2's to RVT. A flavour swap moves a pin about twice
as far at SS as at FF, so the balance stops where a swap that narrows
one corner widens the other.

Worst clock pins at TT on the routed top (``make clock-slew``)::

  sinks (the pins sign-off counts): 45.2 ps  u_ingress3.middle_cmd_q[37]$_DFF_P_/CLK  clknet_leaf_290_clk_regs
  every kind:                       82.3 ps  clkbuf_leaf_143_clk_regs_split_0/A        clknet_5_13__leaf_clk_regs

No gated leaf is among the ten worst sinks; the ten are on two leaves of
the ungated register tree (37.1 to 45.2 ps). The worst pin of any kind
is now a tree stage's input: the copy of ``clkbuf_leaf_143_clk_regs``
that the split put west of ``u_log_high`` loads its parent net
``clknet_5_13__leaf_clk_regs``, whose five other loads read 73.8 to 75.0
ps (run 026: 56.4 ps). This is a weakness of the split, which is listed
in the README: sign-off does not count tree stages, but a stage input
over 60 ps is not what the tree stage intends. The branch stages' far
buffers are no longer among the ten (under 52.5 ps).

Flat timing on the routed netlists (``make flat-sta``)::

  mode   corner  setup_wns  hold_wns  hold_viol  slice_hold  boundary_setup  boundary_hold
  func   SS      15.7       14.2      0          14.2        108.9           41.0
  func   FF      258.3      2.4       0          2.4         276.4           11.1
  shift  SS      735.0      28.5      0          29.2        4553.0          50.9
  shift  FF      840.0      7.2       0          8.4         4713.4          22.7

Hold at the slice's boundary at FF is 11.1 ps (run 026: -0.0 ps), over
the 6 ps kept. The worst hold at FF (2.4 ps) lies inside a slice, as in
run 026.

The top's ECO stage added one hold cell (run 026: 342) and rerouted 2
nets. Its 342 cells of run 026 sat between top input ports and slice 3's
``phy_rd_data`` pins, and came from slice 3's late clock: with the slice
pins within 10 ps, ``scripts/hold_paths.tcl`` counts 2 hold cells
between a port and a slice input (run 026: 341) and the top holds 2,472
hold cells in all (run 026: 2,601).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 022)
     - Run 026
     - Run 027
   * - Slice clock pins at SS, spread
     - 10.1 ps
     - 176.4 to 209.7 ps (33.2)
     - 194.4 to 203.3 ps (8.9)
   * - Slice clock pins at FF, spread
     -
     - 103.2 to 140.4 ps (37.2)
     - 116.8 to 127.0 ps (10.1)
   * - Slices' sink means after the top's registers, SS
     - 1.4 to 11.5 ps
     - up to 32.5 ps (slice sinks' mean)
     - 7.1 to 17.0 ps
   * - Top registers at SS (mean, skew)
     - 399.7, 56.5 ps
     - 408.4, 55.7 ps
     - 423.5, 56.2 ps
   * - Clock slew at TT, sinks
     - 42.8 ps
     - 74.3 ps
     - 45.2 ps
   * - Flat boundary hold at FF
     - 23.6 ps
     - -0.0 ps
     - 11.1 ps
   * - Flat func setup at SS
     - +26.4 ps
     - +41.8 ps
     - +15.7 ps
   * - Top ECO stage's hold cells
     - 2
     - 342
     - 1
   * - Top hold cells
     - 3,174
     - 2,601
     - 2,472
   * - Top standard cells (with spares)
     - 26,811
     - 26,766
     - 26,650

The top registers came 15 ps later at SS than in run 026: the branches'
extra stages made slices 0 and 3 later on the tree stage's estimate, and
the balance put a fifth buffer ahead of the top's trees (run 026: four).

Not done in this run: the top's GDS and sign-off run (the slice's GDS
would have been streamed again by the changed route stage; the release
run builds them), revision B, and the own checks other than the clock
report, clock slew, branch report and flat timing.

Checks of the fixes on bad inputs: the clock-layer step found and routed
again run 026's branch (above); the new target ``slice_clock_pins``
fails on run 026's clock report (case ``clock_spread``: "SS: slice clock
pins spread over 33.2 ps"); the new flat timing case
``func_hold_subps.sdc`` sets the hold uncertainty 0.03 ps over the
design's worst hold slack and is caught on run 026's netlists ("FLAT
FAIL func FF: hold_wns -0.0 ps at 1 endpoints"), so the rounding fault of
run 026 stays among the flat check's bad inputs.
