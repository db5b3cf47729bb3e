==================================================
Run 020: slice hold by path class, port references
==================================================

Release 1.0 repaired every hold path of the slice to 12 ps beyond the 8 ps
hold uncertainty with BUFx2 cells, and left 7,231 hold cells for 5,572
flops (run 016, ``make cell-count``). This run derives the margin of each
path class (specification, section "Hold margins by path class"), repairs
with the kit's delay cells, orders the scan chains by clock leaf, builds
the slice tree with larger clusters, and makes the repair stages time the
port budgets against the register that sign-off takes. The work is on the
branch ``hold-recovery``: commits cce00a9 (slice) and 7a918ed (reference
register of each corner, both levels).

1. Tree-stage variants
======================

The variants were judged at the tree stage, each from the same scan
database of the slice built at 99ea0b9, by the hold cells that the
stage's repair inserted. All three repair with HB1 to HB4 and order the
chains by leaf.

.. list-table::
   :header-rows: 1

   * - Variant
     - Margins, internal / port (ps)
     - Clusters
     - Hold cells at the tree stage
   * - Release 1.0.1 (run 019)
     - 12 / 12, BUFx2
     - 12 within 25 um
     - 7,093 (138 more at global route)
   * - e1
     - 4 / 12
     - 12 within 25 um
     - 1,515
   * - e2
     - 8 / 14
     - 12 within 25 um
     - 1,712
   * - e3, kept
     - 8 / 14
     - 20 within 35 um
     - 1,502

e1's internal margin of 4 ps lies under the routing allowance of 8 ps that
runs 016 and 017 measured, so e2 took 8. With clusters of 20 within 35 um
(e3) the register tree's paths are 3 to 4 buffers deep against 4 to 5,
its arrivals at SS spread over 31.2 ps against 44.5 ps at the tree stage,
and the worst setup there stayed at +20.8 ps (at an ICG enable).

Chain order. Along the placed chains the clock leaf changed 3,445 times
with clusters of 12 within 25 um and 3,168 times with 20 within 35 um;
ordered by leaf, 746 and 567 times. The placed half-perimeter wire grew 2%.

2. Reference register
=====================

Sign-off reads each corner in a session of its own, where the SDC's
``at_mean_arrival`` takes the register nearest that corner's mean arrival.
The flow's stages load SS and FF together, where the same rule takes the
register nearest both means at once. On the slice, the two-corner session
took ``first_beat_q[179]`` and an FF session alone ``store_try_q[111][1]``;
the worst input's hold differed by 0.7 ps (11.3 against 10.6 ps). Every
stage from the tree on now reads the SDC after its parasitics, and with
``clock_reference_corner`` names the register of one corner alone in the
SDC's ``port_reference_pins``. A level that lists several corners takes
each corner's register in turn for its hold repairs (7a918ed), and the
hold and ECO stages report each corner's worst port hold with that
corner's register (``reports/6_hold_ports.txt``, ``6_eco_ports.txt``).

3. The slice built
==================

The slice was built from an empty folder with cce00a9's flow, the hold
stage with 7a918ed's scripts (for a level with one reference corner they
repair as before and add the port report), and signed off with
``signoff run signoff/rpb_slice.toml --out build/signoff_slice1``.

Stages::

  5_cts   [INFO RSZ-0032] Inserted 1521 hold buffers.
  6_route [INFO RSZ-0032] Inserted 108 hold buffers.
  6_grt   setup_wns_ps 10.2  hold_wns_ps 8.1
  6_hold  before   setup    15.6 ps  hold    -2.6 ps
          after    setup    15.6 ps  hold     1.2 ps
          swaps    setup 0  hold 3

Port hold, flow (``6_hold_ports.txt``) against sign-off's run (``sta.tsv``
of each corner, the worst path from an input and to an output)::

  corner ports     flow ps  sign-off ps  endpoint
  SS     inputs       47.4       47.4    log_addr[27]$_DFF_P_/SI
  SS     outputs      89.9       89.9    scan_out[3]
  FF     inputs       15.8       15.8    in_cmd_q[35]$_DFF_P_/D
  FF     outputs      43.8       43.8    dfi_wrdata[171]

Sign-off's verdict::

  SIGNOFF FAIL rpb_slice (not signed off): 28 passed; failed: faults, record

* ``faults``: the bad input ``tests/cases/flow_unconstrained.patch`` no
  longer applied to the changed SDC. It was written again against it, and
  ``--only faults`` then passed 4 of 4.
* ``record``: ``cell_area_um2: 4035.5, recorded as 4426.2`` (the
  recorded figures are release 1.0.1's). The figures change on purpose;
  the release run records them again.

Every other check passed. Before and after, on the same sign-off checks
(before: the release run of 1.0.1, run 019):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 019
     - Run 020
   * - Hold cells (``make cell-count``)
     - 7,231
     - 1,629
   * - Clock tree cells
     - 693
     - 501
   * - Standard cells
     - 31,246
     - 25,463
   * - Cell area (um2)
     - 4,426.3
     - 4,035.5
   * - Utilization (sign-off)
     - 49.06%
     - 46.67%
   * - Setup at SS
     - +40.7 ps
     - +18.8 ps (``ing_cmd[60]`` to ``in_cmd_q[60]``)
   * - Hold, worst
     - +10.5 ps
     - +1.2 ps at FF (``in_data_q[128]`` to ``g_skid[1].data_q[128]``, inside the slice)
   * - Hold at the inputs, FF
     - (not read)
     - +15.8 ps
   * - Wire length
     - 210,582 um
     - 206,588 um
   * - Power, TT, workload
     - 47.159 mW (clock 2.058)
     - 46.635 mW (clock 1.648)
   * - Register insertion at SS, mean (``clock_report.tcl``)
     - 256.5 ps, skew 54.4 ps
     - 255.6 ps, skew 52.8 ps
   * - Register insertion at FF, mean
     - 150.5 ps, skew 32.1 ps
     - 149.3 ps, skew 33.5 ps

Setup lost 22 ps at the inputs, where the delay cells that give the port
paths their 14 ps sit on the path from the port. The macros' power (41.9
mW) is most of the slice's, so the 5,602 fewer hold cells save 0.52 mW.

4. Insertion delay
==================

The shallower register tree did not shorten the insertion delay: 255.6 ps
at SS against 256.5. Read on the final slice, the path to
``in_data_q[248]`` at SS::

  clk (in)                     16.8
  delaybuf_11_clk   BUFx12     33.5
  delaybuf_12_clk   BUFx12     28.3
  clkbuf_regs_0_clk BUFx12     27.0
  clkbuf_0_clk_regs BUFx12     28.1
  clkbuf_1_1_0      BUFx12     37.7
  clkbuf_3_7_0      BUFx12     44.7
  clkbuf_leaf_33    BUFx8      50.7   267.0 at the leaf

The tree builder splits the registers behind the 20 clock gates from the
free ones and balances the free ones' tree to the gated branches (root
tree, ICG, gated subtree) with two delay buffers, 62 ps at SS; release
1.0's slice has the same two. A lower latency needs shorter gated
branches, not a shallower register tree. That was not tried here.

5. Flat timing and the top
==========================

Not yet read in this run: the top built on this slice and flat timing of
both netlists come in the run that follows on this branch.
