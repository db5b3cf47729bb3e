=====================================================================
Run 030: flat setup, the slice pins' edge and the split feeds, on a trial top
=====================================================================

The review of 1ba0dc9 asked for four readings before release 1.2's next
release run: where flat setup at SS lost its margin (run 028: +1.8 ps,
revision B +0.1 ps, against +26.4 / +25.0 ps in release 1.1), the edge at
the slice clock pins once the fine balance of run 029 moved the last
branch buffers up to 30 um away, the clock slew on the parent net of a
split leaf, and why run 028's top differed from run 027's after the tree
stage. This record gives what was read, the fixes, and a trial top built
from the tree stage on with them (``build/`` on run 028's slice, which
the release run rebuilt byte for byte; the top's stages up to scan
stitching are also byte for byte the release run's).

1. Flat setup at SS
===================

Read on run 028's netlists (``make flat-sta`` reports, ``func_SS.setup.rpt``
of both revisions, and each level's own sign-off reports). The ten worst
flat setup endpoints at SS::

  slack  start                              end
    1.8  ctl_wlast[1] (top input port)      u_ingress1.ready_q$_SDFF_PN0_          (revision B +0.1)
    9.2  ctl_wlast[1] (top input port)      u_ingress1.burst_open_q$_SDFF_PN0_     (revision B +7.5)
   41.8  u_sliceN/replay_beat_first$_SDFF_PN0_  u_sliceN/dfi_wrdata[123]$_DFF_P_, N = 0..3
   41.8  u_sliceN/replay_beat_first$_SDFF_PN0_  u_sliceN/dfi_wrdata[131]$_DFF_P_, N = 0..3

- The two worst are top input port paths, not slice paths. The same path
  reads +27.0 ps in the top's own sign-off (``timing/func/SS``). The whole
  difference, 25.2 ps, is in the launch: the port budget counts from the
  clock arrival at a reference register, the register nearest the mean
  arrival (the SDC's ``at_mean_arrival``). The top's sign-off times each
  slice as a block and takes the mean of the top's own 6,173 registers:
  ``u_ingress3.middle_data_q[97]``, 451.9 ps late at SS. Flat timing took
  the mean of all 28,487 sinks, the slices' 22,312 registers among them,
  which sit 24 to 36 ps after the top's at SS (``make clock-report``, flat
  table: top 423.3 ps, slices 447.1 to 459.3 ps), and its register lay
  477.1 ps late. Every top port path thereby lost 25.2 ps in flat timing
  alone (outputs gained it).
- The slice paths agree exactly: ``replay_beat_first`` to
  ``dfi_wrdata[123]`` reads 41.8 ps flat and 41.8 ps in the slice's own
  sign-off; revision B 42.1 ps flat. The common clock path is credited, so
  the edge at the slice pin, the slice's insertion delay and the derate
  on the part not shared do not move them. The slice's own worst,
  +11.5 ps, is its input ``ing_data[49]`` to ``in_data_q[49]`` on its
  port budget; flat, that path runs from the top's ``ing_data`` register
  and keeps 92.0 ps (the boundary setup column).
- Release 1.1's slices sat 1.4 to 11.5 ps after the top's registers, so
  the two reference registers lay close, and flat setup read +26.4 ps.

Fix (``scripts/flat_sta.tcl``): flat timing reads the SDC twice, the
second time with ``port_reference_pins`` (the SDC's own hook, which the
flow's stages use for their corner's register) set to the register that
the top's sign-off takes: the nearest to the mean arrival of the top's
own registers, SRAMs and slices left out, first by name on a tie. The
log names it and its distance from the all-sinks register. On run 028's
netlists at SS::

  flat_sta: port budgets of clk count from u_ingress3.middle_data_q[97]$_DFF_P_/CLK, -23.6 ps from the register nearest the mean of every sink
  func   SS   setup     27.0 ps  ...  hold     14.2 ps  ...  slice hold 14.2 ps
  FLAT PASS func SS

The port contract of the block stays the top's: the hand-off views and
the integration notes count every budget from the mean arrival at the
top's registers. The slices' lateness itself (24 to 36 ps at SS on the
routed wires, where the tree stage aims at 15 ps) is listed below as a
weakness; it costs no path here (boundary setup 92.0 ps) and gives the
boundary hold at FF from the slices' side its margin.

A bad case, ``reference_clock_unknown`` (``tests/cases/sta``), names a
clock that the SDC lacks and must fail.

2. The edge at the slice clock pins
===================================

The slice's constraints drive its clock port, like every input, with the
port driver cell (``BUFx4_ASAP7_75t_R``), which gives the port 24.9 ps of
slew at TT, 37.1 ps at SS and 18.2 ps at FF (the slice's sign-off reports
and ``make clock-slew``). On run 029's trial top, whose last branch
buffers of slices 1 and 2 stood 29.1 and 30.0 um from their pins, the
pins saw (``make clock-slew`` on that build)::

  corner  u_slice0  u_slice1  u_slice2  u_slice3  slice port
  TT      12.4      25.9      26.5      13.8      24.9
  SS      17.2      32.5      33.4      18.5      37.1
  FF      10.1      22.9      23.6      11.0      18.2

so slices 1 and 2 took a slower edge than the slice is signed off with, at
TT and FF.

Fix (``flow/rpb_top/clock.tcl``, "Fine balance of the slices"): the last
buffer stays beside the pin, and the buffer ahead of it moves north into
the band, which lengthens the two stages on either side of it, no
further than leaves each at most ``clock_branch_step`` (60 um) long. The
branches that cannot move (slices 0 and 3, whose stages are already
61.7 um) set the aim, and a branch that overshoots moves back. Tree stage
of the trial::

  clock: u_slice0 can move the buffer ahead of its last up to 0.0 um
  clock: u_slice1 can move the buffer ahead of its last up to 30.0 um
  clock: slices within 15.8 ps of each other, aim +9.9 ps, buffers ahead of the last moved 0.0 0.0 0.0 0.0 um
  clock: slices within 5.5 ps of each other, aim +9.9 ps, buffers ahead of the last moved 0.0 29.1 30.0 0.0 um
  clock: slices within 2.1 ps of each other, aim +9.9 ps, buffers ahead of the last moved 0.0 23.6 25.9 0.0 um

New target ``slice_pin_slew`` (``make clock-slew`` and ``make
check-targets``): each slice pin's slew, the worst of rise and fall, early
and late, within the slice port's at TT, SS and FF. Run 029's tables are
its bad case (``tests/cases/targets/clock_slew``).

3. The split leaves' parent net
===============================

Run 029 drove each copy of a split leaf buffer from the leaf buffer's
input net. ``clknet_5_13__leaf_clk_regs`` carried two copies of
``clkbuf_leaf_143_clk_regs`` on either side of a log SRAM: 16 loads, 17.6
fF of wire against 9.7 and 11.4 fF on its neighbours, driver slew 27.6 ps,
and 70.6 to 79.0 ps at every load pin at TT.

Fix (``split_feed`` in ``flow/rpb_top/clock.tcl``): where the leaf
buffer's input net is driven by a buffer, each copy gets its own buffer of
that cell, placed beside it and fed from its input, so the copy keeps its
number of stages and its long wire is a net with one load; behind a clock
gate or a port the copy stays as before. The trial's tree stage fed all 12
copies this way.

New target ``clock_net_slew``: every pin of both levels' clock networks
(drivers, buffer and gate inputs, sinks) within 60 ps at TT, where
sign-off counts register and macro clock pins alone. Run 029's table is
its bad case (79.0 ps).

A first trial at 31eb83f named each feed's net as its buffer. A SPEF
names nets and instances in one map, so its extraction left 24 drivers
unannotated, and flat timing and ``make clock-slew`` stopped on them
("24 drivers with loads have no parasitics"). The nets are named apart
since (6428b52). The first start of the release run at 31eb83f was
stopped for it in the top's ECO stage, after its slice and revision B's
slice had passed their sign-off runs; the release run (run 031) started
again at 6428b52.

4. Why a trial does not predict the release run
===============================================

The release run's top databases against the trial's, MD5 of each stage,
both at the commit released::

  stage            trial          release        probe (env -i)
  4_scan.odb       e0e79e1c7ad3   e0e79e1c7ad3   (same input)
  5_cts_tree.odb   c6aa7e2b824d   c6aa7e2b824d   c6aa7e2b824d
  5_cts.odb        1d204bb74b7c   0b9a5723f3d7   0b9a5723f3d7

They part in the tree stage's second half (timing repair, hold repair,
legalization and ``optimize_mirroring`` after the tree is saved). The
first pair, at 31eb83f, differed in two cells alone: DEFs written from
both were equal but for the orientations of ``u_slice1_clock_buffer_1``
and ``_2`` (FN and N in the trial, N and FN in the release run), which
sit on one vertical line of slice 1's branch, where flipping either gives
the same wire length. Every later stage differs from there.

The cause is the process environment. The tree stage was run twice more
from the same scan database, outside make, in scratch folders: once with
the release run's environment (``env -i`` with HOME, PATH, FLOW_HOME,
PYTHON_EXE, PDK_ROOT and PDK) and once with the interactive shell's, in
which the trial had run. At 31eb83f the first gave the release run's
first start's database byte for byte and the second the trial's; at
6428b52 the ``env -i`` run again gave the release run's (the probe in
the table). ``optimize_mirroring`` alone, run four
times on one database in both environments, gave one result, so the
difference arises in the steps before it in the same process (timing and
hold repair and legalization after the tree is saved). How the
environment reaches them was not traced; a heap laid out differently,
with some step visiting objects in address order, would do it, as scan
stitching did before run 017. Run 027 (a trial from the interactive
shell) and run 028 (a release run under ``env -i``) differed from the
same stage on, which fits; their databases were not kept. A trial predicts the release run
only in the release run's environment; the flow does not yet pin the
environment of its tool runs (listed as open). The two tops at 6428b52
part widely from there: 3,002 hold cells in the trial against 2,361 in
run 031, flat hold at FF -3.8 ps in slices 0 and 3 against -2.5 ps in
slice 3 (record 031).

Trial top at 6428b52
====================

The top from the tree stage on, on run 028's slice, in the interactive
shell (so from 5_cts on it is not the release run's top, section 4), with
``make clock-slew``, ``make clock-report``, ``make branch-report`` and
flat timing of both revisions (revision B's slice from run 028).

Hold stage (``reports/6_hold_branches.txt``): on the extracted wires the
slice pins came 19.2 ps apart at SS (slices 1 and 2, whose trimmed
branches have 25 um stages, 15 to 19 ps before slices 0 and 3, whose
stages are 61 um on M4); four flavour swaps brought them to 8.6 ps at FF.

Routed top::

  branches: SS, slice clock pins at 204.4 to 212.5 ps on the extracted wires (spread 8.1 ps)
  branches: FF, slice clock pins at 124.2 to 132.7 ps on the extracted wires (spread 8.5 ps)
  PASS clock_net_slew: worst clock-net pin at TT: rpb_slice 54.7 ps at clkbuf_leaf_56_clk_regs/A (stage); rpb_top 56.4 ps at clkbuf_leaf_145_clk_regs/A (stage), at most 60 ps
  PASS slice_pin_slew: slice clock pins' slew TT 12.2 to 12.6 ps (port 24.9), SS 17.0 to 17.3 ps (port 37.1), FF 9.9 to 11.0 ps (port 18.2)

Flat timing (``make flat-sta``), revision A, and revision B's slice in
the same top::

  mode   corner  setup_wns  hold_wns  hold_viol  slice_hold  boundary_setup  boundary_hold
  func   SS      26.8       14.4      0          14.4        97.7            33.4
  func   FF      251.3      -3.8      169        2.4         265.1           9.3
  shift  SS      734.0      28.6      0          29.2        4543.2          57.1
  shift  FF      840.1      6.5       0          8.4         4706.1          17.8
  revision B: func SS setup 26.8, func FF hold -4.1 at 190 endpoints, boundary hold 9.5

Flat setup is back: +26.8 ps on both revisions, on the same port path, 
which the top's own ECO stage reads at +27.8 ps. Flat hold at FF now
fails, on a kind of path that the old reference hid: top input ports
``phy_rd_data`` through their port buffer and the slice's input buffer
to ``u_comparator.port_data_q`` in slices 0 and 3::

  phy_rd_data[217] to u_slice0/u_comparator.port_data_q[217]
    launch: reference register 237.2 ps (early), input delay 0
    data:   port buffer 14.3, u_slice0/hold9465 43.4, input buffer 17.2 -> 312.9 ps
    capture: 302.6 ps (late) + 8.0 uncertainty + 6.1 hold -> 316.7 ps
    slack -3.8 ps

The top's ECO stage reads the same ports at the slice pins, through the
slice's view, at +7.7 ps (``u_slice3/phy_rd_data[211]``; flat -3.3 ps on
that bit), so the view-based timing is 11 ps more hopeful here than flat
timing. Under the old reference, 12.9 ps later at FF, these paths kept
about +9 ps and were not among the ten worst. The cause is the slices'
place in the tree: slices 0 and 3 reach their registers 21.0 and 20.6 ps
after the top's at FF (slices 1 and 2: 12.1 and 12.2 ps), where the tree
stage aims within 15 ps on its estimate (+9.9 ps for slices 0 and 3) and
the routed wires add 8 to 16 ps; an input that changes at the top's mean
arrival, as the block's port contract allows, then meets a slice register
that is clocked later than the slice's own budgets assume (its input
budgets count from the slice's mean arrival). Not fixed in this run; see
"Open".

Cells: the ECO stage added 1 hold cell (run 028: 5). The top holds 3,002
hold cells (run 028: 2,486): 2,391 between a top input port and its
register (1,838), 190 before a scan input, 371 between logic cells. The
difference arose at the route stage's hold repair (3,001 against 2,481
after it; 1,586 against 1,585 after the tree stage), whose two rounds
found 469 and 937 endpoints (run 028: 240 and 653) with the port budgets
counted from other reference registers; the top registers at SS spread
over 388.5 to 454.3 ps (run 028: 399.8 to 453.6), the earliest now 11.3
ps earlier. Top standard cells 27,196, 26,689 without spares (run 028:
26,664, 26,157). Why the route stage's hold repair took 520 more cells
was not read further in this run.

Before and after
================

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 028 (release run)
     - Run 029 (trial)
     - Run 030 (trial)
   * - Flat func setup at SS, revision A / B
     - +1.8 / +0.1 ps (all-sinks reference)
     - +1.7 ps / not run
     - +26.8 / +26.8 ps (top's reference)
   * - Flat func hold at FF, revision A / B
     - +2.4 / +2.2 ps (all-sinks reference)
     - +1.4 ps / not run
     - -3.8 / -4.1 ps (top's reference; ``phy_rd_data`` into slices 0 and 3)
   * - Flat boundary hold at FF
     - 17.4 ps
     - 13.6 ps
     - 9.3 ps (revision B 9.5)
   * - Slice clock pins, SS / FF
     - 11.2 / 12.1 ps
     - 4.1 / 7.8 ps
     - 8.1 / 8.5 ps
   * - Slice pin slew at TT (slice port 24.9 ps)
     - not read
     - 12.4 to 26.5 ps
     - 12.2 to 12.6 ps
   * - Worst clock-net pin at TT, top (sinks)
     - not read (45.6 ps)
     - 79.0 ps (45.0 ps)
     - 56.4 ps (45.7 ps)
   * - Top register skew at SS
     - 53.8 ps
     - 56.8 ps
     - 65.8 ps
   * - Top hold cells (ECO stage's)
     - 2,486 (5)
     - 2,380 (3)
     - 3,002 (1)

Open
====

- Flat hold at FF on ``phy_rd_data`` into slices 0 and 3 (-3.8 ps,
  revision B -4.1 ps). The fix is the slices' place in the tree: their
  registers at the top's mean arrival on the routed wires, not within
  15 ps after it on the estimate, which would also put the all-sinks mean
  where the top's is. A hold margin on these ports instead would cost a
  hold cell on most of the 1,024 bits.
- The flow's results depend on the process environment (section 4); a
  trial predicts a release run only when run with the release run's
  environment, and the flow does not pin it.
- The top's hold cells rose by 516 at the route stage; not read further.
- The top's register skew at SS rose from 53.8 to 65.8 ps, the earliest
  registers 11.3 ps earlier; which leaves moved was not read.
