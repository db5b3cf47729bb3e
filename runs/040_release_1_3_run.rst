===========================
Run 040: release run of 1.3
===========================

``make signoff`` at b383775 in a clean clone at ``/work/rc5``, with
``build/`` linked to an empty folder and an empty HOME, under ``env -i``,
alone on the machine. It started at 16:02 and ended at 18:29 (2 h 27 min).
Every step passed, so b383775 is release 1.3::

  PASS  slice-layout (1515 s)
  PASS  slice-signoff (484 s)
        SIGNOFF PASS rpb_slice: 29 passed
  PASS  rev-b-layout (1376 s)
  PASS  rev-b-slice-signoff (599 s)
        SIGNOFF PASS rpb_slice_eco: 29 passed
  PASS  top-layout (4235 s)
  PASS  rev-b-block (19 s), rev-b-masks (51 s)
        LAYERS PASS: 9 of 39 layers differ, none a base layer
  PASS  top-signoff (1320 s)
        SIGNOFF PASS rpb_top: 29 passed
  PASS  rev-b-top-signoff (1228 s)
        SIGNOFF PASS rpb_top_eco: 29 passed
  PASS  top-placed, top-placed-cases, slice-floorplan, top-floorplan
  PASS  scan-shift-slice, scan-shift-top, xcheck-slice, xcheck-top
  PASS  flat-sta (617 s), clock-report (231 s), clock-slew (92 s),
        branch-report (64 s), slice-pin-paths (153 s)
  PASS  rev-b-scan-shift-slice, rev-b-scan-shift-top, rev-b-xcheck-slice,
        rev-b-xcheck-top, rev-b-flat-sta (563 s)
  PASS  handoff (491 s)
  PASS  targets (14 s), rev-b-targets (14 s): 11 passed, 0 failed each
  signoff: 30 passed, 0 open (every miss on the pending list), 0 failed

The 48 stage results that this build shares with run 039's build of
2ae9ac6, which differs from b383775 only in documents, run records,
pictures and pending rows, have the same MD5 (``scripts/stage_md5.sh``):
21 of the slice, 23 of the top and the 4 that run 039 made of revision
B's slice before its ECO stage was stopped.

1. Figures
==========

Each figure below was measured in this run. Run 038 is the second
candidate of 1.3, whose slices failed the clock slew::

  figure                                      run 038          run 040
  slice setup at SS / hold (sign-off)         +16.8 / +2.1     +19.0 / +3.2
  revision B slice setup / hold               +16.3 / +1.8     +19.0 / +3.3
  top setup at SS / hold (sign-off)           +55.7 / +8.0     +59.7 / +8.0
  flat setup at SS, revision A / B            +36.7 / +26.7    +36.9 / +32.2
  flat hold at FF, revision A / B             +2.3 / +2.4      +3.2 / +3.3
  flat boundary hold at FF, A / B             11.2 / 11.2      14.8 / 14.8
  top register skew at SS                     53.6             50.1
  slice clock pins apart, SS / FF             8.2 / 9.5        8.2 / 8.8
  worst clock-net slew at TT, slice / top     67.4 / 59.8      55.5 / 54.7
  slice hold cells                            -                1,842
  top hold cells (ECO stage's)                - (324)          2,828 (169)
  block standard cells                        -                136,217
  power at TT on the workload, A / B          215.19 / 215.39  215.11 / 215.31 mW
  revision B cells added / moved              0 / 0            0 / 0
  revision B layers that differ               9, no base       9, no base

The static IR drop of each level on each rail, as the ``ir`` check of its
sign-off run gives it, is listed below in percent of the 0.7 V supply::

  level                    VDD      VSS
  rpb_slice                0.742    0.754
  rpb_slice, revision B    0.743    0.754
  rpb_top                  0.400    0.400
  rpb_top, revision B      0.400    0.396

Targets add the two levels: 1.142% and 1.154% for revision A, 1.143% and
1.150% for revision B, against 3%.

2. Slice and revision B
=======================

The slice is run 039's, routed with the leaf clock nets on the clock
layers: its worst clock pin at TT is
``u_retry_scheduler.g_record[0].tag_q[1]`` at 55.5 ps. Revision B's ECO
took the same five spares as run 038 (``spare_11_or3_1``,
``spare_14_aoi21_1``, ``spare_14_inv_1``, ``spare_14_and2_1``,
``spare_14_inv_2``) with +28.2 ps on placement estimates, added, moved,
resized and removed no cell, and routed 16 nets in one round of 13.4
minutes with no violation. Sign-off proved 515 outputs and 5,573
registers of revision B's slice equal to its synthesized netlist, and
frozen found no change of ports, pins, pin order or outline.

``make eco-wires``, run on this build after the run, compares the nets
that the ECO stages list as kept but changed with the databases before the
stages::

  rpb_top: WIRES PASS: 80 nets, 2265 shapes before, 0 nets differ
  rpb_slice_rev_b: WIRES FAIL: 54 nets, 1754 shapes before, 6 nets differ
  differs  spare_6_tie_net_1: 73 shapes before, 71 after, 55 gone, 53 new
  differs  spare_13_tie_net_1: 84 shapes before, 73 after, 52 gone, 41 new

The 48 clock nets of revision B's slice are the same shape by shape, but
the tie nets of spare clusters 6, 12, 13 and 15, which the patch does not
use, were routed again, so revision B's metal changes reach 22 nets where
the stage reports 16 rerouted. The stage lists them among the nets not
rerouted whose wires changed (run 038's listed 8). The likely cause,
read from the stage's order and not tried, is that the spare search
connects each tried spare and gives it back to its tie net after
``global_route -start_incremental``, so the incremental router takes those
tie nets as changed and routes them again although their pins end as
before. Clusters 12, 13 and 15 stand on the column between clusters 11
and 14, among the nearest to the patch cells. The pending row
``eco_stage`` carries it.

3. Top
======

The ECO stage added 169 hold cells and routed 338 nets in one round of
11.6 minutes with no violation, as in run 039. The worst slew slack before
and after the stage was 0.8 ps, with no pin over the limit. The top's
hold cells by the ends of their chains (``scripts/hold_paths.tcl``)::

  count  source  load
   1802  port    D
    508  port    macro (slice and SRAM pins)
    300  logic   logic
    194  logic   SI
     24  others
   2828  total

The thinnest input hold of the top's sign-off is ``ctl_wlast[0]`` into
``u_ingress0.port_last_q`` at SS (+19.5 ps) and ``apb_pwdata[9]`` at FF
(+12.9 ps). Top register skew at SS, 50.1 ps, is under the target of about
60 ps, so the pending row ``top_register_skew`` is removed.

4. Flat timing and slice pins
=============================

``build/flat_sta/flat_sta.tsv`` of revision A::

  mode   corner  setup_wns  hold_wns  slice_hold  boundary_setup  boundary_hold
  func   SS      36.9       17.7      17.7        115.3           42.7
  func   FF      256.7      3.2       3.2         289.4           14.8
  shift  SS      696.4      23.9      28.7        4546.1          42.7
  shift  FF      826.9      6.3       6.3         4732.6          16.2

Revision B read setup at SS +32.2 ps and hold at FF +3.3 ps, with the same
boundary figures within 0.1 ps. At the ten worst slice pins the top reads
setup at SS 18.7 to 25.6 ps more carefully than flat timing
(``u_slice3/scan_in[0]``, 93.5 against 116.9 ps), and hold at FF 4.2 to
4.6 ps more carefully (``u_slice0/phy_rd_data[198]``, 8.7 against
13.0 ps).

5. Not checked
==============

``make eco-wires`` is not a step of ``make signoff`` and failed on
revision B's slice (section 2). The hand-off views were collected and
checked by ``make handoff``, but not read by a chip's tools. No gate-level simulation of revision B beyond
sign-off's own ran. The pictures in ``doc/images`` were drawn from this
run's databases after the run.
