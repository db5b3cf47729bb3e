===========================================
Run 001: first placement of rpb_slice
===========================================

The slice was taken from RTL through synthesis, floorplan and placement with
``make slice-place`` (4 OpenROAD threads). Timing is at SS with placement
parasitics, ideal clocks, 5% derates (10% on the SRAMs) and 28 ps of setup
uncertainty.

Findings before this run
========================

Two earlier trial runs of the same flow decided changes to the RTL and the
synthesis script.

* Yosys turned the decoder's constant column table into a ROM and pulled the
  ``phy_syn`` port register behind it, so ``phy_syn`` passed 8 logic levels
  before the first flop and the register lost the name that equivalence uses.
  The decoder now compares each syndrome with the columns directly, and
  synthesis runs with ``-nordff``.
* The synchronous reset input drove the reset logic of every flop. Its fan-out
  was the worst path, at +76 ps. The slice now registers ``rst_n`` once at the
  boundary, and that path left the worst list.

Result
======

The figures of this run are given below.

================================  ==============
Figure                            Value
================================  ==============
Cells at synthesis                22,537
Logic cells (as sign-off counts)  20,699
Placed standard-cell area         4,008 um2
Utilization                       44.5%
SLVT share of placed cells        11.5%
Setup WNS / TNS                   +123.3 ps / 0
Hold WNS                          +20.1 ps
================================  ==============

The worst path ran from the replay queue's read pointer
(``u_retry_scheduler.read_ptr_q[0]``) through a buffer tree of fan-out 84 and
a multiplexer tree to ``head_tag_q``, 10 cells and 771 ps. A pre-decoded
pointer would save about 150 ps if the clock tree takes the margin.

Not checked: clock tree, routing and hold repair. The 5,581 TIELO cells hold
the scan inputs of unstitched flops and inflate the placed cell count.
