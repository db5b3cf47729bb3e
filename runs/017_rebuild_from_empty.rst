=====================================================
Run 017: rebuild from an empty build folder, repeated
=====================================================

Release 1.0 was signed off on the layouts of runs 014 and 015, which the
release run found current by their stamps. ``make signoff`` at 538ff7f in
a clean checkout with ``build/`` linked to an empty folder did not rebuild
the block. Its step lines, as reported with the failure (the build folder
of that rebuild was not kept)::

  PASS  slice-layout (3914 s)
  PASS  slice-signoff (1143 s)
  PASS  rev-b-layout (2518 s)
  OPEN  rev-b-slice-signoff (1087 s)
  FAIL  top-layout (10565 s)
        eco: round 4 took 18.8 min, 201 violations, 0 elsewhere
        Error: eco.tcl, 581 eco: 201 routing violations, see build/rpb_top/reports/6_eco_drc.rpt

The slice of that rebuild came out of the same stamps as run 014's but
routed differently (wire length 210,586 against 210,597 um, setup
+41.1 against +36.8 ps, hold +12.0 against +11.7 ps). The top's tree stage
repeated run 014's 1,776 and 648 hold buffers, but its hold stage ended at
2.1 ps (run 014: 7.4 ps), which left the cell ECO stage 35 cells and 62
nets (19 slew buffers in 11 nets, 16 hold cells at ``u_slice3/phy_syn*``
and ``u_slice3/phy_rd_*``). Rerouting them stopped once on DRT-1231 and
then left the same 201 markers in three rounds of about 18 minutes.

1. Where two builds part
========================

The slice was built twice at 538ff7f from an empty folder, side by side
on this machine, and each stage's database compared byte by byte. The
stages' DEF and netlists agree through the tree stage, but the databases
already differ after scan stitching, and the detailed router's track
assignment then goes its own way::

  build 1  [INFO DRT-0186] Done with 18296 vertical wires in 4 frboxes and 25768 horizontal wires in 6 frboxes.
  build 2  [INFO DRT-0186] Done with 18218 vertical wires in 4 frboxes and 25818 horizontal wires in 6 frboxes.
  build 1  Total wire length = 210576 um.
  build 2  Total wire length = 210485 um.

Everything before the track assignment (global routing, its repair and
the guides) was the same in both. The route stage run a third time from
build 1's tree database repeated build 1 exactly, so the router repeats
at eight threads and the difference comes in with its input database.
The scan stage, run twice from one placed database with a database
written after each step, parted right after ``stitch_scan_chains``.

2. Cause
========

The stitching procedure collects the tie-cell nets that the chains free
and then removes the ones left without loads in ``lsort -unique`` order.
The list holds object handles, whose text is the object's memory address,
so the order of removal followed the session's address layout. The
database hands freed ids to new objects in the order they were freed, so
every buffer, tree cell and net created afterwards got another id from
run to run. The DEF and netlists list objects by name and did not show
it, but the detailed router visits nets by id, so the track assignment
and everything after it changed with each build. The same procedure
stitches the top.

The stamps had a gap of their own. They held ``openroad -version``,
which prints only ``26Q2`` and does not change with a rebuild of the
tool, and no line of the kit. A new machine with another build of the
same version would have found every stage current.

3. Fix
======

* ``flow/lib/scan.tcl`` removes the freed tie cells in the order of their
  nets' names.
* ``scripts/tool_stamp.sh`` gives every stamp the version and a hash of
  each tool's executable (Yosys, ABC, OpenROAD, OpenSTA, KLayout,
  following the wrappers on ``PATH``) and one hash over the kit's
  platform folder. make stops if the script fails.

4. Two builds after the fix
===========================

The slice was built twice from an empty folder at 3c6dac5 (in
``/work/main`` and in a second clone), and the top from those slices up
to its hold stage. The table gives the first twelve hex digits of each
file's MD5.

.. list-table::
   :header-rows: 1

   * - Stage
     - Build 1
     - Build 2
   * - ``rpb_slice/1_synth.v``
     - 00535e0cf789
     - 00535e0cf789
   * - ``rpb_slice/3_place.odb``
     - 393c0ef6c03b
     - 393c0ef6c03b
   * - ``rpb_slice/4_scan.odb``
     - be12b43297b6
     - be12b43297b6
   * - ``rpb_slice/5_cts.odb``
     - 9fe571827f60
     - 9fe571827f60
   * - ``rpb_slice/6_route.odb``
     - 827483f51964
     - 827483f51964
   * - ``rpb_slice/6_hold.odb``
     - 2c4414efe331
     - 2c4414efe331
   * - ``rpb_slice/7_final.odb``
     - 62598a7eb2a3
     - 62598a7eb2a3
   * - ``rpb_slice/7_final.def``
     - 246e8ab4f758
     - 246e8ab4f758
   * - ``rpb_slice/views/rpb_slice_FF.lib``
     - 8f8607de0dd6
     - 8f8607de0dd6
   * - ``rpb_top/4_scan.odb``
     - 37012a4862c9
     - 37012a4862c9

The SPEF files differ only in their ``*DATE`` line and the GDS files only
in the time stamps of their records. The slice's route stage gives
210,581 um of wire, and its hold stage ends at setup +40.7 ps and hold
+12.0 ps with 241 flavour swaps.

5. The top's late repair
========================

The top built on those slices (the flow of 3c6dac5) repeated the failure.
Its hold stage ended at hold +0.7 ps (margin 8 ps), and the cell ECO stage
then found::

  before  SS           24.3        0.0       16.6          0
  before  FF          265.3        0.0        0.7         10
  before  limits          9          0      -49.9

It added 17 slew buffers in 10 nets and 10 hold cells at
``u_slice3/phy_syn*`` and ``u_slice3/phy_rd_*``, and its routing went as
in the failed rebuild: DRT-1231 at one pin in round 1, then::

  eco: round 2 took 15.4 min, 193 violations, 0 elsewhere

with 124 shorts, 39 end-of-line keep-outs and 14 spacing faults, most on
M4 (62) and M6 (56), and the slew buffers' nets at the top of the list
(``net15567`` alone 30 markers). The run was stopped there.

Slew. The nine pins over the limit are the scan-in and functional loads of
three error-log hold registers (``u_err_log.g_hold[0].record_q[34]``, 35 and
29). Each drives about 100 um of wire, 86 to 97 um of it on M6, from an
SDFHx1 output. ``scripts/layer_rc_fit.py`` fitted one capacitance per
layer to the route stage's wires and the hold stage's extraction, over the
4,261 signal nets of 20 um and more:

.. list-table::
   :header-rows: 1

   * - Layer
     - Wire (um)
     - Fitted (fF/um)
     - Kit estimate (fF/um)
     - Ratio
   * - M2
     - 25,469
     - 0.157
     - 0.185
     - 0.85
   * - M3
     - 78,974
     - 0.111
     - 0.154
     - 0.72
   * - M4
     - 41,295
     - 0.171
     - 0.189
     - 0.90
   * - M5
     - 48,225
     - 0.117
     - 0.172
     - 0.68
   * - M6
     - 29,676
     - 0.229
     - 0.176
     - 1.30
   * - M7
     - 813
     - 0.132
     - 0.147
     - 0.90

M6 runs under the top's M7 straps, a pair every 1.152 um, and is the only
layer whose estimate lies under its extraction, by 30%, more than the
route stage's 20% slew margin. The slice, which has no M7 straps, gave
0.82 to 0.99 of the kit's estimate on M2 to M5 in the same fit. The route
stage now estimates the top's M6 with the fitted capacitance and keeps the
kit's estimate on the other layers, which stays above their extraction.

Hold at slice 3's inputs. These paths run from the ``phy_`` ports through
the port buffer into the slice, and count from the input budget's
reference register, ``g_slice_reset[2].copy_q``. Timed at FF in three
ways, the reference's clock arrival and slice 3's clock pin were:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Reference clock (ps)
     - ``u_slice3/clk`` (ps)
     - Hold at ``u_slice3/phy_syn[37]`` (ps)
   * - Global routes of the tree stage's database, kit estimate
     - 251.1
     - 135.0
     - +19.5
   * - Same, with the fitted capacitance on every layer
     - 243.1
     - 124.3
     - +22.0
   * - Routed and extracted (hold stage, before its swaps)
     - 226.8
     - 131.5
     - -1.9

On the global routes the top's register tree comes out 16 to 24 ps later
than on its extracted wires. Its nets keep the double spacing of their
non-default rule, and a fit over the 184 clock nets alone gave 0.60 and
0.40 of the kit's estimate on M4 and M5. The slice branches, single long
wires, come out within 4 ps (135.0 against 131.5 ps at slice 3, 103.3
against 100.3 ps at slice 0). The route stage therefore sees these
inputs 20 ps safer than they are and leaves them to the hold stage, whose
flavour swaps reach 0.7 ps, and to the ECO stage. A fitted capacitance
per layer does not cure this, since the signal nets' fit makes the
branches faster as well. The ten hold cells at the strip of port buffers
below slice 3 are left to the ECO stage in this run.

6. After the fixes
==================

The top was routed again from its tree database with M6's fitted
capacitance (2c060f9). The route stage's repair found 21 slew misses on
the global routes and put 49 buffers in 29 nets (11 misses and 28 buffers
before), and on the extracted wires no pin was over the slew limit::

  before  limits          0          0        9.1

Hold came out as before: the hold stage's swaps left -0.5 ps at FF and 37
endpoints under the 8 ps margin, 36 of them at ``u_slice3/phy_*``. The
cell ECO stage mended them with 37 hold cells in the strip of port
buffers below slice 3 and one shift hop, and added 10 buffers on nets that
met their limits, because its slew repair kept the estimates' 20% margin.

Both levels' ECO stages then left one short at a new cell's pin on M2,
round after round::

  revision B  net:_01853_ net:_20195_                             (51.871, 115.704) M2
  top         net:net15607 net:clknet_4_9_0_u_err_log.g_hold[0].hold_clk  (158.863, 164.196) M2

The routed database of the failed revision B run shows the cause: the
new AND2's pin B takes its via at x = 51.867 um on the M2 track at
y = 115.713 um, and the kept net ``_01853_`` lands a via 18 nm further
along the same track. Sending every signal net within 1 um back with the
marker's nets (73 more nets on revision B, 56 on the top) and widening the
rerouted nets' guides left the short in place. The router's passes beyond
the eighth, which rip up harder, cleared it: with 30 passes a round,
revision B's ECO routed clean in one round of 15.9 min after 15 passes,
and the top's in one round of 11.9 min. That top run then showed a shift
hop from ``u_err_log.g_hold[0].record_q[23]`` to ``ing_data[244]``
16.9 ps short of hold at FF on the rerouted wires, next to the 10 margin
buffers. The ECO stage now repairs slew on the extracted wires without
that margin (16736e2). Run again at that commit on the same hold-stage
database, the stage added 37 hold cells and no buffer, rerouted 74 nets
clean in one round of 11.5 min, and ended on the extracted wires at::

  after   SS           24.6        0.0       16.6          0
  after   FF          263.8        0.0        8.0          0
  after   limits          0          0        9.1

.. list-table::
   :header-rows: 1

   * - Top, route stage and ECO stage
     - 3c6dac5
     - 2c060f9 (M6 fitted)
   * - Slew buffers at the route stage
     - 28 in 19 nets
     - 49 in 29 nets
   * - Pins over the slew limit on extracted wires
     - 9 (worst 369.9 ps)
     - 0 (9.1 ps to spare)
   * - Hold after the hold stage, FF
     - +0.7 ps, 10 endpoints under 8 ps
     - -0.5 ps, 37 endpoints
   * - Cells added by the ECO stage
     - 27 (17 slew, 10 hold)
     - 47 (10 slew, 37 hold)
   * - ECO routing, 8 passes a round
     - 193 markers after round 2, stopped
     - 1 short in each of rounds 1 and 2
   * - ECO routing, 30 passes a round
     - not run
     - clean in round 1
   * - ECO stage at 16736e2 (no slew margin)
     - not run
     - 37 hold cells, clean in one round, hold +8.0 ps FF

7. Not done in this run
=======================

* The top's ECO stage at 16736e2 ran outside make, on the hold stage's
  database of 2c060f9, and was not followed by finish or sign-off. The
  whole ``make signoff`` from an empty build folder (the release run of
  1.0.1) was not run.
* The hold cells at slice 3's inputs come from the global routes' estimate
  of the top's register tree, 16 to 24 ps slower at FF than its
  extraction, and are still left to the ECO stage.
