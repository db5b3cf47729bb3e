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
