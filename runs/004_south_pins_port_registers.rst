==============================================================
Run 004: south pins clear of the top straps, sched_ registers
==============================================================

Both levels were rebuilt through placement after three changes. The slice's
south pins leave the columns of the top's M5 straps free, the top runs the
flow library's synthesis and placement scripts, and every ``sched_`` output
of the top has a flop of its own beside its pin.

South pins and top straps
=========================

The top's M5 straps repeat every 5.616 um, 21 times per slice pitch of
117.936 um, so every slice sees a VDD and VSS pair from 2.748 to 3.060 um
(+ 5.616 n) from its west edge. With the south pins spread evenly over the
slice, the floorplan check of run 003 counted 1,320 crossings of a strap with
the straight route from a top pin to the slice pin above it::

    FAIL south_routes: 2540 south pins (3 s)
        VDD on M5 at x 459.864 crosses the route of phy_rd_data[1005]
        and 1300 more

The slice now places no south pin whose route, with its half width and
spacing, would touch a pair. That takes 8 of every 117 M5 tracks, and the
635 south pins still stand at least 3 tracks (0.144 um) apart. The strap
grid of the top is unchanged, so the IR-drop figures stand as they were.

Scheduler port registers
========================

Yosys merged ``sched_syn_done_valid[c]`` and ``sched_ver_done_valid[c]`` with
the ingress registers of the same slice events, so 8 of the 408 ``sched_``
outputs came from a flop with 5 or 6 loads, up to 192 um from its pin. The
other registers had no load but their pin, yet nothing held them at the edge,
and 318 of them stood more than 5 um from it (up to 82 um). The four slice
reset copies were merged into one flop as well. The top's
synthesis now keeps both flops of each such group, the throttle register has
moved from the ingress to the top's port registers, and placement moves
every ``sched_`` register with its inverter to the core edge beside its pin
after global placement. The floorplan check measures the distance.

Ties before or after global placement
=====================================

The top copies its ties after global placement, because the tied inputs of
the log SRAM drew their ties into its keep-out. Doing the same in the slice,
whose SRAMs take no tied input, moved its worst slack from +120.9 ps to
+74.5 ps with the same netlist and pins, so the order is a setting of the
level and the slice keeps its ties before global placement.

Result
======

The figures before and after the changes are listed below.

==============================  ==========  ==========  ==========  ==========
Figure                          Slice 002   Slice 004   Top 003     Top 004
==============================  ==========  ==========  ==========  ==========
Setup WNS / TNS (ps)            +85.5 / 0   +120.9 / 0  +45.4 / 0   +85.1 / 0
Hold WNS (ps)                   +20.0       +20.0       +19.8       +19.9
Utilization                     44.5%       44.5%       69.8%       69.9%
Flops                           5,573       5,573       6,286       6,297
South route crossings           n/a         n/a         1,320       0
``sched_`` register to pin      n/a         n/a         192 um      2.7 um
==============================  ==========  ==========  ==========  ==========

The slice netlist is unchanged. Its worst path runs from ``skid_read_q[1]``
to ``u_replay_buffer.state_q[1][26]``. The top's worst path is now the
increment of the failed-burst counter of channel 1 (``failed_count[32]`` to
``failed_count[51]``, 11 cells deep), and the worst ``sched_`` output keeps
246.8 ps. Both floorplan checks pass, all 21 bad cases are caught, and the
early sign-off of each level is PARTIAL with every check it ran passing.

Nothing was routed, so the straight south routes are shown by geometry, not
by the router. IR drop was not run.
