==========================================================
Run 032: derated slice views and a fixed tool environment
==========================================================

Run 031 signed off all four levels, but flat timing failed hold at FF on
``phy_rd_data`` into ``u_slice3/u_comparator.port_data_q`` (-2.5 ps at 20
endpoints), while the top's own timing read the same paths about 11 ps
more hopefully. This run finds why the two readings part, fixes the slice
views, pins the environment of every tool step, reads the top's register
skew, and judges all of it on one trial built from an empty folder.

1. Where the 11 ps go
=====================

Both readings were taken on run 031's databases at FF, with the port
budgets counted from the same reference register of the top
(``make slice-pin-paths``, first written for this run)::

  check  pin                        top    flat   difference
  hold   u_slice3/phy_rd_data[251]   8.3   -2.6   -10.9
  hold   u_slice3/phy_rd_data[153]   9.3   -1.7   -11.0
  hold   u_slice3/phy_rd_data[211]  10.1   -0.9   -11.0
  setup  u_slice0/scan_out[1]      291.8  288.4    -3.4

The slice view's hold arc at ``phy_rd_data[211]`` reads 94.0 ps (rise).
It is the slice's clock latency to ``u_comparator.port_data_q[211]`` less
the data path to it, plus the register's hold time, as
``write_timing_model`` counts it. That command moves the SDC's derates
aside while it times the block (OpenSTA's ``MakeTimingModel::saveSdc``),
and the clock port has no driver, so it has no slew. The top derates the
view's delay arcs as cell delays, but no cell derate reaches a check arc.
Written again in one session per corner from the routed slice, the arc
changes as follows::

  view of phy_rd_data[211], FF, hold rise           arc (ps)
  as written by write_timing_model                     94.0
  slice derate (5% cells and nets, 10% SRAMs)         104.6
  and the slice port's clock slew (18.2 ps)           108.4

The derate alone gives 10.6 ps of the 11. The clock-slew part is
conservative: the top's tree gives the slice pins 10.0 to 10.9 ps at FF
(run 031), against the 18.2 ps that the slice's own constraints give its
clock port, which bounds them (target ``slice_pin_slew``). With the new
view the top reads ``phy_rd_data[211]`` at -4.7 ps, 3.8 ps below flat
timing's -0.9 ps, and 638 slice input pins below the top's hold margin of
8 ps, where the old view showed none.

The fix (``flow/lib/view_checks.tcl``): each view is written in two
sessions. The first writes the model and the LEF and measures the clock
port's slew under the slice's port driver. The second times every input
from an input delay of 0 at the clock's edge, once as the model does and
once with the slice's derates and that slew on the late clock, and adds
the difference to each setup and hold arc. The first timing must give the
model's own arcs back within 0.01 ps (681 pins within 0.0003 ps at FF);
a model with one arc changed by 3 ps stops the step
(``view_checks: abstract FF: a check arc of the model differs by 3.0000 ps
at phy_rd_data[211] hold rise from its timing``). The block's own views
for the chip had the same fault and take the same fix with the top's
derate and a sharp clock edge; at FF the largest hold gain there is
18.9 ps (``ctl_wcmd[128]``, run 031's top).

What remains between the two readings is the clock-to-output arcs: the
model writes each output's latest path, and a hold check at the receiving
register reads it as the earliest too. On run 031 at SS the top read
``u_slice2/log_addr`` into ``u_err_log`` 12.9 to 14.5 ps more hopefully
than flat timing (+43.9 against +30.5 ps). Flat timing's boundary hold
target of 6 ps covers this inside the block; a chip must time hold at the
block's outputs with its netlist and SPEF (integration notes).

2. Fix at the budget, not at the tree
=====================================

The slices' registers sit 10.6 to 18.3 ps after the top's at FF on run
031's routed wires. Two other fixes were weighed on run 031's figures:

* Aiming the slices at the top's mean moves their registers 10.6 to
  18.3 ps earlier, and with them the launch of every slice output. Flat
  boundary hold at FF, 6.6 ps at ``u_slice2/log_addr`` into the error
  log, would fall below 0 against the reserve of 6 ps.
* A negative minimum input delay on the slice's ``phy_`` inputs would take
  a figure of the routed top into the slice's constraints and repair the
  same paths four times inside the slice, on every input and not only on
  those that need it.

With the derated views the slice's own requirement at each input reaches
the top's hold repair, which adds the delay at the top, ahead of the pins
that need it. The slice's budget (minimum delay 0 from its own mean
arrival) and flat timing then agree, and the slice is not built again.

3. The process environment
==========================

From run 031's scan database of the top, the tree stage was run outside
make in six scratch folders of equal path length, under ``env -i`` with
the release run's variables and one change each::

  environment                              5_cts.odb
  A  release run's variables                1d204bb74b7c
  B  A and LANG=C.UTF-8                     0b9a5723f3d7
  C  A and TERM=xterm                       0b9a5723f3d7
  D  A and 30 unread variables (1.4 kB)     1d204bb74b7c
  E  A and LANG=C                           0b9a5723f3d7
  F  A and XANG=C.UTF-8 (read by no tool)   0b9a5723f3d7

B and D were run twice and gave the same database each time. F changes
nothing that any tool reads, yet gives B's database, and D adds far more
and gives A's. The result follows the environment's bytes, not the
meaning of any variable. A likely way is the heap: Tcl copies the
environment into ``::env`` at start, so later allocations land elsewhere,
and a step that visits objects in address order (as scan stitching did
before run 017) breaks a tie the other way. The first difference at
31eb83f was the orientation of two slice-1 branch buffers, where either
gives the same wire length. Which step breaks the tie was not traced.

The fix: every tool step of make (Yosys, OpenROAD, OpenSTA, KLayout,
``signoff`` and the flow's Python) runs through ``scripts/tool_env.sh``,
which builds the environment from nothing: fixed HOME, LANG, LC_ALL, TZ,
TMPDIR and PATH, FLOW_HOME, FLOW_LIB, PYTHON_EXE, PDK_ROOT,
YOSYS_MAX_THREADS, and the flow's own variables that make sets on the
step's command line, in the order of their names. The installed
``openroad`` is a shell script, which adds PWD, so a trial and a release
run give the same environment only from checkouts whose paths have the
same length; this run's trial and the release run use ``/work/rc1`` and
``/work/rc2``, with ``build/`` linked to folders of equal length.

4. The top's register skew
==========================

Top register skew at SS rose from 53.8 ps (run 028) to 65.5 ps (run 031),
at both ends, and the split leaves' feed buffers (31eb83f) moved both::

  registers, SS                          run 028   run 031
  u_err_log.g_hold[0].record_q[96]        404.7     392.9
  ing_data[399] (leaf_143 split 1)        415.1     398.2
  u_ingress0.feed_last_q (leaf_348 s. 1)  420.7     398.4
  u_apb_regs.timeout_copy_q[0]            434.7     458.4
  earliest / mean / latest                399.8 / 423.3 / 453.6
                                          392.9 / 424.3 / 458.4

Early end: a split copy's feed buffer takes the parent's input and drives
one load, where the parent drives sixteen: on ``ing_data[399]`` the feed
and the copy take 28.5 + 24.4 ps against the parent's and the leaf's
33.4 + 35.5 ps. Late end: the feeds of the three split copies under
``u_apb_regs.copy_clk`` hang on the output of its clock gate, a weak
``ICGx1`` that then drives four BUFx12 inputs (42.3 ps against 25.2 ps),
and every register behind the gate comes 23.7 ps later. Not fixed in this
release: the feed would take a smaller buffer to match its parent's
stage, and a clock gate's output would keep a single load. It stays
listed with its figure.

5. Trial
========

``make signoff`` at 6282f76 (the derated slice views and the fixed tool
environment) in a clone at ``/work/rc1`` with ``build/`` linked to an empty
folder, started from the interactive shell at 18:07 and ended at 20:35::

  PASS  slice-layout (1496 s)
  PASS  top-layout (3554 s)
  PASS  top-signoff (1491 s)
  PASS  rev-b-top-signoff (1682 s)
  PASS  flat-sta (646 s)
  PASS  rev-b-flat-sta (709 s)
  PASS  slice-signoff (437 s)
  PASS  rev-b-slice-signoff (521 s)
  targets: 11 passed, 0 failed
  signoff: 29 passed, 0 open (every miss on the pending list), 0 failed

The top's hold repair now sees the slice's requirement: the tree stage
inserted 1,994 hold buffers (run 031: 1,586) and the ECO stage 374 cells
on ``phy_`` paths at FF, routed in one round of 9.6 min with 0
violations. Against run 031::

  figure                                      run 031          trial
  flat hold at FF, worst (revision A / B)     -2.5 / -2.9      +2.4 / +2.2
    where                                     phy_rd_data      inside slices
                                              into slice 3     (u_check SRAM)
  flat hold at FF, violating endpoints        20 / 24          0 / 0
  flat setup at SS (revision A / B)           +41.8 / +39.5    +27.8 / +27.8
  flat boundary hold at FF (A / B)            6.6 / 6.8        8.9 / 9.2
  worst phy_ pin hold at FF, flat             -2.6 (slice 3)   +12.0 (slices 0, 3)
  top setup at SS (sign-off)                  +68.8            +27.8
  top hold (sign-off)                         +8.0             +8.0
  top register skew at SS                     65.5             68.2
  slice clock pins apart SS / FF              5.0 / 7.7        2.3 / 7.1
  worst clock-net slew at TT, top / slice     55.1 / 54.7      57.5 / 54.7
  top hold cells (ECO stage's)                2,361 (1)        3,628 (374)
    port to slice input (phy_)                2                783
    port to top register                      1,759            2,238
  block standard cells (without spares)       130,553          131,822
                                              (128,030)        (129,299)
  power at TT on the workload                 213.59 mW        213.64 mW

The worst flat setup path is now ``ctl_wlast[1]`` into
``u_ingress1.ready_q`` (+27.8 ps at SS in flat timing and in the top's
sign-off alike). The tree stage put two HB4 cells on it (106.5 and
109.7 ps at SS) for hold at FF, since the register sits on one of the
early split copies of section 4 (398.5 ps at SS against the reference's
469.1 ps, late-derated). The 479 further cells between top ports and top
registers were not traced one by one; early registers of that kind would
explain them. The 783 on ``phy_`` paths are the price of the slices'
lateness behind the top, which the old views hid.

The worst ``phy_`` and ``dfi_`` pin paths of each slice in flat timing at FF are
hold +12.0 ps (slice 0, ``phy_syn[12]``), +17.6 (slice 1, ``phy_syn[72]``),
+18.9 (slice 2, ``phy_syn[136]``) and +12.0 (slice 3,
``phy_rd_data[802]``); setup at SS +180.2, +177.4, +175.6 and +180.9 ps
on ``phy_rd_data``. The top reads the same hold paths 3.2 to 4.0 ps more
carefully at FF than flat timing, from the clock-slew bound of the hold
arcs.

Revision B: 0 cells added or moved, 5 spares taken, 19 nets rerouted,
equivalent by ABC cec over 6,518 sinks, 9 of 39 layers differ and none is
a base layer.

Not judged on the trial: the block's own views with derated check arcs
(37f4fad), which make handoff writes, came after it and were judged on
run 031's top alone (section 1).
