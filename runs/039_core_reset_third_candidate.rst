=======================================================
Run 039: third release candidate of the core reset mend
=======================================================

``make signoff`` at 2ae9ac6 (run 038's candidate with the clock leaf nets
routed on the clock layers) in a clean clone at ``/work/rc4`` with
``build/`` linked to an empty folder and an empty HOME, under ``env -i``,
started at 13:33 while run 038 still signed off its block, and CI of the
same commit ran beside both from 14:28. It is no release run::

  PASS  slice-layout (2017 s)
  PASS  slice-signoff (909 s)
        SIGNOFF PASS rpb_slice: 29 passed; not applicable: frozen, antenna,
        rebuilt, levels, record
  FAIL  rev-b-layout (1929 s)
        Killed (the ECO stage's detailed routing, at 12.8 GB)
        make[1]: *** [eco/rules.mk:166: build/rev_b/rpb_slice/6_eco.odb] Error 1
  PASS  top-layout (5449 s)

The kernel's out-of-memory killer stopped revision B's ECO stage in its
first routing pass, while this run's top routed at 14.6 GB and run 038
signed off revision B's block beside it on the 47 GB machine. The top's
layout was done at 15:40, and the session ended during the top's
sign-off, so the sign-off of the top, flat timing, revision B and the
hand-off were not reached.

1. Slice
========

The slice's routed database equals that of run 037's ``ckdev`` trial (same
MD5 of ``6_route.odb``): the route stage routed 50 clock leaf nets again
on M4 to M6.

==================================  ============  ============
Figure                              Run 038       Run 039
==================================  ============  ============
Setup at SS, hold at FF             +16.8, +2.1   +19.0, +3.2 ps
Clock skew (sign-off)               49.0 ps       45.3 ps
Worst clock-pin slew at TT          67.4 ps       55.5 ps
Static IR drop, VDD / VSS           0.741/0.754%  0.741/0.754%
Power at TT on the workload         47.04 mW      47.02 mW
==================================  ============  ============

The worst clock pin is ``u_retry_scheduler.g_record[0].tag_q[1]``, on the
leaf whose buffer still stands 57 um from its registers.

2. Top
======

The route stage moved 76 of the top's clock nets to M4 to M7, leaves among
them, and detailed routing ended with no violation. The ECO stage added
169 hold cells and routed them in one round of 10.4 minutes with no
violation. On its extracted wires setup at SS was +59.7 ps and hold at FF
+8.0 ps, with no pin over a slew or capacitance limit. ``scripts/clock_slew.tcl``
on the final database gave 54.7 ps at TT as the worst clock-net pin
(``clkbuf_leaf_165_clk_regs/A``) and 40.1 ps as the worst register
(run 038: 59.8 ps at a register). None of these figures is a sign-off
figure.
