======================================================
Run 016: release run, make signoff on a clean checkout
======================================================

``make signoff`` ran once at 1720716 in a clean clone of main, whose
``build/`` is a link to the build folder of runs 014 and 015. Every
stage's stamp holds the hash of its inputs, so make judged each stage
again and found no input changed: the layout steps took 2 to 7 s, and
the databases, netlists, parasitics and GDS signed off here are those
that run 014 built from synthesis in an empty folder and that run 015
finished with the top's ECO stage. What ran in full are the four
sign-off runs and every own check. Figures below are the tools' own
lines. The commit changed only the whole run's script, which now counts
a run that ends SIGNOFF OPEN apart from the runs that pass and fail, and
the text of one pending row.

Steps
=====

The run's steps (``build/signoff-run``)::

  PASS  slice-layout (2 s), rev-b-layout (4 s), top-layout (5 s), rev-b-block (7 s)
  PASS  slice-signoff (1659 s)
  OPEN  rev-b-slice-signoff (1714 s)      equiv, the tool: row
  PASS  top-placed (15 s), top-placed-cases (175 s)
  PASS  slice-floorplan (60 s), top-floorplan (142 s)
  PASS  scan-shift-slice (121 s), scan-shift-top (730 s)
  PASS  xcheck-slice (27 s), xcheck-top (146 s)
  PASS  flat-sta (873 s), clock-report (398 s)
  PASS  rev-b-scan-shift-slice (48 s), rev-b-scan-shift-top (382 s)
  PASS  rev-b-xcheck-slice (14 s), rev-b-xcheck-top (63 s)
  PASS  rev-b-flat-sta (987 s)
  PASS  handoff (24 s)
  PASS  top-signoff (3027 s)
  OPEN  rev-b-top-signoff (3221 s)        levels, reading the slice's open run
  PASS  targets (37 s), rev-b-targets (44 s)
  signoff: 24 passed, 2 open (every miss on the pending list), 0 failed

The run took 2 h 14 min (18:33 to 20:47). The block runs went one after
the other, after both slice runs had ended. The machine's memory in use,
sampled every 30 s, peaked at 35.3 GB while the two slice runs and the own
checks ran side by side, and at 28.8 GB during the block runs, with a CI
run of a later commit beside them.

Slice, revision A
=================

::

  PASS  equiv        6 of 6 items passed
  PASS  slack        36 of 36 items passed
  PASS  faults       4 of 4 items passed
  SIGNOFF PASS rpb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

with setup +36.8 ps at SS, hold +11.7 ps at FF, 47.16 mW at TT and
136 GB/s on the sustained workload, as in runs 014 and 015.

Slice, revision B
=================

::

  PASS  frozen       6 of 6 items passed
  OPEN  equiv        5 of 6 items passed, 445 s
          error registers: 1 of 5572 registers' next states are undecided: codeword[68]
  PASS  rtl          7 of 7 items passed
  SIGNOFF OPEN rpb_slice_eco (not signed off): 28 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults, record

The equiv item was tried again, as the tool's notice of this session
asked, with signoff 1.6d, and stops at the same register of the
encoder's XOR tree, which the ECO does not touch. It stays a ``tool:``
row: the ECO patch generator's ABC cec proof over every register and
output sink and the rtl check against revision B's RTL stand in. Setup
+15.1 ps, hold +11.1 ps, 47.23 mW, 134.61 GB/s on the revision B workload
with 0.54% of the bursts corrected twice or more, and the ECO's goal of
at most 150 cells added and moved met with 5.

Block, revision A
=================

::

  PASS  electrical   13 of 13 items passed
  PASS  slack        39 of 39 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed, 2935 s
  PASS  routing      5 of 5 items passed, 3006 s
  PASS  levels       1 of 1 items passed
  SIGNOFF PASS rpb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

with setup +29.6 ps at SS, hold +0.25 ps (at SS, ``scan_in[6]`` into
``sched_req_cmd[192]`` under the scan ports' functional budget, the
weakness of run 015) and 215.41 mW at TT, inside the whole run for the
first time since the top's ECO stage.

Block, revision B
=================

::

  PASS  slack        39 of 39 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed, 3120 s
  PASS  routing      5 of 5 items passed, 3196 s
  OPEN  levels       0 of 1 items passed
          fail rpb_slice: build/rev_b/signoff_slice/report.json says OPEN [open: listed at the block's level]
  SIGNOFF OPEN rpb_top_eco (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

with setup +29.6 ps, hold +0.25 ps, 215.52 mW and 134.61 GB/s on the
revision B workload. The top is not implemented again for revision B,
since the slice's abstract and pins did not change: the block's levels
check is open only because it reads the revision B slice's open run.

Own checks
==========

Flat timing of both final netlists (``make flat-sta``)::

  mode   corner  setup_wns  hold_wns  hold_viol  slice_hold  boundary_hold
  func   SS      22.0       9.7       0          25.4        51.7
  func   FF      259.7      8.1       0          11.7        13.5
  shift  SS      729.6      11.0      0          33.3        51.7
  shift  FF      834.9      8.1       0          12.0        13.5

and with the revision B slice (``make rev-b-flat-sta``)::

  func   SS      18.0       12.2      0          23.5        53.9
  func   FF      257.3      8.1       0          11.7        12.0
  shift  SS      729.6      12.7      0          33.0        53.9
  shift  FF      834.9      8.1       0          11.9        12.0

Scan shift: 40 chains, 28,572 flops, 1,010 shifts, no chain failing, on
both revisions. Four-state reset: 9 control outputs of the top, none
unknown. Clock report (``make clock-report``), flat, ps from ``clk``::

  corner  top registers    mean   u_slice0  u_slice1  u_slice2  u_slice3
  SS      366.9 to 422.9   400.5  408.3     403.9     405.0     428.5
  FF      214.2 to 255.5   238.4  249.5     240.7     241.9     268.5

``make handoff`` found its views of both revisions current from run 015
and passed its checks.

Targets (``make check-targets``, revision A), the script's lines::

  PASS slvt_slice: 2623 SLVT of 31246 cells, 8.4% (_L 28.3%, _R 63.3%, _SL 8.4%), at most 32%
  PASS slvt_top: 1617 SLVT of 26676 cells, 6.1% (_L 46.7%, _R 47.2%, _SL 6.1%), at most 32%
  PASS utilization: 49.1% of 16310 um2, target 48.0 +- 1.5
  PASS channels: channels 11.448, 11.448, 11.448 um, at most 12.0
  PASS m7_reservation: 2420 reserved tracks, 804 strap shapes
  PASS ir_split: VDD 0.742 + 0.400 = 1.142%; VSS 0.754 + 0.392 = 1.146%, at most 1.0 + 2.0 = 3.0%
  PASS macro_power: rpb_slice fakeram7_128x64, fakeram7_256x32, fakeram_256x64; rpb_top fakeram_256x64; rpb_top takes rpb_slice at its own run's power, every SRAM at 4.0 mW
  PASS hold_margin: slice hold 11.7 ps, at least 6 ps
  targets: 8 passed, 0 failed

and of revision B (``make rev-b-targets``): 8 of 8, the IR split VDD
0.743 + 0.400 = 1.143% and VSS 0.754 + 0.392 = 1.147%, the slice's hold
margin 11.1 ps.

Placed cells
============

``make cell-count`` (9694c9b, a report written after the run) on the
run's final databases, standard cells by kind; SRAMs, taps and fill apart::

  kind            rpb_slice  rpb_top  rpb_slice_rev_b
  logic           14968      10708    14973
  flops           5572       6293     5572
  clock_gates     20         31       20
  clock_tree      693        922      693
  port_buffers    1196       4353     1196
  repair          1566       1321     1566
  hold            7231       3048     7231
  standard_cells  31246      26676    31251

The block holds 4 x 31,246 + 26,676 = 151,660 standard cells and 26
SRAMs (revision B 151,680), 33% over the plan's 114,000; without the
31,972 hold cells and 7,585 repair buffers it holds 112,103. Earlier
records counted the slice's six SRAMs into its 31,252 and gave the block
as 151,684.

Wires kept by the ECO stages
============================

``make eco-wires`` (written after the run, on the run's build) compares
the nets that each ECO stage counted as disturbed with the database
before the stage, shape by shape::

  rpb_top: WIRES PASS: 81 nets, 2185 shapes before, 0 nets differ
  rpb_slice_rev_b: WIRES PASS: 49 nets, 1552 shapes before, 0 nets differ

so the stages' own counts (81 and 49) are wire encodings that changed
while every shape stayed. ``make eco-wires-cases`` compares the rerouted
nets instead, which must differ, and the check fails on them::

  rpb_top: rerouted nets: WIRES FAIL: 21 nets, 197 shapes before, 21 nets differ
  rpb_slice_rev_b: rerouted nets: WIRES FAIL: 16 nets, 406 shapes before, 16 nets differ

The thinnest hold of the top
============================

The top's hold, +0.25 ps at SS from ``scan_in[6]`` into
``sched_req_cmd[192]``, stood at 10 ps in the flow's ECO stage (run 015).
Sign-off's path (``timing/func/SS/hold.rpt``) launches the input from the
clock arrival at ``dropped_count[127]$_SDFF_PN0_/CLK``, a register behind
a monitor's clock gate, which its SDC picked as the register nearest the
mean (``at_mean_arrival``)::

  0.3720 ^ dropped_count[127]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)   early, the budget's reference
  0.4267 ^ sched_req_cmd[192]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)     late, capture
  0.0000   clock reconvergence pessimism
  0.0002   slack (MET)

The two clock paths part after ``clock_root_delay_buffer_3``, yet no
pessimism is given back, since the launch is an input port's. The pick
depends on the session. An OpenROAD session on the top's ECO database
with the flow's setup (a scratch script, not kept) gave::

  SDC read before the SPEF, SS and FF loaded   g_slice_reset[2].copy_q      SS +9.99 ps, FF +12.87 ps
  SDC read after the SPEF, SS and FF loaded    u_ingress1.port_data_q[150]  SS +1.90 ps, FF +7.72 ps
  sign-off, one corner a session               dropped_count[127]           SS +0.25 ps

The ECO stage reads the SDC first, as in the first row, and reported
10.0 ps of hold at SS: it repaired this input against a reference about
10 ps later than sign-off's.
Hold is met at every corner; the margin is a weakness of the stage and is
listed in the README. A fix would keep a hold margin at input ports of the
spread among the registers near the mean, and needs the top's ECO stage
and its sign-off again.

Figures
=======

=========================  ====================  ====================
Figure                     Run 015 (9106676)     Run 016 (1720716)
=========================  ====================  ====================
slice verdict              PASS                  PASS
top verdict                PASS (run alone)      PASS (in the run)
revision B slice           OPEN (equiv, tool:)   OPEN (equiv, tool:)
revision B block           OPEN (levels)         OPEN (levels)
setup slack, slice, SS     +36.8 ps              +36.8 ps
hold slack, slice, FF      +11.7 ps              +11.7 ps
setup slack, top, SS       +29.6 ps              +29.6 ps
hold slack, top            +0.25 ps              +0.25 ps
flat hold, FF              +8.1 ps               +8.1 ps
power, block, TT           215.4 mW              215.41 mW
steps of make signoff      22 passed, 4 failed   24 passed, 2 open
=========================  ====================  ====================

The figures written to ``runs/signoff.csv`` by the four runs' ``--record``
are those of run 015, unchanged, since the layouts are the same.

Not done in this run: a rebuild from an empty build folder (run 014 was
the last; a rebuild and this run together take about six hours); revision
B's equiv, which the tool leaves undecided.
