=========================================
Run 025: revision B as a metal-only change
=========================================

Revision B of release 1.1 added 7 cells to revision A's routed slice (the
patch's 5 and 2 slew buffers), so it changed the base layers, and its GDS
differed from revision A's in 16 base layers, fill among them (filler
cells re-placed round the new cells). With the spare clusters of run 024
in revision A's base, the ECO stage now maps the patch onto spares. The
patch generator, its proof and the RTL patch are unchanged. The run was
made twice on the builds of run 024, once on each cluster plan; the
figures below are those of the final plan unless marked.

Change
======

* ``flow/rpb_slice/eco.tcl``: with ``eco_spares_only`` set (revision B's
  setup), each patch cell takes the free spare of its function nearest
  the mean of the placed pins on its nets (``flow/lib/spare_eco.tcl``),
  and the spare's pins move from their tie net to the patch's nets. The
  patch's paths are then timed on placement estimates, and the stage
  stops if one misses setup; the hold stage's parasitics are read back.
* ``flow/lib/eco.tcl``: in that mode no ``repair_design`` runs, and a
  hold cell, where one is needed, is a spare delay cell wired in at the
  failing pin.
* ``signoff/rpb_slice_eco.toml``: ``base_layers`` added to ``keep`` of
  ``[frozen]``, whose start stays revision A's final database.
* ``scripts/gds_layers.py`` and ``make rev-b-masks``: the two revisions'
  GDS compared layer by layer, hierarchically, failing when a base layer
  differs. Its ten cases (``make gds-layers-cases``, in CI) include an
  added cell and a moved instance, which fail it, and a missing file, a
  cut file, an unknown layer and a missing top cell, which it cannot
  judge (exit 2). On release 1.1's two slices it listed 26 differing
  layers, 16 of them base layers.

Results
=======

The spare map, with each patch path's slack on placement estimates::

  patch_cell     patch_master             spare              spare_master        from_um  setup_ps   hold_ps
  rev_b_eco_1    AND3x1_ASAP7_75t_R       spare_9_and3_1     AND3x1_ASAP7_75t_L     2.95      87.2     124.9
  rev_b_eco_2    OA21x2_ASAP7_75t_SL      spare_11_oa21_1    OA21x2_ASAP7_75t_L     4.56      32.4     123.0
  rev_b_eco_3    INVx1_ASAP7_75t_R        spare_12_inv_1     INVx2_ASAP7_75t_L      8.66      32.4     124.9
  rev_b_eco_4    AND2x2_ASAP7_75t_R       spare_12_and2_1    AND2x2_ASAP7_75t_L     7.33     146.9     138.4
  rev_b_eco_5    OR2x2_ASAP7_75t_L        spare_12_or2_1     OR2x2_ASAP7_75t_L      8.38     438.8     104.6

The stage's log::

  eco edit: 5 patch cells on spares
  eco: 0 cells added, 0 resized, 0 moved, 0 removed, 19 nets to reroute
  eco: round 1 took 13.3 min, 0 violations, 0 elsewhere

The 19 nets are the 11 nets whose pins moved, the patch's 5 new nets and
the tie nets of clusters 9, 11 and 12, which lost loads. No slew or
capacitance limit was broken on the extracted wires and no hold cell was
needed. ``make rev-b-masks`` on the slices::

  differing layers: M1,M2,V1,V2,M3,V3,M4,V4,M5
  LAYERS PASS: 9 of 34 layers differ, none a base layer

M6 and V5 are unchanged, so the change stays below the slice's top
routing layer. Fill, threshold implants and every layer under M1 are
identical.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 022, cell ECO)
     - Run 025 (spares, final plan)
   * - Cells added / moved
     - 7 / 0
     - 0 / 0
   * - Spares taken
     - none
     - AND3, OA21, INV, AND2, OR2 (one each)
   * - Nets rerouted
     - 20
     - 19
   * - ECO stage setup at SS, after
     - +17.9 ps
     - +4.6 ps (the slice's own input port path; +11.5 ps in sign-off's
       timing of revision A)
   * - ECO stage hold at FF, after
     - +0.1 ps (one endpoint under the stage's 1 ps)
     - +1.4 ps
   * - Layers that differ from revision A
     - 26 of 34, 16 of them base
     - 9 of 34, none base

On the first plan's build, ``signoff run signoff/rpb_slice_eco.toml``
(whole, without ``--record``) passed every check but ``record``, with
``frozen`` passing all its items, ``base_layers`` among them::

  PASS  frozen       7 of 7 items passed, 162 s
  FAIL  record       27 of 28 items passed, 0 s
          fail eco_cells_added_and_moved: 0, recorded as 7 (within 0.14)

The recorded figure is release 1.1's; the release run records the new
one. Setup there was +9.1 ps at SS and hold +0.49 ps at FF.

On the final plan's build, ``--only frozen,timing``::

  figures: period_ns=0.941 setup_slack_ns=0.011166 hold_slack_ns=0.001427
  SIGNOFF PARTIAL rpb_slice_eco (not signed off): 9 passed

Not checked here: revision B's block, which the release run streams and
signs off (run 026).
