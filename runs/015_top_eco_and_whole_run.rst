=====================================================
Run 015: the top's ECO stage and one make signoff
=====================================================

Run 014's build was taken on. The top's chain now runs the cell ECO stage
after the hold stage and finishes from its database (586685d); the slice
and revision B are run 014's, unchanged. ``make signoff`` then ran at
9106676, after the top's slew row was taken off the pending list. The
build folder was run 014's, so make rebuilt only what the new stage
changed: the top's ECO stage, finish, GDS and the revision B block GDS.
Figures below are the tools' own lines.

The slew pin of run 014
=======================

Run 014's top missed the slew limit at one pin, ``_13590_/A1``, by 3.2 ps
at SS. Read on the final database with its SPEF: the net ``_01520_`` is
driven by a scan flop, ``u_err_log.g_hold[0].record_q[27]`` (SDFHx1), and
runs 86 um on M6 to an OA222 of the error log's SRAM data path and to the
next flop's scan input. Its extracted wire holds 23.5 fF, 0.27 fF/um,
where the kit's global-route estimate for M6 is 0.176 fF/um, so the route
stage's repair, with its 20% slew margin, saw the pin well inside the
limit and left it. The net had no other fault: the pin's setup slack is
+528.9 ps.

The fix is at the cause: slew and capacitance are repaired once more on
the extracted wires, by the cell ECO stage in the top's chain, which adds
cells, routes only their nets and checks its own routing.

Top ECO stage
=============

The stage's figures (``reports/6_eco_figures.txt``)::

  when    corner   setup_ps   hold_ps  hold_short
  before  SS           21.9      10.0           0
  before  FF          264.1       7.4           1
  before  limits     1 slew pin,  -3.2 ps
  after   SS           21.9      10.0           0
  after   FF          264.1       8.1           0
  after   limits     0 slew pins, 34.2 ps to spare

  cells_added 13 (12 for slew, 1 for hold), cells_moved 0, cells_removed 0,
  nets_rerouted 21, nets_open 0, route_rounds 1, route_minutes 36.3,
  route_violations 0, antenna_violations 0, run_minutes 39.8

The twelve BUFx2 cells split seven long M6 nets of the error log's hold
records around y = 164 um; the hold cell went to
``u_ingress0.port_last_q`` (7.4 to 17.6 ps at FF in the stage). The top
now holds 26,676 placed cells without taps and fill, 3,048 of them hold
cells. The stage counted 81 "disturbed" nets: the kept clock nets whose
non-default rule it lifts while routing; their shapes were not compared on
the top this time (on the slice in run 014 they were the same shape for
shape).

make signoff
============

The run's steps (``build/signoff-run``)::

  PASS  slice-layout, rev-b-layout, top-layout, rev-b-block
  PASS  slice-signoff (1627 s)
  FAIL  rev-b-slice-signoff (1657 s)     SIGNOFF OPEN, equiv (tool: row)
  FAIL  top-signoff (361 s)              stopped by the kernel, out of memory
  FAIL  rev-b-top-signoff                SIGNOFF OPEN, levels
  PASS  top-placed, top-placed-cases, slice-floorplan, top-floorplan
  PASS  scan-shift-slice, scan-shift-top, xcheck-slice, xcheck-top
  PASS  flat-sta (1096 s), clock-report (454 s)
  PASS  rev-b-scan-shift-slice, rev-b-scan-shift-top, rev-b-xcheck-slice,
        rev-b-xcheck-top, rev-b-flat-sta (1129 s)
  PASS  handoff (1092 s)
  FAIL  targets                          the top's report was missing
  PASS  rev-b-targets
  signoff: 22 passed, 4 failed

This run started both block runs side by side with the own checks. While
both block runs compiled their benches, the machine's 48 GB ran out and
the kernel stopped revision A's run after 361 s (its python at 7.5 GB).
Revision A's block was then run alone at the same commit, with the same
command. ``make signoff`` now runs the two block runs one after the other
(e9b4404).

Slice, revision A::

  SIGNOFF PASS rpb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

with setup +36.8 ps at SS, hold +11.7 ps at FF and 47.2 mW, as in run 014.

Revision B's slice::

  OPEN  equiv        5 of 6 items passed
          error registers: 1 of 5572 registers' next states are undecided: codeword[68]
  SIGNOFF OPEN rpb_slice_eco (not signed off): 28 passed; open: equiv

The equiv item was tried again with version 1.6d and stops at the same
register. Setup +15.1 ps, hold +11.1 ps, 134.61 GB/s on the revision B
workload.

Revision B's block (``signoff/rpb_top_eco.toml``)::

  PASS  electrical   13 of 13 items passed
  PASS  slack        39 of 39 items passed
  PASS  sdc, clocks, constrained, exceptions, drc, lvs, routing, ir, power
  OPEN  levels       0 of 1 items passed
          fail rpb_slice: build/rev_b/signoff_slice/report.json says OPEN
  SIGNOFF OPEN rpb_top_eco (not signed off): 28 passed; open: levels

with setup +29.6 ps, hold +0.25 ps and 215.5 mW. The hold figure is the
functional mode at SS, from ``scan_in[6]`` into ``sched_req_cmd[192]``,
under the scan ports' functional budget (40% of the period, counted from
a reference register that sign-off picks); at FF the worst is +4.4 ps at
``ctl_wdata[532]``. The flow's own constraints give the same path 10 ps,
so the flow does not see the budget as sign-off places it (run 014:
+1.2 ps, the same path class).

Revision A's block, run alone after the kernel stopped it in the whole
run (``signoff run signoff/rpb_top.toml --record``, 9106676)::

  PASS  electrical   13 of 13 items passed
  PASS  slack        39 of 39 items passed
  PASS  exceptions, clocks, constrained, sdc   (2988 to 2998 s)
  PASS  drc          3 of 3 items passed, 3313 s
  PASS  routing      5 of 5 items passed, 3381 s
  PASS  levels       1 of 1 items passed
  SIGNOFF PASS rpb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

with setup +29.6 ps, hold +0.25 ps (the same path as revision B's; at FF
+4.4 ps, at TT +6.1 ps) and 215.4 mW at TT. The run took 57 minutes beside
the last own checks; with the tools' time-out at three times the default
the timing session, which timed out in run 014, was judged.

Targets of revision A (``make check-targets``, run again after the block
run): 8 of 8 passed, among them the IR split (VDD 0.742 + 0.400 = 1.142%,
VSS 1.146%) and the slice's hold margin (11.7 ps).

Flat timing and clocks
======================

Flat timing of both final netlists (``make flat-sta``)::

  mode   corner  setup_wns  hold_wns  hold_viol  slice_hold  boundary_hold
  func   SS      22.0       9.7       0          25.4        51.7
  func   FF      259.7      8.1       0          11.7        13.5
  shift  SS      729.6      11.0      0          33.3        51.7
  shift  FF      834.9      8.1       0          12.0        13.5
  FLAT PASS

and with the revision B slice (``make rev-b-flat-sta``) func SS +18.0 and
+12.2 ps, FF hold +8.1 ps, FLAT PASS.

Clock report (``make clock-report``), flat, ps from ``clk``::

  corner  top registers    mean   u_slice0  u_slice1  u_slice2  u_slice3
  SS      366.9 to 422.9   400.5  408.3     403.9     405.0     428.5
  FF      214.2 to 255.5   238.4  249.5     240.7     241.9     268.5

The tree is run 014's: the top's registers within 55.9 ps at SS, the
slices' sink means 3.4 to 27.9 ps after the top's mean.

Targets of revision B (``make rev-b-targets``): 8 of 8 passed, among them
the IR split (VDD 0.743 + 0.400 = 1.143% of the 3% share, VSS 1.147%) and
the slice's hold margin (11.1 ps, at least 6). ``make handoff`` collected
both revisions (26 files each with their checksums) and passed its block
view checks and the slice GDS comparison.

Figures
=======

=========================  ====================  ====================
Figure                     Run 014 (32a596f)     Run 015 (9106676)
=========================  ====================  ====================
slew over the limit, top   1 pin, 3.2 ps         0
top hold cells             3,047                 3,048
top placed cells           26,663                26,676
setup slack, top, SS       +30.6 ps              +29.6 ps
hold slack, top            +1.2 ps               +0.25 ps
flat hold, FF              +8.1 ps               +8.1 ps
slice verdict              PASS                  PASS
revision B slice           FAIL (equiv)          OPEN (equiv, tool: row)
top verdict                FAIL (slew, time-out) PASS (run alone)
revision B block           FAIL (slew, levels)   OPEN (levels)
targets                    not run               8 of 8, both revisions
make handoff               not run               passed, both revisions
=========================  ====================  ====================

Not done in this run: one ``make signoff`` in which every step passes
with the block runs one after the other (the script as of e9b4404); a
comparison of the 81 lifted-rule clock nets' shapes on the top; release
1.0, which waits for that run and for revision B's equiv.
