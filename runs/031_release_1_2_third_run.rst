================================================
Run 031: third release run of 1.2, not signed off
================================================

``make signoff`` at 6428b52 (run 030's fixes: flat timing on the top's
port budgets, the slice branches trimmed ahead of their last buffer, the
split leaves' feed buffers, the new clock slew targets) in a clean clone
with ``build/`` linked to an empty folder and an empty HOME, started at
14:32 and built both levels and both revisions from synthesis. A first
start at 31eb83f had been stopped in the top's ECO stage when run 030's
trial found its feed nets unannotated in the SPEF (record 030); that
start's slice and revision B slice had passed their sign-off runs.

All four sign-off runs pass. Flat timing fails hold at FF on both
revisions, so release 1.2 is not made, no tag is set, and release 1.1
(run 022) stays the signed-off release.

Verdicts
========

::

  PASS  slice-layout (1936 s)
  PASS  top-layout (4414 s)
  PASS  rev-b-layout (1667 s)
  SIGNOFF PASS rpb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS rpb_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS rpb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS rpb_top_eco: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  FAIL  flat-sta (633 s)
        FLAT FAIL func FF: hold_wns -2.5 ps at 20 endpoints
  FAIL  rev-b-flat-sta (628 s)
        FLAT FAIL func FF: hold_wns -2.9 ps at 24 endpoints
  PASS  targets (15 s)
  PASS  rev-b-targets (14 s)
  signoff: 27 passed, 0 open (every miss on the pending list), 2 failed

The run ended at 17:04, 2 h 32 min (9,129 s) after its start. Every other
step passed: the clock report, clock slew (with its targets) and branch
reports, scan shift and four-state reset of both levels and revisions,
the floorplan checks and cases, ``make rev-b-masks``, ``make handoff``,
and all 11 targets of each revision (``slice_clock_pins``: 5.0 ps at SS,
7.7 ps at FF; ``hold_margin``: 6.6 ps at FF, revision B 6.8 ps).
The top's sign-off: setup +68.8 ps at SS, hold +8.0 ps, both revisions.

Flat timing
===========

``make flat-sta`` and ``make rev-b-flat-sta``::

  mode   corner  setup_wns  hold_wns  hold_viol  slice_hold  boundary_setup  boundary_hold
  func   SS      41.8       11.1      0          14.2        76.7            30.5
  func   FF      248.4      -2.5      20         2.4         248.4           6.6
  shift  SS      733.9      18.2      0          29.2        4503.7          60.1
  shift  FF      839.6      5.8       0          8.4         4674.0          20.2

  revision B
  mode   corner  setup_wns  hold_wns  hold_viol  slice_hold  boundary_setup  boundary_hold
  func   SS      39.5       11.1      0          14.0        76.9            30.9
  func   FF      248.6      -2.9      24         2.2         248.6           6.8
  shift  SS      733.9      18.8      0          29.2        4504.1          60.3
  shift  FF      839.6      5.7       0          8.4         4674.1          20.0
  shift  SS      733.9      18.8      0          29.2        4504.1          60.3
  shift  FF      839.6      5.7       0          8.4         4674.1          20.0

- Worst setup, revision A: +41.8 ps, inside the slices,
  ``u_sliceN/replay_beat_first`` to ``u_sliceN/dfi_wrdata[123]``, the
  same path and slack as in the slice's own sign-off (+41.8 ps there; the
  slice's own worst, +11.5 ps, is its input ``ing_data[49]`` on its port
  budget, which flat timing reads on the top's wires at 76.7 ps of
  boundary setup). Revision B: +39.5 ps, ``u_sliceN/replay_beat_first``
  to the clock gate ``u_ecc_encoder.u_codeword_gate.u_icg``, inside the
  slice as well. The top's port paths, now timed on the top's port
  budgets, keep more than that.
- Hold at FF fails: -2.5 ps at 20 endpoints (revision B -2.9 ps at 24),
  all from top input ports ``phy_rd_data`` to
  ``u_slice3/u_comparator.port_data_q``. Slice 3's registers sit 18.3 ps
  after the top's at FF on the routed wires (slices 0 to 2: 14.3, 11.7,
  10.6 ps), and an input that changes at the top's mean arrival, as the
  block's port contract allows, reaches them too early. Run 030's trial
  showed the same kind of path at -3.8 ps in slices 0 and 3, and why the
  earlier runs did not show it: flat timing counted the port budgets from
  the mean of every sink, 10.7 ps later at FF in this run. Pending row
  ``flat_port_hold``.
- Boundary hold at FF: 6.6 ps (revision B 6.8 ps), against the 6 ps
  reserve, on ``u_slice2/log_addr`` to the top's error log.

Clocks
======

- Slice clock pins on the routed wires: 203.5 to 208.4 ps at SS (5.0 ps
  apart) and 123.6 to 131.3 ps at FF (7.7 ps); target 11 ps met (run 028:
  11.2 and 12.1 ps). The hold stage's flavour swaps took them from the
  routed spread to 7.8 ps at FF in five swaps.
- Slew at the slice pins, worst of rise and fall (``make clock-slew``):
  12.3 to 14.1 ps at TT, 17.1 to 20.4 ps at SS, 10.0 to 10.9 ps at FF,
  against 24.9, 37.1 and 18.2 ps at the slice's own clock port.
- Worst clock slew at TT on register and macro clock pins: 45.2 ps on the
  top (``u_ingress3.middle_cmd_q[37]``), 36.9 ps on the slice; on every
  clock-net pin: 55.1 ps on the top (``clkbuf_leaf_137_clk_regs/A``, run
  029's trial: 79.0 ps), 54.7 ps on the slice.
- Flat, SS: top registers 392.9 to 458.4 ps (mean 424.3 ps, skew 65.5
  ps), slices' sinks 15.6 to 21.3 ps after the top's mean.

Cells and power
===============

``scripts/cell_count.tcl`` and ``scripts/hold_paths.tcl`` on the final
databases:

- Top: 26,549 standard cells, 26,042 without spares; 2,361 hold cells
  (run 028: 2,486), of them 1,759 between a top input port and its
  register, 186 before a scan input, 369 between logic cells; the ECO
  stage added 1 hold cell (run 028: 5).
- Slice: 26,001 standard cells, 25,497 without spares, 1,663 hold cells
  (at most 2,000); revision B's slice the same counts.
- Block: 130,553 standard cells (4 x 26,001 + 26,549), 128,030 without
  spares (run 028: 130,668 and 128,145; release 1.1: 128,807). Power at
  TT on the workload: 213.59 mW (revision B 213.73 mW; run 028: 213.53 mW,
  release 1.1: 213.34 mW).
- Revision B: 0 cells added or moved, 5 spares taken, equiv decides every
  register; ``make rev-b-masks``: 9 of 34 layers differ in the slice and
  9 of 39 in the block, none a base layer.

The trial against the release run
=================================

MD5 of the top's databases, run 030's trial (interactive shell) against
this run (``env -i``), both at 6428b52 on the same slice::

  1_synth.v        d4bfe63281fa  d4bfe63281fa
  2_floorplan.odb  bb38bf0a2ad2  bb38bf0a2ad2
  3_place.odb      fff2fc2ef992  fff2fc2ef992
  4_scan.odb       e0e79e1c7ad3  e0e79e1c7ad3
  5_cts_tree.odb   c6aa7e2b824d  c6aa7e2b824d
  5_cts.odb        1d204bb74b7c  0b9a5723f3d7
  6_route.odb      5c8bdbbfbf4f  9f28a630c61b
  6_hold.odb       b6e2b0318bc1  4eaa59f35788
  6_eco.odb        7ed14e946f4d  8e2721cbf8ee
  7_final.odb      2523ccdd2207  61c9cfd81113

The slice's databases of this run equal run 028's through 7_final and its
views (the SPEF differs in its date line alone). The tree stage run again
from ``4_scan.odb`` with this run's environment gave its ``5_cts.odb``
byte for byte (record 030, section 4); the trial's differs because it ran
in another environment. The two tops then part widely: 3,002 hold cells
in the trial against 2,361 here, flat hold at FF -3.8 ps in slices 0 and
3 there against -2.5 ps in slice 3 here.
