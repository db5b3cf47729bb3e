==============================================================
Run 022: release run of 1.1, make signoff from an empty folder
==============================================================

``make signoff`` ran once at 321ba30 (tag ``release-1.1``) in a clean
clone of main whose ``build/`` is a link to an empty folder, with an empty
HOME, on a machine of 15 cores and 48 GB. Every level was built from
synthesis: the slice, revision B's ECO on it, the top on the slice's
views, then the four sign-off runs with ``--record`` and every own check.
This is the first build of the hold recovery (runs 020 and 021) from the
committed files alone: run 020's slice had been built before the tree
stage's ``flow/lib/clock.tcl`` took each corner's reference register, so
this run's slice differs from it from the tree stage on (its tree
database has another MD5, its synthesis, placement and scan databases the
same).

Steps
=====

The run's steps (``build/signoff-run``)::

  PASS  slice-layout (1767 s)
  PASS  top-layout (4598 s)
  PASS  rev-b-block (24 s)
  PASS  top-signoff (1645 s)
  PASS  rev-b-top-signoff (2128 s)
  PASS  top-placed (6 s), top-placed-cases (57 s)
  PASS  slice-floorplan (14 s), top-floorplan (33 s)
  PASS  scan-shift-slice (31 s), scan-shift-top (230 s)
  PASS  xcheck-slice (7 s), xcheck-top (39 s)
  PASS  flat-sta (486 s), clock-report (268 s)
  PASS  rev-b-scan-shift-slice (33 s), rev-b-scan-shift-top (249 s)
  PASS  rev-b-xcheck-slice (6 s), rev-b-xcheck-top (35 s)
  PASS  rev-b-flat-sta (440 s)
  PASS  handoff (465 s)
  PASS  rev-b-layout (1330 s)
  PASS  rev-b-slice-signoff (742 s)
  PASS  slice-signoff (604 s)
  PASS  targets (19 s), rev-b-targets (19 s)
  signoff: 26 passed, 0 open (every miss on the pending list), 0 failed

The run took 2 h 50 min (19:59:05 to 22:49:17, 10,212 s). For part of it
a layout of another branch ran beside it (run 023), at four and eight
threads.

Sign-off
========

::

  SIGNOFF PASS rpb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS rpb_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS rpb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS rpb_top_eco: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Revision B's equiv decided every register (6 of 6 items: 5,572 registers'
next states, clocks and resets, 515 outputs, 417 macro inputs), so
revision B is signed off in a release run for the first time. The
recorded figures (``runs/signoff.csv``) are this run's.

* Slice: setup +12.4 ps at SS (``ing_data[0]`` to ``in_data_q[0]``), hold
  +11.1 ps at SS and +1.0 ps at FF (``u_replay_buffer.hold_command_q[55]``
  to ``codeword[27]``'s scan input, a shift hop inside the slice), 46.64 mW
  at TT, wire 206,735 um, cell area 4,039.2 um2.
* Revision B slice: setup +9.9 ps, hold +0.06 ps at FF on the same hop,
  46.72 mW. The ECO stage added 7 cells (5 of the patch, 2 for slew) and
  moved none, and routed 20 nets clean in one round of 14.6 minutes; it
  left the hop 0.1 ps at FF against its own margin of 1 ps
  (``hold_short`` 1), which sign-off reads met.
* Top: setup +34.7 ps at SS, hold +10.3 ps at SS (``scan_in[6]`` to
  ``sched_req_cmd[192]``) and +8.0 ps at FF (``ing_data[123]`` to
  ``ing_data[92]``'s scan input), 213.3 mW at TT, wire 329,917 um. The
  cell ECO stage added two hold cells and routed 4 nets clean in one round
  of 7.2 minutes. Revision B's block: the same timing, 213.5 mW.

Port hold, the flow's last report of each level against sign-off's run of
each corner (``sta.tsv``)::

  level      corner ports    flow ps  sign-off ps  endpoint
  rpb_slice  SS     inputs      47.3      47.344   log_addr[27]$_DFF_P_/SI (from scan_in[3])
  rpb_slice  FF     inputs      16.3      16.262   in_data_q[57]$_DFF_P_/D (from ing_data[57])
  rpb_slice  SS     outputs     89.6      89.639   dfi_wrdata[168]
  rpb_slice  FF     outputs     43.3      43.304   dfi_wrdata[171]
  rpb_top    SS     inputs      10.3      10.314   sched_req_cmd[192]$_DFF_P_/SI (from scan_in[6])
  rpb_top    FF     inputs       9.0       8.972   u_ingress2.port_data_q[29]$_DFF_P_/D (from ctl_wdata[541])
  rpb_top    SS     outputs     88.9      88.920   sched_req_tag[0]
  rpb_top    FF     outputs     42.4      42.446   sched_req_tag[0]

The flow's reports are the slice's ``6_hold_ports.txt`` and the top's
``6_eco_ports.txt``. Each pair names the same endpoint and agrees within
0.1 ps.

Own checks
==========

Flat timing of both netlists (``make flat-sta``)::

  mode   corner  setup_wns  hold_wns  slice_hold  boundary_setup  boundary_hold
  func   SS      26.4       11.1      11.1        108.6           55.5
  func   FF      265.0      1.0       1.0         271.5           23.6
  shift  SS      728.1      13.7      29.3        4539.7          55.5
  shift  FF      834.7      8.0       9.1         4708.1          28.0

The worst flat hold at FF is the slice's own shift hop (1.0 ps, as in the
slice's run); the slice's boundary registers keep 23.6 ps at FF, against
the 6 ps that the specification keeps for flat timing. With revision B's
slice: func SS setup +25.0 ps, FF hold +0.1 ps (the same hop), boundary
hold 25.5 ps at FF.

Targets (``make check-targets``, revision A)::

  PASS slvt_slice: 2625 SLVT of 25499 cells, 10.3% (_L 34.9%, _R 54.8%, _SL 10.3%), at most 32% (2 s)
  PASS slvt_top: 1620 SLVT of 26811 cells, 6.0% (_L 46.5%, _R 47.5%, _SL 6.0%), at most 32% (5 s)
  PASS utilization: 46.7% of 16310 um2, target 48.0 +- 1.5 (0 s)
  PASS channels: channels 11.448, 11.448, 11.448 um, at most 12.0 (1 s)
  PASS m7_reservation: 2420 reserved tracks, 804 strap shapes (5 s)
  PASS ir_split: VDD 0.742 + 0.400 = 1.142%; VSS 0.754 + 0.392 = 1.146%, at most 1.0 + 2.0 = 3.0% (0 s)
  PASS macro_power: rpb_slice fakeram7_128x64, fakeram7_256x32, fakeram_256x64; rpb_top fakeram_256x64; rpb_top takes rpb_slice at its own run's power, every SRAM at 4.0 mW (3 s)
  PASS hold_margin: boundary hold in flat timing func SS 55.5, func FF 23.6, shift SS 55.5, shift FF 28.0 ps, at least 6 ps (0 s)
  targets: 8 passed, 0 failed

Revision B's targets passed the same 8 (10.3% SLVT in its slice, IR
1.142% and 1.147%, boundary hold 25.5 ps at FF).

Clock latency, skew and slew
============================

Registers' insertion delay (``make clock-report``; the latency midway
between early and late arrival) and the worst clock slew at TT (sign-off's
``clocks`` check), release 1.0.1 (run 019) against this run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 019 (release 1.0.1)
     - Run 022 (release 1.1)
   * - Slice, SS: min / mean / max, skew
     - 224.9 / 256.5 / 279.3, 54.4 ps
     - 232.0 / 255.6 / 283.4, 51.4 ps
   * - Slice, FF: mean, skew
     - 150.5, 32.1 ps
     - 149.3, 33.1 ps
   * - Slice, clock slew at TT
     - 29.0 ps
     - 36.0 ps (clusters of 20 within 35 um, run 020)
   * - Top registers, SS: mean, skew
     - 400.0, 56.0 ps
     - 399.7, 56.5 ps
   * - Top registers, FF: mean, skew
     - 238.0, 41.3 ps
     - 237.9, 40.9 ps
   * - Top slice pins, SS
     - 164.4 to 188.4 ps
     - 164.2 to 174.3 ps
   * - Top, clock slew at TT
     - 42.1 ps
     - 42.8 ps
   * - Flat, all sinks, SS: mean, skew
     - 409.2, 85.0 ps
     - 404.9, 72.5 ps
   * - Flat, slices' means after the top's, SS
     - +3.6 to +27.9 ps
     - +1.4 to +11.5 ps
   * - Flat, all sinks, FF: mean, skew
     - 247.8, 71.5 ps
     - 244.3, 55.1 ps

The slice's insertion delay did not fall (run 020, section 4: two delay
buffers at the root of its register tree balance it to the branches behind
its 20 clock gates), so the top's registers still sit at about 400 ps at
SS. The flat skew fell by 12.5 ps at SS and 16.4 ps at FF, since the
slices' sinks now lie within 11.5 ps of the top's mean.

Placed cells and power
======================

Placed standard cells (``scripts/cell_count.tcl`` on each final database,
as ``make cell-count`` counts them)::

  kind            rpb_slice  rpb_top  rpb_slice_rev_b
  logic           14977      10708    14982
  flops           5572       6293     5572
  clock_gates     20         31       20
  clock_tree      501        922      501
  port_buffers    1196       4353     1196
  repair          1568       1330     1570
  hold            1665       3174     1665
  standard_cells  25499      26811    25506

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 016 (release 1.0)
     - Run 019 (release 1.0.1)
     - Run 022 (release 1.1)
   * - Slice hold cells
     - 7,231
     - 7,231
     - 1,665
   * - Top hold cells
     - 3,048
     - 3,034
     - 3,174
   * - Block hold cells
     - 31,972
     - 31,958
     - 9,834
   * - Slice standard cells
     - 31,246
     - 31,246
     - 25,499
   * - Block standard cells (plan: about 114,000)
     - 151,660
     - 151,661
     - 128,807
   * - Block, without hold and repair cells
     - 
     - 112,103
     - 111,371
   * - Slice power, TT, workload
     - 47.16 mW
     - 47.16 mW
     - 46.64 mW
   * - Block power, TT, workload
     - 215.4 mW
     - 215.41 mW
     - 213.34 mW
   * - Slice utilization
     - 49.1%
     - 49.1%
     - 46.7%
   * - Slice setup / hold
     - +36.8 / +11.7 ps
     - +40.7 / +10.5 ps
     - +12.4 / +1.0 ps
   * - Top setup / hold SS / hold FF
     - +29.6 / +0.25 / +4.4 ps
     - +29.8 / +0.74 / +4.6 ps
     - +34.7 / +10.3 / +8.0 ps
   * - Flat func SS setup / FF hold / FF boundary hold
     - +22.0 / +8.1 / (not read)
     - +16.8 / +6.7 / 14.8 ps
     - +26.4 / +1.0 / 23.6 ps
   * - Revision B
     - slice OPEN on equiv
     - slice OPEN on equiv
     - slice and block SIGNOFF PASS
   * - Wall time of make signoff
     - 2 h 14 min (layouts current)
     - 2 h 52 min (empty folder)
     - 2 h 50 min (empty folder)

The block holds 128,807 standard cells (4 x 25,499 + 26,811) and 26 SRAMs,
13% over the plan's 114,000; 9,834 of them are hold cells and 7,602 repair
buffers, 111,371 without them. Revision B's block holds 128,835.
The slice's hold cells fell by 77% and the block's by 69%; block power
fell by 2.07 mW (1.0%), since the SRAMs take most of it.

Build facts
===========

MD5 of the main files, for a later build to compare (first 12 digits)::

  rpb_slice/1_synth.v        00535e0cf789   (as runs 017 and 019)
  rpb_slice/4_scan.odb       be12b43297b6   (as runs 017 and 019)
  rpb_slice/5_cts.odb        83acee5cd712
  rpb_slice/7_final.odb      36ffa51b62c6
  rpb_top/4_scan.odb         37012a4862c9   (as runs 017 and 019)
  rpb_top/5_cts.odb          eb141e686730
  rpb_top/7_final.odb        5de27622ab85
  rev_b/rpb_slice/7_final.odb bee17eb0e911

The top's tree stage inserted 1,495 and 324 hold cells (SS, then FF
reference register), as in run 021, its route stage 417, 873 and 63 (run
021: 417, 874 and 63), and its hold stage ended at setup +36.8 ps and hold
+3.5 ps with 81 swaps (run 021: +36.6 ps, +3.8 ps, 83 swaps). The slice's
tree stage inserted 1,521 hold cells and its route stage 144.

What is left
============

* The top's hold cells stay in the thousands (3,174): 1,978 of them sit
  between a top input port and its register (``scripts/hold_paths.tcl``
  counts them by path), where each path keeps the 5% derate on about 400 ps of clock
  latency without credit for the shared clock path. The ``clock_tree``
  pending row lists the attempts.
* Revision B's ECO leaves one shift hop 0.1 ps at FF against its stage's
  own 1 ps margin; sign-off reads it met (+0.06 ps).
* The layout pictures in ``doc/images`` were drawn from this run's build
  (``make slice-picture top-picture``); the placed ones came out byte for
  byte as before, since placement did not change.
