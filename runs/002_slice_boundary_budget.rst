==============================================
Run 002: slice north ports closed at 60%
==============================================

Run 001 closed the slice's north ports (``ing_``, ``sch_``, ``evt_``,
``log_``, ``cfg_``) with an external delay of 40% of the period. The
specification gives each side of the slice boundary 40% of the period, so the
outside of the slice (the top's 40% and the wire) takes 60%, and the external
delay is now 565 ps in both SDC files and in the slice's sign-off
configuration.

The figures before and after are given below.

==================  =========  =========
Figure              Run 001    Run 002
==================  =========  =========
North port delay    376 ps     565 ps
Setup WNS           +123.3 ps  +85.5 ps
Setup TNS           0          0
Hold WNS            +20.1 ps   +20.0 ps
==================  =========  =========

The worst path is now internal: ``skid_read_q[1]`` through a buffer tree of
four stages (fan-out 94 in all) into the encoder's XOR tree and the codeword
register, 800.6 ps against 886.1 ps required. The port paths keep more than
100 ps.
