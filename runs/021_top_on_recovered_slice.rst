=================================================================
Run 021: the top on the recovered slice, port references per corner
=================================================================

The top was built on the slice of run 020 with the flow of 7a918ed, from
the top's scan database of run 019 (the top's stages up to scan stitching
read only the placed slice's abstract, which run 020 left as it was), and
revision B's ECO ran on run 020's routed slice. Both levels of both
revisions were signed off with ``signoff run`` in the branch's build
folder, and flat timing, the clock report and the cell count were run on
the final netlists. This is a build of the branch, not a release run.

1. Reference register of each corner
====================================

Sign-off took ``scan_in[6]``'s hold of release 1.0.1 against the register
nearest the mean at SS (+0.74 ps in run 019), where the flow's ECO stage,
reading SS and FF together, saw more. The top now repairs hold with the SS
register and then the FF register, for ``clk`` and ``pclk``, in the tree,
route, hold and ECO stages. The tree stage's log::

  clock: port budgets of clk count from failed_count[49]$_SDFF_PN0_/CLK, the register nearest the mean at SS
  [INFO RSZ-0032] Inserted 1495 hold buffers.
  [INFO RSZ-0032] Inserted 324 hold buffers.
  clock: port budgets of clk count from inflight[18]$_SDFF_PN0_/CLK, the register nearest the mean at FF
  [INFO RSZ-0033] No hold violations found.

The route stage added 417, 874 and 63 hold cells (SS, then FF), the hold
stage ended at setup +36.6 ps and hold +3.8 ps with 83 swaps, and the cell
ECO stage added two hold cells and routed them clean in one round::

  after   SS           36.6        0.0        8.0          0
  after   FF          270.6        0.0        8.0          0
  eco: round 1 took 18.2 min, 0 violations, 0 elsewhere

Port hold, the ECO stage's report (``6_eco_ports.txt``) against sign-off's
run of each corner (``sta.tsv``)::

  corner ports     flow ps  sign-off ps  endpoint
  SS     inputs        9.7       9.741   sched_req_cmd[192]$_DFF_P_/SI (from scan_in[6])
  SS     outputs      89.2      89.204   sched_req_tag[0]
  FF     inputs        8.1       8.148   u_ingress2.port_data_q[39]$_DFF_P_/D (from ctl_wdata[551])
  FF     outputs      42.6      42.593   sched_req_tag[0]

The flow and sign-off agree within 0.1 ps at both corners on both levels
(the slice's in run 020).

2. Sign-off
===========

Slice (``--out build/signoff_slice1``; ``faults`` and ``record`` as in
run 020)::

  SIGNOFF FAIL rpb_slice (not signed off): 28 passed; failed: faults, record

Top (``--out build/signoff_top1``)::

  FAIL  levels       0 of 1 items passed, 0 s
          fail rpb_slice: .../signoff_slice1/report.json says FAIL
  SIGNOFF FAIL rpb_top (not signed off): 29 passed; failed: levels

Every check but ``levels``, which reads the slice's run above, passed.

Revision B slice (``--out build/signoff_revb1``)::

  PASS  frozen       6 of 6 items passed, 196 s
  PASS  equiv        6 of 6 items passed, 252 s
  FAIL  record       26 of 28 items passed, 0 s
          fail cell_area_um2: 4036.1, recorded as 4426.7 (within 88.5)
          fail eco_cells_added_and_moved: 7, recorded as 5 (within 0.1)
  SIGNOFF FAIL rpb_slice_eco (not signed off): 29 passed; failed: record

equiv decided every register here, ``codeword[68]`` among them. Neither
side of its proof was changed for it: revision B's synthesis is byte for
byte run 019's, and ``scripts/cone_compare.py`` finds the cone of
``codeword[68]`` in the two routed revision B netlists the same structure
(26 of 26 XOR nodes shared; 323 cells here against 325, two buffers
fewer). What changed is the rest of the routed netlist (5,602 fewer hold
cells, other buffers), so the outcome rests on the path that the tool's
SAT search takes within its 50,000 conflicts, not on a cause that was
removed. A later change of revision A's layout could leave it undecided again.

The slice and revision B's slice were then signed off again, whole and
with ``--record`` (``build/signoff/rpb_slice``, ``build/rev_b/signoff_slice``),
which writes their figures to ``runs/signoff.csv``::

  SIGNOFF PASS rpb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  PASS  equiv        6 of 6 items passed, 210 s
  SIGNOFF PASS rpb_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and the top's ``levels`` alone (``--only levels``) then read the slice's
passing run::

  PASS  levels       1 of 1 items passed, 16 s

The top was then signed off again, whole with ``--record``
(``build/signoff/rpb_top``), after revision B's runs::

  SIGNOFF PASS rpb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

with setup +34.6 ps, hold +8.0 ps and 213.33 mW, as in its first run.

Revision B's block, whole with ``--record`` after ``make rev-b-block-gds``
(``--out build/rev_b/signoff_top``)::

  SIGNOFF PASS rpb_top_eco: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

with setup +34.6 ps, hold +8.0 ps and 213.49 mW. Revision B's own checks
on this build, each through make::

  rev-b-scan-shift rc=0 20 s
  rev-b-scan-shift-top rc=0 240 s
  rev-b-xcheck rc=0 7 s
  rev-b-xcheck-top rc=0 37 s
  rev-b-flat-sta rc=0 637 s
  handoff rc=0 483 s
  targets: 8 passed, 0 failed          (make rev-b-targets)

and revision A's: ``scan-shift-slice``, ``scan-shift-top``,
``xcheck-slice``, ``xcheck-top``, ``flat-sta`` and ``clock-report`` passed,
and ``check_targets.py`` on the top's run above passed 8 of 8 (hold_margin:
boundary hold in flat timing func SS 54.0, func FF 25.6, shift SS 54.0,
shift FF 27.9 ps). Revision B's flat timing::

  mode   corner  setup_wns  hold_wns  slice_hold  boundary_setup  boundary_hold
  func   SS      26.9       12.2      12.2        109.8           55.5
  func   FF      262.8      1.2       1.2         274.4           27.5
  shift  SS      728.3      14.3      29.3        4543.0          55.5
  shift  FF      834.7      8.1       9.3         4710.0          28.3

Revision B's slice and block are therefore signed off on this build, each
in one whole run, with their own checks passing, and the pending row of
equiv is removed. The flow's files of this build are those of commit
6802f2c on main.

3. Revision B's ECO on the recovered slice
==========================================

::

  eco: 7 cells added, 0 resized, 0 moved, 0 removed, 20 nets to reroute
  eco: round 1 took 22.9 min, 0 violations, 0 elsewhere
  after   SS           13.1        0.0        9.7          0
  after   FF          197.8        0.0        0.6          1

The patch's 5 cells and 2 slew buffers, within the 150 cells added and
moved. One endpoint ended 0.6 ps at FF, under the stage's internal margin
of 1 ps (sign-off reads it met); the stage reports the miss and does not
mend it further.

4. Figures against release 1.0.1
================================

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 019 (release 1.0.1)
     - Run 021 (branch ``hold-recovery``)
   * - Top setup at SS
     - +29.8 ps
     - +34.6 ps
   * - Top hold, SS / FF
     - +0.74 / +4.6 ps
     - +9.7 / +8.0 ps
   * - Top hold cells
     - 3,034
     - 3,175
   * - Top standard cells
     - 26,677
     - 26,812
   * - Block standard cells
     - 151,661 (4 x 31,246 + 26,677)
     - 128,664 (4 x 25,463 + 26,812)
   * - Block hold cells
     - 31,958
     - 9,691
   * - Block power, TT, workload
     - 215.41 mW
     - 213.33 mW
   * - Flat func SS setup / FF hold
     - +16.8 / +6.7 ps
     - +28.3 / +1.9 ps (inside a slice; 1.2 ps in the slice's own run)
   * - Flat boundary hold, func FF
     - 14.8 ps
     - 25.6 ps (at least 6)
   * - Top registers at SS, mean and skew
     - 400.0 ps, 56.0 ps
     - 399.5 ps, 55.6 ps
   * - Slices' sinks at SS, flat, means after the top's
     - +3.6 to +27.9 ps
     - +2.2 to +11.9 ps
   * - Revision B ECO cells added and moved
     - 5
     - 7
   * - Revision B equiv
     - ``codeword[68]`` undecided
     - every register decided

Flat timing (``make flat-sta``)::

  mode   corner  setup_wns  hold_wns  slice_hold  boundary_setup  boundary_hold
  func   SS      28.3       13.3      13.3        110.1           54.0
  func   FF      264.1      1.9       1.9         274.3           25.6
  shift  SS      728.3      13.6      29.3        4543.4          54.0
  shift  FF      834.7      8.1       9.3         4710.4          27.9

5. What is left
===============

The top's hold cells did not fall: the slice's insertion delay did not
change (run 020, section 4), so the top's registers still sit at about
400 ps at SS, and each input port path keeps the 5% derate on that
latency. Taking both corners' reference registers added 141 cells. A
lower latency needs shorter gated branches in the slice's tree, or
useful skew for the top's port registers; neither was tried here.
