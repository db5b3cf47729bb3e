===================================================
Run 029: a finer balance of the slice clock branches
===================================================

Run 028 missed the target on the slice clock pins (11.2 ps apart at SS,
12.1 ps at FF, against 11 ps). Its record gives the cause: the tree stage
balances each slice to within 15 ps of the top registers' mean by whole
stages of about 21 ps, which left the pins 15.8 ps apart on its own
estimate, and the hold stage's flavour swaps cannot take out much more
than 10 ps, since a swap moves a pin about twice as far at SS as at FF.

This run adds a finer step to the tree stage (``flow/rpb_top/clock.tcl``,
"Fine balance of the slices"; settings ``clock_branch_trim_spread`` 3 ps,
``clock_branch_trim_slope`` 0.5 ps/um, ``clock_branch_trim_max`` 30 um):
after the whole-stage rounds, the last buffer of each branch, beside the
slice pin, is moved away from the pin into the band, which lengthens the
wires of the branch's last two stages, until every slice comes within 3
ps of the latest on the estimate. Each round takes the distance from the
gap and the slope that the slice's last move gave.

The top was built from the tree stage on at the flow of 33816fc with
these changes (the slice is run 026's, the same as run 028's), to the
final database; no GDS and no sign-off run.

A first try of the same morning was stopped at the tree stage: it took
each branch's estimate 0.28 ps later for every um, from a fit against
run 027's branch report, whose estimate then lacked the kit's layer
parasitics; with them the estimate is within 7 ps a stage, and the
correction only pushed the top's registers 65 ps later. It was removed.

Results
=======

Tree stage::

  clock: slices within 15.8 ps of each other, last buffers 0.0 0.0 0.0 0.0 um from their pins
  clock: slices within 2.0 ps of each other, last buffers 0.0 29.1 30.0 4.2 um from their pins

Hold stage on the extracted wires (``reports/6_hold_branches.txt``): the
pins came 12.3 ps apart at FF (run 028: 25.3 ps at SS); three flavour
swaps brought them to 7.8 ps, within the stage's 8 ps.

Routed top (``make clock-report``, ``make branch-report``)::

  branches: SS, slice clock pins at 208.8 to 212.9 ps on the extracted wires (spread 4.1 ps)
  branches: FF, slice clock pins at 125.6 to 133.4 ps on the extracted wires (spread 7.8 ps)

Flat timing (``make flat-sta``)::

  mode   corner  setup_wns  hold_wns  slice_hold  boundary_setup  boundary_hold
  func   SS      1.7        12.9      12.9        77.4            40.3
  func   FF      249.5      1.4       1.4         249.5           13.6
  shift  SS      736.9      27.5      29.2        4524.3          65.7
  shift  FF      840.1      7.4       8.4         4688.2          18.7

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 028
     - Run 029
   * - Slice clock pins, SS / FF
     - 11.2 / 12.1 ps
     - 4.1 / 7.8 ps
   * - Flat boundary hold at FF
     - 17.4 ps
     - 13.6 ps
   * - Flat hold inside the slices at FF
     - 2.4 ps
     - 1.4 ps
   * - Flat func setup at SS
     - +1.8 ps
     - +1.7 ps
   * - Top setup SS / hold SS / hold FF (ECO stage)
     - +27.0 / +23.8 / +8.0 ps (sign-off)
     - +30.0 / +27.5 / +8.0 ps (ECO stage's own)
   * - Top hold cells (ECO stage's), on slice inputs
     - 2,486 (5), 4
     - 2,380 (3), 2
   * - Clock slew at TT, worst sink / worst pin
     - 45.6 / - ps
     - 45.0 / 79.0 ps
   * - Top standard cells, without spares
     - 26,664, 26,157
     - 26,563, 26,056

Costs and weaknesses
====================

- The last buffers of slices 1 and 2 stand 29 and 30 um from their pins
  (the step's limit), so their pins see the edge of up to 30 um of wire,
  where the specification had a buffer beside the pin for a sharp edge.
  The slew at the slice pins was not read in this run. Hold inside the
  slices in flat timing fell from 2.4 to 1.4 ps at FF; the slice's own
  sign-off, with its views written for a sharp edge, does not see this.
- The slices now come 16.0 to 21.4 ps after the top's registers at FF
  and 22.5 to 31.0 ps at SS, since the early slices are brought to the
  latest; flat func setup at SS stays thin (+1.7 ps).
- Not run: the top's GDS, its sign-off and revision B on this layout. The
  next release run is to carry this step.
