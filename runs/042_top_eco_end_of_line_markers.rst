====================================================
Run 042: the top's end-of-line markers after its ECO
====================================================

``make signoff`` at 42cbb8b, run from another checkout, ended with four
M3 markers on ``rpb_top`` and ``rpb_top_eco`` that the pending list does
not cover::

  rpb_top:routing:rules/Lef58EolKeepOut/M3: 3 ... _05012_ and net9549 at 22.536 192.711 um, ...
  rpb_top:routing:rules/Lef58SpacingEndOfLine/M3: 1 ... _05012_ and net9549 at 22.545 192.711 um

Release 1.3's own run (run 040, from ``/work/rc5``) had none. This record
gives the runs that found where the markers come from and what the route
and cell ECO stages now do about them. Run 043, the release run of the
result, has a record of its own.

1. Runs
=======

Run 041 was ``make top-cts`` at 42cbb8b in ``/work/main``, a checkout
path one character longer than run 040's, from an empty build folder. It
was stopped once its slice was routed: the slice's ``5_cts.odb`` and
``6_route.odb`` have the same MD5 as run 042's (``b078ccfd...`` and
``9726f044...``), so the route stage's new rounds changed nothing where
the router left no marker.

Run 042 was ``make signoff`` at 69b561b in ``/work/rc47`` (a path of the
same length as ``/work/main``), from an empty build folder and HOME under
``env -i``, started at 11:07. At 69b561b the route stage routes again the
nets of every marker that the router leaves and fails with any left, and
the ECO stage routes again markers away from its changed nets as well::

  PASS  slice-layout (1725 s)
  PASS  slice-signoff (554 s)       SIGNOFF PASS rpb_slice: 29 passed
  PASS  rev-b-layout (1435 s)
  PASS  rev-b-slice-signoff (694 s) SIGNOFF PASS rpb_slice_eco: 29 passed
  FAIL  top-layout (5747 s)         eco: 4 routing violations on changed nets and cells

The slice's figures are run 040's (setup at SS +19.0 ps, hold at FF
+3.2 ps, 27,061 placed cells, 47.02 mW at TT). Both route stages ended
with no marker (``reports/6_route_repair.txt``), so their rounds did not
run. The top is not run 040's: its ECO stage added 325 hold cells where
run 040's added 169. The run was stopped after the top's layout failed.

2. The top's ECO stage
======================

The stage's first round ended::

  eco: round 1 took 11.8 min, 0 violations, 4 elsewhere

The four markers elsewhere are the four above, at the same place and
between the same nets, neither of which the stage had rerouted. At
42cbb8b the stage counted such markers apart and let them pass, which is
how they reached sign-off. At 69b561b they sent 18 nets back to the
router, and rounds 2 to 4 each ended with the same four markers, now on
rerouted nets, so the stage failed.

The router's checker, run afresh in a session of its own on a box of 5 by
5 um around the place (``drt::check_drc -box``), found::

  database                                            markers
  run 042's 6_route.odb                               0
  run 042's 6_hold.odb                                0
  42cbb8b's ECO stage on run 042's 6_hold.odb         4 (the four above)
  run 042's 6_eco_failed.odb (after round 4)          0

The third line is a trial of the ECO stage of 42cbb8b on run 042's hold
database in a scratch folder: its database is the one that sign-off found
the markers on. So the markers come from the ECO stage's first round, and
the rounds after it cleared them from the database while the router went
on reporting them.

The stage's own list of kept nets whose wires changed held 128 nets, of
which ``scripts/compare_wires.py`` found 48 changed shape by shape (80
are kept clock nets whose wire was only encoded anew, as in earlier runs).
Among the 48 are ``net9549``, whose wire went from 20 entries and 45 um
to 62 entries and 132 um, ``_05009_``, ``_05014_`` and other nets beside
the markers, and 8 leaf clock nets. The kept nets give up their guides
while the router runs, and where it meets a fault the router rips up such
nets and routes them again outside any guide.

A trial of the ECO stage at 97282a4 on run 042's hold database, in which
kept nets whose wires changed go back to the router with their guides and
the halo grows each round, gave::

  eco: round 1 took 12.4 min, 0 violations, 4 elsewhere, 139 kept nets moved
  eco: round 2 took 10.8 min, 4 violations, 0 elsewhere, 1 kept nets moved
  eco: round 3 took 11.1 min, 4 violations, 0 elsewhere, 0 kept nets moved

and was stopped in round 4.

3. What the stages do now
=========================

At 06e187b a marker of the route and ECO stages counts only when the
router's checker, run afresh in a session of its own on the database as
it stands (``flow/lib/check_boxes.tcl``), finds it again over the
marker's box widened by 2 um. The stages route again only such markers,
and fail with any left. Tried on the two databases of the ECO stage
above with the four markers, the check found 4 of 4 on 42cbb8b's and 0 of
4 on run 042's failed one. Kept nets whose wires the router changed go
back to it with their guides, and the halo grows by 1 um each round.
a6edee1 leaves kept nets whose rule the stage lifts out of those nets
(record 044).

4. The route stage's case
=========================

``make route-repair-case`` lays a short on the routed slice and expects
the route stage's check to fail with no round and its rounds to mend it.
It ran twice on run 041's slice at 69b561b, before the fresh check and
the moved nets:

- a 59 um wire over a signal net: 37 markers, caught with no round; the
  round routed 901 nets again, the router went from 2,428 to 92 markers,
  and the kernel's out-of-memory killer ended it at 26 GB;
- a 1 um wire: 1 marker, caught with no round; the round routed 84 nets
  again, the router went from 522 to 95 markers, and it was ended the same
  way beside run 042's top ECO stage.

It ran once more at 06e187b, with the fresh check and the moved nets:
the one marker was found again afresh and caught with no round; the round
routed the same 84 nets again, the router went from 522 to 95 markers in
its first passes, and the run was stopped at 28 GB once run 043's slice
route began beside it. So the case is caught, and its mending was not
seen. No route stage of runs 042 to 044 left a marker, so the rounds have
not run on a real fault.

5. Open
=======

- The checkout's path changes the top's layout: runs 040 (``/work/rc5``)
  and 042 (``/work/rc47``) differ from the top's ECO stage on, while the
  slice is the same. The installed ``openroad`` passes its working
  directory to the program, and run 032 found that the tools' results
  follow the bytes of their environment.
- The router rips up kept nets of the ECO stage and routes them outside
  their guides; the stage now routes them again within them, and its
  metal changes reach those nets too.
