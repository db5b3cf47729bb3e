======================================================================
Run 037: slice input slews, and revision B's patch on the mended slice
======================================================================

Trials after run 036, each in a build folder of its own under
``/var/cache``, from an interactive shell at the thread counts of the
Makefile: the two misses of run 036 read on its databases, two slices
made to carry revision B's patch (``devA`` with the retry scheduler
mapped apart, ``devB`` with NAND3 and NOR3 spares stocked), and the top of
run 036's slice built again with the new slice views (``topdev``).

1. Flat setup at slice 3's scan inputs
======================================

Run 036's flat timing missed setup by 33.5 ps at ``scan_in[37]`` into
``u_slice3/log_syn[20]``. With the input pins in the report, the 388.3 ps
that the flat report gave the slice's HB4 delay cell is two parts: 147.5
ps of wire from the top's ``wire267`` (BUFx16f) to the cell's input, whose
edge arrives with a slew of 445.5 ps, and 240.8 ps in the cell under that
edge. Timed alone under its port driver (BUFx4), the slice gives the same
cell 104.3 ps, with a 16.2 ps edge::

  flat, SS, func
  wire267/Y (BUFx16f_ASAP7_75t_R)                 46.9    926.4
  u_slice3/hold10544/A          slew 445.5       147.5   1073.9
  u_slice3/hold10544/Y (HB4xp67_ASAP7_75t_R)     240.8   1314.7
  u_slice3/scan_in5_port_buffer9958/Y             44.5   1359.3

  slice alone, SS, func
  scan_in[5] (in)               slew 16.2          2.5    844.0
  hold10544/Y (HB4xp67_ASAP7_75t_R)              104.3    948.4

The top's net from ``wire267`` to the slice pin carries 38.6 fF over two
segments of 1.84 and 3.84 kOhm in the top's SPEF. The top timed the pin
through the slice view's scalar setup arc, which the model writes for a
sharp input edge, and read +108.4 ps of slack there.

Of the 2,760 input pins of the slices and their clock buffers in run 036's
top, 284 took an edge slower than 60 ps at SS, 163 slower than 80 ps and
the worst 449.6 ps (``u_slice3/scan_in[5]``), then 414.2 ps
(``scan_in[4]``) and up to 385.5 ps at ``cfg_verify_timeout`` pins. The
scan inputs have the least setup slack of any slice input in the top
(108.4 to 150.6 ps at slice 3).

The slice's views now give each data input a ``max_transition`` of 80 ps
and time its setup arcs with an 80 ps edge (bf6f1bc), so that the top's
repair keeps every net into a slice under the slew that the arcs hold for.
On run 036's slice at SS the 681 inputs' setup arcs gained 16.4 to 31.0
ps (median 25.9 ps); the hold arcs did not change.

2. Revision B's patch
=====================

``devB``: run 036's slice synthesis, with a NAND3 and a NOR3 added to
each spare cluster. The generator's patch of 8 cells took the NAND3 as it
was, and the ECO stage's guard stopped it on placement estimates::

  rev_b_eco_1 on spare_11_nand3_1 (-12.5 ps), rev_b_eco_3 on
  spare_14_aoi21_1 (-64.0 ps), rev_b_eco_5 on spare_14_inv_2 (-64.0 ps),
  rev_b_eco_6 on spare_14_buf_1 (-64.0 ps)

``devA``: the slice's synthesis maps the retry scheduler apart from the
rest as well as the encoder (72fe228). The slice setup at global routing
was +12.0 ps (run 036: +10.3 ps). The generator proved a patch of 5 cells
(an OR3 of ``class_corrected[3:1]``, an AOI21 and an inverter for an AO21,
an AND2 and an inverter) over 6,519 sinks and 6,605 cut points. Its ECO
stage then went through four versions:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - ECO stage
     - Placement estimate
     - Routed
   * - as in run 036
     - stopped: patch net ``class_corrected[2]`` not found
     - -
   * - nets found by their escaped names
     - -0.5 ps
     - -
   * - inverter beside its AOI21
     - +18.3 ps
     - -0.9 ps
   * - each cell tried in its three nearest clusters for setup slack
       (a8fc64b)
     - +28.2 ps
     - +9.4 ps

The database keeps a bus bit's brackets escaped, which no earlier patch
net had. At the pins' mean the AOI21 and its inverter sat in cluster 13 at
y = 98.7 um, between the class registers at y = 54 to 63 um and the AOI21's
critical input, ``_29563_`` (OA211) at y = 114.1 um, whose loads sit at
y = 126 to 153 um. The search moved the pair to cluster 14 at y = 120.8 um,
beside that input, and the OR3, whose inputs are registers, drives the long
wire. Routed, the stage ends with the slice's own worst path (+9.4 ps at
SS), hold at FF +1.8 ps, 0 cells added, moved, resized or removed, 16 nets
routed again in one round of 14.1 minutes with 0 violations.

3. The top on the new slice views
=================================

``topdev``: run 036's slice with the new views, and the top built again
from its abstract. The slew limit at the slice inputs took the top's
buffers at placement from 5,724 to 6,495 (cell area 4,241.1 to 4,299.0
um2), and setup at placement from -10.8 to +27.0 ps. At the hold stage the
worst edge at a slice input was 81.7 ps at SS (``u_slice1/ing_data[155]``,
on estimates before the ECO stage's slew repair), and the scan inputs took
at most 49.6 ps. The ECO stage added 119 hold cells, and its first round
stopped on a pin without an access point (DRT-1231, an SE pin of
``u_apb_regs``); three more rounds left 72 violations, 67 of them at the
hold cells' wires under the south edge of slices 0 and 3, beside their
``phy_rd_data`` pins, and the stage failed. A retry with 64 passes a round
was stopped by the kernel for want of memory while run 038 routed. Run
038's top, on its own slice, routed its ECO stage's 324 cells in one round
with no violation, so the cause was not pinned down (pending row
``eco_stage``).

4. Clock leaves on the clock layers
===================================

``ckdev``: run 038's slice from its tree, with the route stage moving leaf
clock nets to the clock layers as well (2ae9ac6). It moved 50 of 498 leaf
nets, among them the four record leaves (55.3 to 91.2 um of guides below
M4 before, 13.7 to 23.9 um after), detailed routing ended with no
violation, and after the hold stage setup at SS was +14.3 ps and hold at
FF +3.2 ps (run 038: +9.4 and +2.1 ps). ``scripts/clock_slew.tcl`` gave
55.5 ps at TT as the worst register clock pin
(``u_retry_scheduler.g_record[0].tag_q[1]``).
