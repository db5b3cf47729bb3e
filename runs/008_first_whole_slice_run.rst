==================================================
Run 008: first whole sign-off run of the slice
==================================================

The slice was built from a clean checkout of 30b49a1 by ``make signoff``
through scan stitching, clock tree, routing and finish, and signed off.
Global routing ended with no overflow, and detailed routing with no
violation after four iterations.

The sign-off run gave 23 checks passed and these misses::

  rtl      registers: 11 of 5317 registers' next states differ from the RTL
  slack    hold/func/FF: -0.005786 ns, codeword[286] to u_check wd_in[30], 1 of 11577
  drc, lvs files.gds: there is no file build/rpb_slice/7_final.gds
  record   runs/signoff.csv has no row for rpb_slice

The rtl miss came from the entry table's flops, which synthesis named
``state_q[bit][entry]``. The table now has one register per entry in a
generate loop and synthesis keeps the RTL's state encodings (e9b297d,
8ce767b). The GDS step used an output name that KLayout could not type; it
was fixed in the Makefile after that make had read it. A run of the same
flow in a working tree (commit a269bc7) passed drc and lvs, and failed clock
slew at 4 pins (74 ps at TT against 60) before each SRAM clock pin got its
own buffer, which the clean run then passed.

==============================  ==========
Figure                          Run 008
==============================  ==========
Setup slack                     +39.4 ps
Hold slack (FF)                 -5.8 ps
Cell area                       4,311 um2
Power                           47.2 mW
Coverage lines / branches       99.6% / 97.8%
==============================  ==========

The top's clock tree (setup +13.2 ps, hold +3.8 ps, 8,658 hold buffers)
and global routing (no overflow) were built in the working tree; its
detailed routing and sign-off were stopped unfinished, so no top figure is
signed off and flat timing was not run.
