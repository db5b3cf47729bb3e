=====================================================
Run 010: whole run of both levels with the timing ECO
=====================================================

Both levels were built from an empty ``build/`` in a clean checkout of main
by ``make signoff``, which the stamps let continue across the commits of
this run: 45a82bf through routing, then the timing ECO stage (61471a7 to
96ad9cf) and the GDS rule (c09a13f). No stage before the ECO changed, so
the stamps kept the routed databases. The slice was signed off at c09a13f.

Slice
=====

Timing ECO on the routed slice
------------------------------

The first whole run (008) missed hold at FF by 5.8 ps at one SRAM data
input. The extracted wires of this run gave the same picture before the
new stage::

  before   setup    38.2 ps  hold    -5.0 ps

The first version of the stage inserted hold buffers and rerouted their
nets incrementally. The detailed router then routed every net again over
the existing wires::

  [INFO DRT-0157] Number of guides:     263097
      Completing 90% with 773117 violations.

It was stopped. The stage now swaps cells on each failing path to a slower
flavour (SLVT, LVT, RVT) for hold or a faster one for setup; the flavours
share outline and pins, so no wire changes. 161 swaps, all LVT to RVT, most
of them the buffers and launching registers in front of the SRAM data and
address inputs::

  eco: place6444 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_R, hold at u_replay_buffer.u_check.u_macro/wd_in[13] -5.0 -> 1.5 ps
  after    setup    38.3 ps  hold     8.0 ps
  swaps    setup 0  hold 161

The first sign-off of that database failed routing with 16,157 Min_Area
faults on M2 and more on M3 to M5, and the note::

  note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The stage had extracted the wires in the session that then saved the
database. It now extracts in a session of its own (e5cf435, 96ad9cf). The
rebuilt slice's views were byte for byte those that the top had already
been built with. The same rebuild showed that the GDS rule depended on the
DEF, a target without a recipe, so make kept the old GDS; it now depends on
the database (c09a13f).

Sign-off of the slice
---------------------

``signoff run signoff/rpb_slice.toml`` at c09a13f: 23 checks pass, among
them routing (0 violations), drc (258 rules), lvs, clocks, ir, coverage,
mutants, rtl and equiv. The only miss of the design is the electrical
check::

  fail slew/func/SS: 17 pins over; worst _33836_/A1 0.3375 ns (at most 0.32), _33804_/A1 0.3372 ns (at most 0.32)
  fail slew/func/FF: 21 pins over; worst _33836_/A1 0.3474 ns (at most 0.32), _33804_/A1 0.347 ns (at most 0.32)

All of them are sinks of net6266, which one BUFx10 drives to 52 OA22 inputs
of the retry scheduler's entry logic over a long routed wire (57 fF); the
driver's output slew is 61 ps. The route stage repairs setup and hold on the
global-route estimate but not slew, and the ECO stage cannot buffer. The
fix belongs to the next pass: ``repair_design`` after global routing, or a
duplicated driver in the scheduler. It is on the pending list. The other
failures were pending rows of run 008 under which nothing failed any more
(rtl, hold, drc, lvs, record): they are removed.

==============================  ==============  ==============
Figure                          Run 008         Run 010
==============================  ==============  ==============
Setup slack, SS                 +39.4 ps        +38.3 ps
Hold slack, FF                  -5.8 ps         +4.1 ps
Cell area (sign-off)            4,311 um2       4,256 um2
Power, TT, workload             47.2 mW         47.2 mW
Static IR drop, VDD / VSS       not run         0.74% / 0.76%
Coverage, lines / branches      99.6% / 97.8%   100% / 98.3%
Mutants, all / control          not run         30 of 30 / 19 of 20
Routing violations              0               0
==============================  ==============  ==============

The worst hold slack at sign-off is at the input ``phy_syn_valid`` with the
port's minimum external delay of 0; the stage's 8.0 ps is over internal
paths and ports with the flow constraints.

Top
===

The top was placed on the placed slice's abstract and built from the clock
tree on with the routed slice's views, which the slice's rebuild above left
byte for byte the same.

Clock tree and routing
----------------------

The tree builder took each slice clock pin as a sink with the insertion
delay of the slice's view and balanced it against the top's registers. The
top's registers came out between 236 and 537 ps at the tree stage, and
hold repair then inserted 7,460 hold buffers (8,658 in the working-tree run
of the previous session)::

  [INFO RSZ-0046] Found 2647 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 7460 hold buffers.

Global routing ended with no overflow (10.5% of the capacity used, M7 0.5%)
at setup +14.9 ps and hold +5.7 ps on the estimate. Detailed routing went
from 13,117 violations at iteration 0 to 0 in eight iterations (about 55
minutes on 8 threads). The timing ECO stage then found::

  before   setup    73.3 ps  hold    -9.0 ps
  after    setup    57.8 ps  hold    -3.5 ps
  swaps    setup 0  hold 342

The endpoint left was ``ctl_wlast[0]`` into ``u_ingress0.port_last_q``,
whose path holds only the port buffer, already RVT.

Sign-off of the top
-------------------

``signoff run signoff/rpb_top.toml`` at c09a13f: 22 checks pass, among them
routing, drc, lvs, macros, power (216 mW with each slice at its own run's
power), mutants (28 of 30, control 20 of 20), coverage (lines 100%,
branches 98.2%) and rtl. Misses::

  fail unread_input: 29 unread inputs not listed under [[allow]] what = "unread_input"
  fail unlisted/func: 113 crossings with no [[crossing]] entry
  fail slew/func/SS: 37 pins over; worst _13304_/Y 0.3875 ns (at most 0.32)
  fail hold/func/FF: -0.001758 ns (at least 0), ctl_wlast[0] to u_ingress0.port_last_q$_DFF_P_/D
  fail slew/func/TT: 68.26 ps (at most 60), u_err_log.g_hold[0].record_q[74]$_DFF_P_/CLK; 8 of 6293 pins over
  fail drop/VDD: 2.8779 % (at most 2), 20.1 mV at ing_cmd[1]$_DFF_P_ (2.943, 166.59)
  fail rpb_slice: build/signoff/rpb_slice/report.json says FAIL

The first two were gaps of the configuration, never run on the top before:
the APB inputs that the interface document leaves unused, and the
crossings of the two toggle handshakes, the reload flag, the reset
synchronisers and the data that they qualify. Both are now listed by
scheme with their reasons (5a718cd). The others are on the
pending list with their figures.

Own checks
----------

``make signoff`` then ran the own checks on the final databases and
netlists: scan shift through every chain of both levels, the four-state
reset simulation of both levels and the clock report passed. The floorplan
check failed on the final databases for reasons of its own: it did not
follow hold buffers along a chain, between a port and its slice pin, or
after the register at a chain's end, and two wire-decoder calls do not work
from Python. With those fixed (2a6f0af) both final databases pass every
floorplan check, and its 21 bad cases are still caught.

Flat timing of both final netlists, with each slice's SPEF read for its
instance, met setup everywhere and missed hold at FF::

  mode   corner  setup_wns  hold_wns  hold_tns  hold_viol  slice_hold  boundary_hold
  func   SS      31.9       -3.8      -3.8      1          8.7         23.7
  func   FF      253.7      -16.9     -3365.2   344        0.9         -1.7

The worst paths run from the top's ``phy_`` inputs through the port buffer
into each slice's port registers. In flat timing those registers are
clocked up to 66 ps after the top's mean register latency, from which the
ports' budgets count, while the top's own sign-off reads the slice's view
and sees them met. The clock report gives the slices' registers -33 to
+22 ps from the top's mean at SS and the four slice pins 45 ps apart.

The targets check missed the IR split (VDD 0.74% + 2.88% = 3.62% against
3%) and the slice's hold margin (4.1 ps against 6 ps); SLVT share (slice
9.1%, top 5.2%), utilization, channels, M7 reservation and SRAM power
passed.

==============================  ==============  ======================
Figure, run 010                 rpb_slice       rpb_top
==============================  ==============  ======================
Setup slack, SS                 +38.3 ps        +57.8 ps
Hold slack, FF                  +4.1 ps         -1.8 ps
Cell area                       4,256 um2       4,524 um2
Macro area                      3,521 um2       71,388 um2
Core                            105.84 x 159.84 463.97 x 233.28 um
Die                             108.0 x 162.0   466.13 x 234.90 um
Utilization                     46.3%           70.3%
Power, TT, workload             47.2 mW         216.0 mW
Static IR drop, VDD             0.74%           2.88%
Router violations               0               0
Flat hold, FF                   inside +0.9 ps  -16.9 ps (344)
==============================  ==============  ======================

With the two entries added, ``signoff run signoff/rpb_top.toml --only
structure,crossings`` on the same final top passed both checks (7 of 7
items each, at 599253d).
