==================================================
Run 012: slice at its 48% outline, slew on routes
==================================================

The slice was built from an empty ``build/`` at ffb70ef through synthesis,
floorplan, placement, scan, tree, routing, the timing ECO, finish, views
and GDS in one hour, and ``signoff run signoff/rpb_slice.toml --record``
judged it. Every design check passed. The only failures were the pending
rows for slew and die area, under which nothing failed any more, so both
rows were removed (0c30119).

Outline
=======

Run 010 measured 46.3% utilization on a 108.0 x 162.0 um die, sized from an
estimate of 4,500 um2 of cells that the frozen netlist never reached. The
core was derived again from run 010's final layout: 4,311 um2 of cells and
taps and 3,521 um2 of SRAMs at 48% need 16,318 um2, which at 1:1.5 and on
the site and row grid is 104.328 x 156.330 um. The SRAM columns, their
orientations, pin sides and grids stayed. The utilization check now holds
48 +- 1.5 points. With the core set back to the run 010 outline
(tests/cases/floorplan/slice_old_outline.py) it fails on the placed slice::

  FAIL utilization: 44.9% of 16917 um2, target 48.0 +- 1.5 (0 s)

Global routing of the smaller slice ended without overflow after four
extra iterations, and the detailed router converged in five passes::

  M2   25.61%   M3   43.04%   M4   7.99%   M5   12.70%   M6   0.03%   overflow 0
  [INFO DRT-0199]   Number of violations = 7708.  (then 842, 474, 11, 0)

The routed picture (doc/images/rpb_slice_route.png) shows the central
channel of 70.9 um full from the north pins to the south pins, the SRAM pin
edges reached from it, and no detour around the columns.

Slew
====

Run 010 missed slew at 17 pins of one net, a BUFx10 driving 52 OA22 inputs
of the retry scheduler's entry logic over a long wire. Placement repaired
slew on its own estimate and nothing repaired it on the routes. The flow
now splits every net over 24 loads (set_max_fanout in the flow, not in the
SDC), keeps transition and capacitance 20% under the SDC's limits at
placement and scan stitching, and repairs them again on the global-route
parasitics ahead of the last timing repair. Placement buffered 55 nets and
stitching 17 more; the repair on the global routes found nothing left.
Sign-off's electrical check passed at every corner.

Hold margin
===========

The flow's hold margin rose from 8 to 12 ps, since 8 ps left 4.1 ps at
sign-off against the 6 ps kept for flat timing. The tree stage inserted
7,093 hold buffers, and the timing ECO swapped 250 cells::

  before   setup    37.1 ps  hold     3.6 ps
  after    setup    37.1 ps  hold    12.0 ps

Figures
=======

The figures of sign-off are listed below against run 010.

=========================  ================  ================
Figure                     Run 010 (c09a13f) Run 012 (ffb70ef)
=========================  ================  ================
die                        108.0 x 162.0 um  106.488 x 158.490 um
die area                   17,496 um2        16,877 um2
utilization                46.3%             49.1%
cell area                  4,256 um2         4,426 um2
setup slack, SS            +38.3 ps          +37.1 ps
hold slack, FF             +4.1 ps           +9.6 ps
slew over the limit        17 pins           0
clock skew                 not recorded      54.1 ps
IR drop, VDD               0.74%             0.75%
power                      47.2 mW           47.2 mW
verdict                    FAIL (slew)       FAIL (stale pending rows)
=========================  ================  ================

Not checked in this run: flat timing and the scan and reset simulations,
which wait for the top (run 013).
