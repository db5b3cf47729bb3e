=========================================
Run 003: first placement of rpb_top
=========================================

The top was placed with the slice abstract (LEF and one Liberty per corner,
each written in a session of its own from an SDC without a driving cell) from
run 002's database, at SS with ideal clocks.

Abstract of an unbuilt tree
===========================

On the pre-tree slice, ``write_timing_model`` wrote about 3.4 ns of clock
path into the output arcs, because the clock gates drive their registers
unbuffered. A top with ideal clocks subtracted it, and slice outputs arrived at
-3.2 ns. The abstract script now leaves those arcs out while the slice has no
tree; the switch is turned once the slice's tree is built.

Result
======

================================  ==========
Figure                            Value
================================  ==========
Die                               466.128 x 234.900 um
Channels between slices           9.936 um
Top logic cells at synthesis      17,011
Utilization (slices as macros)    69.8%
Setup WNS / TNS                   +45.4 ps / 0
Hold WNS                          +19.8 ps
================================  ==========

The worst path is the core reset synchronizer to ``ctl_wready[0]`` (443.6 ps
against 489 ps): one synchronizer output gates all four ready outputs across
about 400 um. The next is ``u_ingress3.syn_done_q`` to
``sched_syn_done_valid[3]`` (+53 ps); that flop also feeds the in-flight count,
so it is not placed beside its pin as review finding R10 asks.

The floorplan check failed one rule: the top's M5 straps, at a pitch of
5.616 um, cross 1,320 of the straight south routes between top pins and slice
pins. The slice's south pin row has to leave the strap columns free.

The top logic is 17,011 cells against the estimate of 14,000 (21% over). Of
them 6,286 are flops; the design is neither padded nor cut.
