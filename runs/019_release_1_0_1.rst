===============================================================
Run 019: release run of 1.0.1, make signoff from an empty folder
===============================================================

``make signoff`` ran once at 99ea0b9 in a clean clone of main whose
``build/`` is a link to an empty folder, on a machine of 15 cores and
48 GB that had been set up anew that day, with an empty HOME. Every level
was built from synthesis: the slice, revision B's ECO on it, the top on
the slice's views, then the four sign-off runs and every own check.

A first release run at 99ea0b9, started the same morning on the machine
before, was ended with the machine after its top layout; its steps up to
there were::

  PASS  slice-layout (1728 s)
  PASS  slice-signoff (633 s)
  PASS  rev-b-layout (1624 s)
  OPEN  rev-b-slice-signoff (902 s)
  PASS  top-layout (4362 s)
  PASS  rev-b-block (25 s)

and its slice sign-off recorded the same figures as this run's (setup
0.040687 ns, hold 0.010547 ns, 210,582 um, 47.1593 mW). Its build folder
went with the machine.

Steps
=====

The run's steps (``build/signoff-run``)::

  PASS  slice-layout (1696 s)
  PASS  slice-signoff (573 s)
  PASS  rev-b-layout (1823 s)
  OPEN  rev-b-slice-signoff (1066 s)      equiv, the tool: row
  PASS  top-layout (4939 s)
  PASS  rev-b-block (27 s)
  PASS  top-placed (7 s), top-placed-cases (53 s)
  PASS  slice-floorplan (14 s), top-floorplan (47 s)
  PASS  scan-shift-slice (53 s), scan-shift-top (282 s)
  PASS  xcheck-slice (8 s), xcheck-top (61 s)
  PASS  flat-sta (690 s), clock-report (332 s)
  PASS  rev-b-scan-shift-slice (30 s), rev-b-scan-shift-top (257 s)
  PASS  rev-b-xcheck-slice (6 s), rev-b-xcheck-top (26 s)
  PASS  rev-b-flat-sta (476 s)
  PASS  handoff (437 s)
  PASS  top-signoff (1899 s)
  OPEN  rev-b-top-signoff (1758 s)        levels, reading the slice's open run
  PASS  targets (19 s), rev-b-targets (16 s)
  signoff: 24 passed, 2 open (every miss on the pending list), 0 failed

The run took 2 h 52 min (14:18:24 to 17:10:59, 10,355 s). The machine's memory in use, sampled
every 30 s from 14:58 on, peaked at 38.1 GB (15:33), while the top's and revision
B's layouts and the slice runs went side by side with a second layout
run of another branch.

Two builds that end identical
=============================

Run 017 built the slice twice at 3c6dac5 and listed each stage's MD5.
The commits since then do not reach the slice's stages, and this run's
slice, built on another machine, gives the same files byte for byte:

.. list-table::
   :header-rows: 1

   * - File
     - Run 017, builds 1 and 2
     - Run 019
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

The top repeated too: its tree stage inserted 1,776 and 648 hold cells,
its route stage 91 and 518, and its hold stage ended as in the first
release run of the morning::

  before   setup    20.9 ps  hold    -0.4 ps
  after    setup    20.9 ps  hold     7.2 ps
  swaps    setup 0  hold 84

The top's late repair
=====================

The cell ECO stage was left one hold cell, where the failed rebuild of
release 1.0 had 35 cells and 62 nets::

  before  SS           20.9        0.0        9.1          0
  before  FF          263.7        0.0        7.2          1
  before  limits          0          0       44.1
  after   SS           20.9        0.0        9.1          0
  after   FF          263.7        0.0        8.0          0
  after   limits          0          0       44.1
  eco: hold at u_ingress0.port_last_q$_DFF_P_/D 7.2 -> 17.5 ps with 1 cells
  eco: round 1 took 14.2 min, 0 violations, 0 elsewhere

No pin was over the slew limit after routing (44.1 ps of slew slack),
since the route stage estimates M6 under the straps with its fitted
capacitance (run 017), and the stage's 30 routing passes a round routed
its two nets clean in one round.

Slice, revision A
=================

::

  PASS  slack        36 of 36 items passed, 94 s
  PASS  equiv        6 of 6 items passed, 113 s
  PASS  faults       4 of 4 items passed, 16 s
  SIGNOFF PASS rpb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Setup +40.7 ps at SS, hold +10.5 ps at FF, 47.159 mW at TT, wire
210,582 um, cell area 4,426.3 um2, 136 GB/s.

Slice, revision B
=================

The ECO stage added 5 cells and moved none, and routed 16 nets clean in
one round of 24.2 minutes. ::

  OPEN  equiv        5 of 6 items passed, 238 s
          error registers: 1 of 5572 registers' next states are undecided: codeword[68]
  SIGNOFF OPEN rpb_slice_eco (not signed off): 28 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults, record

The equiv item was tried again on this machine with signoff 1.6d, as the
tool's notice asked of every ``tool:`` row, and stopped at the same
register. Setup +15.2 ps, hold +10.8 ps, 47.230 mW, 134.61 GB/s on the
revision B workload.

Block, revision A
=================

::

  PASS  slack        39 of 39 items passed, 461 s
  PASS  ir           2 of 2 items passed, 1268 s
  PASS  drc          3 of 3 items passed, 1800 s
  SIGNOFF PASS rpb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +29.8 ps at SS; hold +0.74 ps at SS (``scan_in[6]`` to
``sched_req_cmd[192]``, the scan ports' functional budget), +4.6 ps at FF
(``ctl_wdata[532]``); 215.41 mW at TT; wire 328,189 um.

Block, revision B
=================

::

  OPEN  levels       0 of 1 items passed, 0 s
          fail rpb_slice: .../rev_b/signoff_slice/report.json says OPEN [open: listed at the block's level]
  SIGNOFF OPEN rpb_top_eco (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

The top's layout is revision A's; setup and hold as there, 215.52 mW.

Own checks
==========

Flat timing of both netlists (``make flat-sta``)::

  mode   corner  setup_wns  hold_wns  slice_hold  boundary_setup  boundary_hold
  func   SS      16.8       6.2       24.9        109.5           54.3
  func   FF      257.2      6.7       12.0        275.1           14.8
  shift  SS      728.2      11.0      33.0        4542.3          54.3
  shift  FF      834.3      8.0       12.0        4711.2          14.8

Clock report at SS (``make clock-report``), registers' latency::

  rpb_slice  registers  224.9 to 279.3 ps, mean 256.5, skew 54.4
  rpb_top    registers  366.1 to 422.2 ps, mean 400.0, skew 56.0
  rpb_top    slice pins 164.4 to 188.4 ps
  flat       slices' sinks, means 403.6 to 427.8 ps (+3.6 to +27.9 from the top's)

Targets (``make check-targets``, revision A)::

  PASS slvt_slice: 2623 SLVT of 31246 cells, 8.4% (_L 28.3%, _R 63.3%, _SL 8.4%), at most 32% (2 s)
  PASS slvt_top: 1620 SLVT of 26677 cells, 6.1% (_L 46.7%, _R 47.2%, _SL 6.1%), at most 32% (5 s)
  PASS utilization: 49.1% of 16310 um2, target 48.0 +- 1.5 (0 s)
  PASS channels: channels 11.448, 11.448, 11.448 um, at most 12.0 (2 s)
  PASS m7_reservation: 2420 reserved tracks, 804 strap shapes (5 s)
  PASS ir_split: VDD 0.742 + 0.400 = 1.142%; VSS 0.754 + 0.392 = 1.146%, at most 1.0 + 2.0 = 3.0% (0 s)
  PASS macro_power: rpb_slice fakeram7_128x64, fakeram7_256x32, fakeram_256x64; rpb_top fakeram_256x64; rpb_top takes rpb_slice at its own run's power, every SRAM at 4.0 mW (4 s)
  PASS hold_margin: slice hold 10.5 ps, at least 6 ps (0 s)
  targets: 8 passed, 0 failed

Revision B's targets passed the same 8 (slice hold 10.8 ps, IR 1.143% and
1.147%), and its flat timing gave func SS setup +17.7 ps and FF hold
+7.2 ps, boundary hold 12.6 ps at FF.

Placed standard cells (``scripts/cell_count.tcl`` on each final
database, as ``make cell-count`` counts them)::

  kind            rpb_slice  rpb_top  rpb_slice_rev_b
  logic           14968      10708    14973
  flops           5572       6293     5572
  repair          1566       1336     1566
  hold            7231       3034     7231
  standard_cells  31246      26677    31251

The block holds 151,661 standard cells (4 x 31,246 + 26,677), 31,958 of
them hold cells and 7,600 repair buffers, 112,103 without them; revision
B 151,681.

Against run 016
===============

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 016 (release 1.0)
     - Run 019 (release 1.0.1)
   * - Built from
     - the layouts of runs 014 and 015
     - an empty build folder
   * - Wall time
     - 2 h 14 min
     - 2 h 52 min
   * - Slice setup / hold
     - +36.8 / +11.7 ps
     - +40.7 / +10.5 ps
   * - Slice power, TT
     - 47.16 mW
     - 47.16 mW
   * - Revision B slice setup / hold
     - +15.1 / +11.1 ps
     - +15.2 / +10.8 ps
   * - Top setup
     - +29.6 ps
     - +29.8 ps
   * - Top hold, SS / FF
     - +0.25 / +4.4 ps
     - +0.74 / +4.6 ps
   * - Block power, TT
     - 215.4 mW
     - 215.41 mW
   * - Top ECO stage
     - 12 slew buffers and one hold cell, 21 nets, one round of 36.3 min (run 015)
     - one hold cell, 2 nets, one round of 14.2 min
   * - Flat func, SS setup / FF hold
     - +22.0 / +8.1 ps
     - +16.8 / +6.7 ps
   * - Verdicts
     - slice and top PASS, revision B OPEN (equiv)
     - slice and top PASS, revision B OPEN (equiv)
