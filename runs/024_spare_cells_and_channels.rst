=============================================================
Run 024: spare cells in both levels and the channels blocked
=============================================================

Release 1.1 has no spare cells, so any later fix of its function changes
the base layers. Its top also let the error log and APB logic under the
middle pins spread into the channel between slices 1 and 2, which the
specification gives as routes only. This run adds spare clusters to the
placement stage of both levels and blocks the three channels at the top's
floorplan. It was made in two build folders on the flow of main after run
023: a first cluster plan on both levels (the top was stopped in detailed
routing, see below), then the final plan on the slice after the review of
the plan (design review, section on spare cells). It is a build of the
working tree, not a release run; release 1.2 (run 026) rebuilds both
levels from an empty folder.

Change
======

* ``flow/lib/spares.tcl``: after global placement and the placement
  repair, the core is cut into squares, and each square that standard
  cells cover to the level's share gets one cluster at the placed cell
  nearest the centroid of its cells. Inputs are tied low by the cluster's
  own ``TIELOx1`` cells, at most 24 inputs a tie, outputs stay open, and
  spares and tie nets are dont_touch. The detailed placer legalizes them.
* ``flow/rpb_top/floorplan.tcl``: a placement blockage over each channel
  between slices, and the channels' row pieces and their taps removed
  (3 channels, 1,761 rows, 3,522 taps and end caps).
* ``scripts/check_floorplan.py``: ``channel_cells`` fails on a channel
  without a blockage and on any cell or row in a channel; two new cases
  (``top_channel_cell``, ``top_channel_blockage``) fail it.
* ``scripts/cell_count.tcl`` counts spares apart and prints the count
  without them.

The first attempt placed the blockages after the taps. Detailed
placement then stopped on the taps left under them::

  [WARNING DPL-0004] Placed in rows check failed (3522).
  [ERROR DPL-0033] detailed placement checks failed.

Taps and row pieces inside a channel are now removed with the blockage.
A second stop came from global connection, which skips dont_touch cells::

  [WARNING ODB-0383] spare_23_aoi21_1 is marked do not touch and will be skipped in global connections.
  Error: place.tcl, 119 960 supply pins are not on their supply

Supplies are now connected before the spares are marked.

Cluster plan
============

The first plan gave both levels clusters of 18 spares and 2 ties in
squares of 21.6 um with a 10% share: 24 clusters (480 cells) in the slice
and 20 (400 cells) in the top. The review found that this plan lacked
the OA211, OR3, OA22 and AND4 gates that nearby fixes of the slice take,
and that the top's 20 clusters all stood between x = 140 and 314 um, 100
um on average from ``u_ingress0``'s registers. The distances from every
standard cell to its nearest cluster, on the placed databases of the first
plan, for the squares and shares tried::

  slice  21.6 um, 10%: 24 clusters, 0.1% of cells beyond 43 um, max 56.8, mean 11.0
  slice  23.76 um, 5%: 27 clusters, 0.0% beyond 43 um, max 28.9, mean 10.2
  top    21.6 um, 10%: 20 clusters, 28.8% beyond 43 um, max 303.3, mean 48.4
  top    32.4 um,  2%: 39 clusters, 11.2% beyond 43 um, max 206.0, mean 31.3
  top    43.2 um,  1%: 44 clusters, 0.0% beyond 43 um, max 41.6, mean 12.3

The final plan keeps the slice's squares and gives its cluster 19 spares
with OA211, OR3, OA22 and AND4 (21 cells with the ties), and gives the top
squares of 43.2 um with a 1% share and clusters of 11 spares (13 cells).

Results
=======

The slice of the final plan (second build)::

  spares: 24 clusters, 504 cells
  total                             504        0
  other_standard_cells            25497
  spare_percent                    1.98
  PASS utilization: 47.0% of 16310 um2, target 48.0 +- 1.5

``signoff run signoff/rpb_slice.toml --only timing`` on it::

  figures: period_ns=0.941 setup_slack_ns=0.011528 hold_slack_ns=0.001606

The flow's hold stage read +5.4 ps of setup there (an input port path
through two hold cells), and sign-off +11.5 ps.

The slice of the first plan was run whole (without ``--record``)::

  SIGNOFF PASS rpb_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels

with setup +11.1 ps at SS, hold +1.06 ps at FF and 46.64 mW at TT.

The top of the first plan, judged at the tree stage and at global route
against run 023 (the same flow without spares and blockages):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 023
     - Run 024, first plan
   * - Placement, setup (ideal clocks)
     - +77.9 ps
     - +31.8 ps (the core reset's buffer tree to ``failed_count``)
   * - Tree stage hold cells (SS, then FF reference register)
     - 1,441 + 130
     - 1,399 + 179
   * - Tree stage setup, before repair
     - -28.0 ps
     - -29.9 ps
   * - Global route hold cells
     - 295 + 679 + 37
     - 230 + 523 + 1
   * - Global route setup / hold
     - +16.2 / +8.0 ps
     - +15.3 / +8.1 ps
   * - Cells in the channels (release 1.1, run 022)
     - 1,004 between slices 1 and 2
     - 0

The blockages and the spares cost the top 0.9 ps of setup at global route,
and it took 257 fewer hold cells there. The placement stage's setup fell
by 46 ps on the reset's buffer tree, which the tree stage's repair then
rebuilt. The channel between slices 1 and 2 held 706 logic gates, 173
scan flops, 2 clock gates and 123 buffers and inverters in release 1.1;
they now stand in the band.

The top's detailed routing of the first plan was stopped by the kernel
for lack of memory (``Killed`` in ``6_route.log``): it ran beside the
slice's routing and a whole slice sign-off, about 40 GB together. Its
later stages were not run on this build; the release run builds the top
of the final plan.

Not checked here: the top of the final plan (built in run 026), and the
three fixes of the review as patch cases.
