====================================================
Run 023: the top's scan chains ordered by clock leaf
====================================================

Release 1.1 (run 022) left 3,174 hold cells in the top. Counted by path
(``scripts/hold_paths.tcl`` on the top's final database), 1,978 sit
between a top input port and its register, 797 before a scan input, 349
before other logic cells and 44 after a slice's output. The slice orders
its chains by clock leaf once its tree is built (run 020); the top did
not, and its tree stage's worst hold miss was a shift hop (``-37.5 ps`` at
``u_monitor1.score_q[9]``'s scan input). This run orders the top's chains
the same way (``clock_order_chains`` in the top's setup), so that a shift
hop between two flops on one leaf shares the whole tree and sees neither
skew nor derate on it.

The run took the top from its scan database of run 022 (the same MD5,
37012a4862c9) through the tree, routing, the hold and ECO stages and
finish with 321ba30 and the change below (branch ``top-chain-order``;
the commit that lands this record has the same flow), in a build folder of
its own, on run 022's slice and
revision B's slice (copied, same files). It is a build of the branch, not
a release run; the checks below were run on it.

Change
======

* ``flow/rpb_top/setup.tcl``: ``clock_order_chains 1``.
* The top's chain table is now ``reports/5_cts_chains.tsv``, as the
  slice's: the scan shift simulation (``flow/checks.mk``) and the
  hand-off (``flow/handoff.mk``) read it.
* Specification, section on scan insertion: both levels order their chains
  by clock leaf.

The tree stage's log::

  scan: chain 0 on clk, 881 flops ordered by clock leaf
  ...
  scan: chain 7 on pclk, 115 flops ordered by clock leaf
  scan: leaf changes along the chains 3437 before, 723 after; 1 unloaded buffers removed

Judged at the tree stage and at global route
============================================

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 022 (release 1.1)
     - Run 023
   * - Tree stage hold cells (SS, then FF reference register)
     - 1,495 + 324
     - 1,441 + 130
   * - Tree stage, worst hold before repair
     - -37.5 ps (``u_monitor1.score_q[9]/SI``)
     - -37.5 ps (the same pin)
   * - Route stage hold cells at global route
     - 417 + 873 + 63
     - 295 + 679 + 37
   * - Setup at global route
     - +23.5 ps
     - +16.2 ps
   * - Hold stage on extracted wires, before / after
     - setup +34.5 / +36.8, hold -2.3 / +3.5 ps, 81 swaps
     - setup +31.5 / +33.6, hold +1.3 / +6.4 ps, 30 swaps
   * - Cell ECO stage
     - 2 hold cells, one round of 7.2 min, 0 violations
     - 1 hold cell, one round of 21.1 min, 0 violations

The worst miss at the tree stage stayed where it was (the same pin, the
same -37.5 ps); the count of misses fell (1,522 endpoints to 1,451 at SS,
329 to 131 at FF). Why that pin kept its miss was not read. Global route
ended with no overflow (``0 / 0 / 0``) and setup met with 16 ps, and
detailed routing was then run.

Sign-off of the top
===================

``signoff run signoff/rpb_top.toml`` (whole, without ``--record``)::

  PASS  slack        39 of 39 items passed, 561 s
  PASS  drc          3 of 3 items passed, 1611 s
  PASS  clocks       16 of 16 items passed, 1697 s
  PASS  record       26 of 26 items passed, 0 s
  SIGNOFF PASS rpb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Port hold, the ECO stage's ``6_eco_ports.txt`` against sign-off's run of
each corner::

  corner ports    flow ps  sign-off ps  endpoint
  SS     inputs      21.3      21.298   sched_req_cmd[192]$_DFF_P_/SI (from scan_in[6])
  FF     inputs       9.1       9.064   u_ingress2.port_data_q[14]$_DFF_P_/D (from ctl_wdata[526])
  SS     outputs     88.8      88.764   sched_req_tag[0]
  FF     outputs     42.4      42.374   sched_req_tag[0]

Own checks on this build: scan shift of the top through all 40 chains
(``rpb_top: 40 chains, 28572 flops, 1010 shifts, 0 of 40 chains failing``,
SCAN PASS), four-state reset (XCHECK PASS), flat timing (FLAT PASS), the
clock report (CLOCK PASS) and ``make handoff``, which hands over the new
chain table; revision B's results are in the section below.

Flat timing (``make flat-sta``)::

  mode   corner  setup_wns  hold_wns  slice_hold  boundary_setup  boundary_hold
  func   SS      20.4       11.1      11.1        88.2            54.5
  func   FF      259.3      1.0       1.0         260.5           26.5
  shift  SS      723.2      26.8      29.3        4527.3          54.5
  shift  FF      833.5      8.1       9.1         4695.9          26.5

Revision B
==========

The top's layout serves both revisions. With revision B's slice (run
022's, unchanged), scan shift through all 40 chains, four-state reset and
flat timing pass::

  mode   corner  setup_wns  hold_wns  slice_hold  boundary_setup  boundary_hold
  func   SS      18.3       9.3       9.3         87.7            55.9
  func   FF      257.9      0.1       0.1         260.1           25.4
  shift  SS      723.2      27.1      29.3        4527.9          55.9
  shift  FF      833.5      7.6       9.1         4695.9          25.4

A first sign-off run of revision B's block failed ``drc`` and ``lvs``
alone, on a missing input::

  error run: files.gds: there is no file build/handoff/rev_b_block/rpb_top.gds

It had been started before ``make rev-b-block-gds`` merged the block's GDS
(``make signoff`` runs that step first); its other 28 checks passed. The
run was repeated once the GDS was there::

  SIGNOFF PASS rpb_top_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults

with 213.5 mW at TT and the same timing as revision A's block.

Before and after
================

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 022 (release 1.1)
     - Run 023
   * - Top hold cells (``make cell-count``)
     - 3,174
     - 2,583
   * - of them before a scan input
     - 797
     - 167
   * - of them between an input port and its register
     - 1,978
     - 1,970
   * - of them before other logic cells
     - 349
     - 395
   * - Top standard cells
     - 26,811
     - 26,227
   * - Block standard cells (4 slices and the top)
     - 128,807
     - 128,223
   * - Block hold cells
     - 9,834
     - 9,243
   * - Top cell area
     - 4,315.2 um2
     - 4,255.7 um2
   * - Top setup at SS
     - +34.7 ps
     - +31.5 ps (``ctl_wlast[1]`` to ``u_ingress1.ready_q``)
   * - Top hold, SS / FF
     - +10.3 / +8.0 ps
     - +21.3 / +8.1 ps
   * - Block power, TT, workload
     - 213.34 mW
     - 213.35 mW
   * - Wire length
     - 329,917 um
     - 333,700 um
   * - Top clock slew at TT
     - 42.8 ps
     - 44.2 ps
   * - Top registers at SS, mean and skew
     - 399.7, 56.5 ps
     - 399.9, 54.4 ps
   * - Flat, slices' means after the top's, SS
     - +1.4 to +11.5 ps
     - +4.3 to +18.9 ps
   * - Flat, all sinks at SS, skew
     - 72.5 ps
     - 80.3 ps
   * - Flat func SS setup / FF hold / FF boundary hold
     - +26.4 / +1.0 / 23.6 ps
     - +20.4 / +1.0 / 26.5 ps

Ordering the chains took 630 of the 797 hold cells on shift hops and 591
cells from the top in all. The block's power did not change, since hold
cells switch only with the data they delay and the SRAMs take most of the
power. The flat skew rose by 7.8 ps because the top's branches to the
slices are balanced again on the changed placement, to within 15 ps of
the top's mean at nominal arrival on the estimates (here +4.3 to +18.9 ps
on extracted wires); every flat check passes.

What is left
============

The top still holds 2,583 hold cells, not a few hundred: 1,970 of them
sit on input port paths, which this change does not reach. The
``clock_tree`` row names this as the fifth attempt. This build is not a
release: the next release run repeats it from an empty build folder.
