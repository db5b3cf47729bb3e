========================================================
Run 038: second release candidate of the core reset mend
========================================================

``make signoff`` at a8fc64b (run 036's candidate with the slice views'
input slew, the retry scheduler mapped apart and revision B's ECO stage
of run 037) in a clean clone at ``/work/rc3`` with ``build/`` linked to an
empty folder and an empty HOME, under ``env -i``, started at 11:57.
Revision B's ECO applied and was proved, but both slices failed sign-off
on the clock slew of four leaves, so the candidate is not a release::

  PASS  slice-layout
  FAIL  slice-signoff (613 s)
        SIGNOFF FAIL rpb_slice: 28 passed; failed: clocks
        fail slew/func/TT: 67.402 ps (at most 60),
        u_retry_scheduler.g_record[3].tag_q[4]$_DFF_P_/CLK; 28 of 5573 pins over
  PASS  rev-b-layout (1559 s)
  FAIL  rev-b-slice-signoff (913 s)
        SIGNOFF FAIL rpb_slice_eco: 28 passed; failed: clocks
        fail slew/func/TT: 66.102 ps (at most 60), 28 of 5573 pins over
  PASS  top-layout (4723 s)
  PASS  rev-b-block (23 s), rev-b-masks (62 s)
        LAYERS PASS: 9 of 39 layers differ, none a base layer
  FAIL  top-signoff (1953 s)
        SIGNOFF FAIL rpb_top: 28 passed; failed: levels
        fail rpb_slice: build/signoff/rpb_slice/report.json says FAIL
  PASS  scan-shift-slice, scan-shift-top, xcheck-slice, xcheck-top
  PASS  flat-sta (803 s), clock-report (451 s), branch-report (53 s),
        slice-pin-paths
  FAIL  clock-slew (150 s)
        rpb_slice 67.4 ps, rpb_top 59.8 ps at TT (at most 60)
  FAIL  rev-b-top-signoff (2299 s)
        SIGNOFF FAIL rpb_top_eco: 28 passed; failed: levels
  PASS  rev-b-scan-shift-slice, rev-b-scan-shift-top, rev-b-xcheck-slice,
        rev-b-xcheck-top, rev-b-flat-sta (996 s)
  PASS  handoff (679 s)
  FAIL  targets: 10 passed, 1 failed
        FAIL clock_net_slew: worst clock-net pin at TT: rpb_slice 67.4 ps,
        rpb_top 59.8 ps, at most 60 ps
        PASS ir_split: VDD 0.742 + 0.400 = 1.142%; VSS 0.754 + 0.412 = 1.166%
        PASS hold_margin: boundary hold in flat timing func SS 45.1, func FF
        11.2, shift SS 54.7, shift FF 21.3 ps, at least 6 ps
        PASS slice_clock_pins: spread SS 8.2, FF 9.5 ps, at most 11 ps
        PASS slvt_slice 15.3%, slvt_top 3.7%, utilization 47.6%,
        channels 11.448 um, m7_reservation, macro_power, slice_pin_slew


1. Slice
========

The slice's stage results equal those of run 037's ``devA`` build (same
MD5 of ``6_hold.odb``), made from an interactive shell.

==================================  ============  ============
Figure                              Run 036       Run 038
==================================  ============  ============
Setup at SS, hold at FF             +11.1, +3.7   +16.8, +2.1 ps
Clock skew (sign-off)               27.2 ps       49.0 ps
Worst clock-pin slew at TT          41.1 ps       67.4 ps
Static IR drop, VDD / VSS           0.741/0.754%  0.741/0.754%
Power at TT on the workload         47.02 mW      47.04 mW
Cells at synthesis                  -             22,452
==================================  ============  ============

The 28 registers over the slew limit are the seven ``tag_q`` registers of
each of the retry scheduler's four record clocks. The tree builder put the
leaf buffer of each record clock's second branch 57 um from its registers
(``clkbuf_3_5__f_u_retry_scheduler.g_record[3].slot_clk`` at y = 79.4 um,
its registers at y = 135 to 140 um), and the router took that leaf mostly
on M3 (one segment of 1.65 kOhm, 12.2 fF in all), while the route stage
moved only nets above the leaves to the clock layers. Run 037 routed the
slice again from this run's tree with leaf nets moved as well (2ae9ac6):
50 leaf nets went to M4 to M6, and the worst register took 55.5 ps at TT.

2. Revision B
=============

Revision B's synthesis gave the patch of 5 cells that run 037 proved, and
the ECO stage put it on spares of clusters 11 and 14, with +28.2 ps of
setup slack on placement estimates. It added, moved, resized and removed
no cell, routed 16 nets again in one round of 14.6 minutes with no
violation, and left setup at SS at +9.4 ps and hold at FF at +1.8 ps on
its extracted wires. Sign-off of ``rpb_slice_eco`` passed equiv (6 of 6),
frozen (7 of 7), lvs, drc and every other check but the clock slew that it
shares with revision A (66.1 ps at TT). Static IR drop 0.743% on VDD and
0.754% on VSS (5.20 and 5.28 mV).

::

  rev_b_eco_1  OR3x1    spare_11_or3_1    (60.43, 53.59)   +28.2 ps
  rev_b_eco_2  AOI21x1  spare_14_aoi21_1  (55.57, 120.83)  +28.2 ps
  rev_b_eco_3  INVx1    spare_14_inv_1    (55.24, 120.83)  +28.2 ps
  rev_b_eco_4  AND2x2   spare_14_and2_1   (56.05, 120.56)  +228.7 ps
  rev_b_eco_5  INVx2    spare_14_inv_2    (55.57, 121.36)  +228.7 ps

3. Top
======

The top passed every check of its own sign-off, and failed ``levels``
only because the slice's run failed. The slice views' inputs now carry a
``max_transition`` of 80 ps, and the top's repair added buffers for it:
6,495 buffers at placement against 5,724 in run 036's top (run 037's
``topdev``). The ECO stage added 324 hold cells and routed them in one
round of 11.8 minutes with no violation.

==================================  ==============  ==============
Figure                              Run 036         Run 038
==================================  ==============  ==============
Setup at SS, hold                   +40.4, +8.2 ps  +55.7, +8.0 ps
Static IR drop, VDD / VSS           0.400/0.391%    0.400/0.411%
Worst clock-net pin at TT           57.4 ps         59.8 ps
Power at TT on the workload         215.08 mW       215.19 mW
==================================  ==============  ==============

The top's worst clock-net pin, ``u_err_log.g_hold[1].record_q[18]`` at
59.8 ps, lies 0.2 ps under the limit.

4. Flat timing
==============

==================================  ==============  ==============
Flat timing (revision A)            Run 036         Run 038
==================================  ==============  ==============
Setup at SS (func)                  -33.5 ps        +36.7 ps
Setup through the slice boundary    -33.5 ps        +100.7 ps
Hold at FF (func)                   +3.7 ps         +2.3 ps
Boundary hold at FF                 11.0 ps         11.2 ps
Shift mode, setup / hold at FF      -               +836.2 / +5.3 ps
==================================  ==============  ==============

No input of a slice took an edge slower than 73.0 ps at SS
(``u_slice1/ing_data[149]``), under the views' 80 ps. At the
ten worst slice pins for setup at SS the top now reads 18.7 to 25.5 ps
less slack than flat timing (``u_slice3/scan_in[0]``, 77.7 against 100.9
ps), where run 036's top read ``u_slice3/scan_in[5]`` 142.2 ps more
hopefully.

Revision B's flat timing passed as well: setup at SS +26.7 ps, hold at FF
+2.4 ps, boundary hold 11.2 ps. Its block passed every check of its own
sign-off but ``levels``, with setup at SS +55.7 ps, hold +8.0 ps, power
at TT 215.39 mW and a static IR drop of 0.400% on VDD and 0.407% on VSS
(2.80 and 2.85 mV).
