===========================
rpb_top integration notes
===========================

.. sectnum::

Block
=====

``rpb_top`` is a hard block in ASAP7 with one supply domain (``VDD`` and
``VSS``), two clocks (``clk`` and ``pclk``) and its signal pins on M5 along
its north and south edges. Its die is 464.616 x 231.390 um. It
holds four instances of the hardened partition ``rpb_slice`` in a row along
the south edge, facing the PHY, and the top logic in the band above them.
It routes up to M7, and every third M7 track over it is left to the chip.
The function of every port is given in the document "rpb_top interface and
register map", and the floorplan, clocking and budgets in the document
"rpb_top write-data replay buffer specification".

The block is delivered in two revisions. Revision B changes the slice's
logic alone and leaves its pins, macros, clock tree and power grid as they
are (the specification's section "ECO provisions"), so every rule of these
notes holds for both revisions. Section 2.2 gives the files that differ.

Figures in these notes name the run in ``runs/`` that measured them. The
current release is 1.3.1, whose release run (run 044) signed off both
revisions at both levels in one ``make signoff`` (section 10).

Hand-off views
==============

Views
-----

``make handoff`` collects the views of each revision named in
``HANDOFF_REVS`` (``rev_a`` and ``rev_b``) under ``build/handoff/REV``, with
a checksum of every file in ``MANIFEST.sha256``. Make builds whatever view
is missing or out of date first, and collects a revision again whenever the
content of one of its inputs changes. The files of each level are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - View
     - ``rpb_slice/``
     - ``rpb_top/``
   * - GDS
     - ``rpb_slice.gds``
     - ``rpb_top.gds``, which contains the layout of the slice
   * - LEF
     - ``rpb_slice.lef``
     - ``rpb_top.lef``
   * - Liberty
     - ``rpb_slice_SS.lib``, ``rpb_slice_TT.lib``, ``rpb_slice_FF.lib``
     - ``rpb_top_SS.lib``, ``rpb_top_TT.lib``, ``rpb_top_FF.lib``
   * - netlist
     - ``rpb_slice.v``
     - ``rpb_top.v``
   * - SPEF
     - ``rpb_slice_SS.spef``, ``rpb_slice_TT.spef``, ``rpb_slice_FF.spef``
     - ``rpb_top_SS.spef``, ``rpb_top_TT.spef``, ``rpb_top_FF.spef``
   * - SDC
     - ``rpb_slice.func.sdc``, ``rpb_slice.shift.sdc``
     - ``rpb_top.func.sdc``, ``rpb_top.shift.sdc``
   * - pin order
     - ``rpb_slice.pins.txt``
     - ``rpb_top.pins.txt``
   * - scan chains
     - ``rpb_slice.chains.tsv``
     - ``rpb_top.chains.tsv``

The netlists leave out taps and fillers. The top's netlist instantiates
``rpb_slice`` four times (``u_slice0`` to ``u_slice3``), so it is read
together with the slice's netlist. The kit has a single set of extraction
rules, so the three SPEF files of a level hold the same extraction. The
slice's SPEF is read once for each instance, with the instance name as its
path. The SRAMs of the kit have no layout, so their cells are empty in both
GDS files.

Before it copies the block GDS, make compares the cell ``rpb_slice`` inside
it with the slice GDS of the same revision (``strmxor`` of KLayout, shape by
shape), and stops if they differ. The block GDS is therefore complete and
carries the slice that is handed over beside it.

The slice's views are written from the routed slice. Its Liberty views
carry the slice's clock insertion delay in their clock arcs and are written
without a driving cell on any port, so a timer of the top takes the drive
of the top's own cells at the slice pins. Their setup and hold arcs are
derated as the slice's own sign-off derates its paths, and the clock at the
capturing registers takes the slew that the slice's port driver gives its
clock port (28.7, 42.9 and 20.8 ps at TT, SS and FF in run 040), which the
top's tree keeps its slice clock pins within. ``write_timing_model`` times
a block without its derates, and a top's cell derate does not reach a check
arc, so the arcs carry the derate themselves. Each data input of the
slice's Liberty views has a ``max_transition`` of 80 ps, and its setup arcs
are timed with an input edge of that slew, so the top's repair keeps every
net into a slice under it and reads setup through the slice's first cells
no more hopefully than flat timing. The 80 ps edge adds 16 to 31 ps to the
setup arcs at SS over a sharp one (run 037). The hold arcs keep a sharp
input edge, which gives the earliest arrival. The top was placed and routed
with the LEF of an abstract of the placed slice, whose pins and outline
equal those of the routed slice's LEF, and from its clock tree on it was
timed with the routed slice's Liberty views.

The block's views are written from the top's final database and SPEF, with
the slice's Liberty views of the same revision and corner as its macros.
Like the slice's, they carry no port driver or load, and their delay arcs
carry no derate, so that the chip's own derate scales them. Their setup and
hold arcs are derated as the block's sign-off derates its paths (5% on
cells and nets, 10% on the log SRAMs) at a sharp clock edge. The
clock-to-output arcs hold each output's latest path, since
``write_timing_model`` writes the latest arrival, so a chip that times hold
at its own registers from these views reads each output as late as that
path. Such paths must be timed with the block's netlist and SPEF, or given
the margin that section 4 states. The clock tree arcs of ``clk`` give the
block's insertion delay from its earliest register to its latest, which is
a slice register behind the slice's own tree. The LEF obstructs M1 to M7
and leaves every reserved M7 track of section 8 open. Make stops unless
each view has every signal port, the LEF has the die size of the database
and every signal pin on the die edge, and each Liberty view has the clock
pins ``clk`` and ``pclk`` and a setup and a hold arc on every input
(``scripts/check_block_views.py``). The inputs that the mode holds constant
(``scan_en``, ``test_mode``) and those that no cell reads have no arc, and
``rst_n`` and ``presetn`` have a setup arc alone.

Revisions
---------

Revision B also replays a burst whose first transmission returns two or
more corrected codewords. Its slice is revision A's routed slice with a
metal-only ECO on the spare cells of revision A's base, and its block is
revision A's top layout with that slice placed in it, so the top is not
implemented again. The sources of each revision
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - Revision A
     - Revision B
   * - slice RTL
     - ``rtl/``
     - ``rtl/`` with the patches in ``eco/`` (``make rev-b-tree``)
   * - slice layout
     - ``build/rpb_slice``
     - ``build/rev_b/rpb_slice``, the metal-only ECO on revision A's
       routed slice
   * - slice pins, LEF and outline
     - as built
     - the same, which ``make handoff`` checks on the pin order
   * - top layout, netlist, SPEF and SDC
     - ``build/rpb_top``
     - the same files
   * - block GDS
     - the top's GDS as streamed by the flow
     - the top's DEF streamed again with the revision B slice's GDS
   * - sign-off configuration
     - ``signoff/rpb_slice.toml``, ``signoff/rpb_top.toml``
     - ``signoff/rpb_slice_eco.toml``, ``signoff/rpb_top_eco.toml``

To take revision B, the chip replaces the slice's GDS, netlist, Liberty
and SPEF, the block GDS and the block's Liberty views with those of
``build/handoff/rev_b``. The top's
netlist, SPEF, SDC and pin order and both chain files are the same files in
both revisions, as the two manifests show, and make stops if the revision
B slice's pin order differs from revision A's.

Revision B can be taken as a metal-only stepping of revision A. Its ECO
takes five spares (OR3, AOI21, AND2 and two inverters) and adds, removes,
moves or resizes no cell, and the fill is revision A's. The layers in
which the two revisions' block GDS differ, which are the masks that
revision B re-cuts, are listed below (``make rev-b-masks``, runs 040 and 044).
Every other layer, every layer under M1 among them, is the same in both,
and so are V5, M6 and the top's own layers.

=====  ======  ==================================================
Layer  GDS     Revision B
=====  ======  ==================================================
M1     19/0    pin connections of the five spares taken
V1     21/0    vias of the rerouted nets
M2     20/0    rerouted nets
V2     25/0    vias of the rerouted nets
M3     30/0    rerouted nets
V3     35/0    vias of the rerouted nets
M4     40/0    rerouted nets
V4     45/0    vias of the rerouted nets
M5     50/0    rerouted nets
=====  ======  ==================================================

The top's spare clusters and the slice's remaining spares stay free for a
later fix (specification, section on spare cells).

Software cannot tell the revisions apart, because the identifier register
is in the top and reads the same value in both (design review, finding W4).
Each burst with two or more corrected codewords costs its channel a replay,
so revision B's throughput falls with their share, and above about 0.9% of
bursts its replay queue grows without bound (finding W3).

Pin order
---------

The pin order file of a level is written from its final database and holds
one row for each signal pin. Each row gives the port, the edge, the order
along that edge, the layer, the offset of the pin's centre along the edge
in um, and the x and y of the centre from the die's lower left corner. Along
the north and south edges the order and offset run from west to east.
Supply pins are not listed, because they are the straps of section 7.1.
The writer stops on a signal port without a pin shape and on a pin that
does not touch the die edge. The pins of each level are listed below.

===============  ==============  ==============  =====
Level            North edge      South edge      Layer
===============  ==============  ==============  =====
``rpb_slice``    570             635             M5
``rpb_top``      1,874           2,540           M5
===============  ==============  ==============  =====

Top ports are packed vectors with channel c in slice c's bit range, as the
interface document's section "Conventions" gives. The ``ctl_`` and
``sched_`` pins of channel c lie on the north edge above slice c, and the
``apb_``, clock, reset and test pins in the middle of that edge. Each
``dfi_`` and ``phy_`` pin of the top lies straight below the matching pin
of its slice, on the same layer and at the same x.

Constraints
-----------

Each level has one SDC file for each mode, ``func`` and ``shift``. They set
the clocks, the case analysis of the test inputs, the port drivers and
loads, the 5% OCV derates (10% on the SRAMs, which have only a typical
view) and the port budgets of section 4. The external delays are given from
the mean clock arrival at the registers through the procedure
``at_mean_arrival`` of the sign-off installation, which the files source
from ``/opt/signoff/sdc.tcl``. A tool that reads the files elsewhere needs
that procedure, or one that sets each delay against the same mean arrival.

Clocks
======

Clock pins
----------

The clocks at the top's pins are listed below.

=========  ====================  =========  ===================================
Clock      ``func``              ``shift``  Domain
=========  ====================  =========  ===================================
``clk``    941 ps (1.0625 GHz)   10 ns      core logic, slices, error log
``pclk``   10 ns                 10 ns      APB slave, configuration registers
=========  ====================  =========  ===================================

The two clocks are asynchronous to each other. Every crossing between them
is synchronized inside the block, so the chip needs no phase relation
between them. Both are timed with an uncertainty of 28 ps for setup and
8 ps for hold, and the chip's clock jitter must fit within it.

Each clock has one tree in the top, built from its pin in the middle of the
north edge. The ``clk`` register tree reaches the top's registers, clock
gates and log SRAMs. Each slice clock pin hangs on a buffered branch of its
own from the ``clk`` pin, balanced on the nominal SS arrival so that the
slice's registers, one insertion delay behind its pin, land near the mean
of the top's registers, with one more buffer 2 um from each slice pin so
that the pin sees the sharp edge that the slice's views assume.

Latency and skew
----------------

The arrivals at the registers after routing, in ps from the ``clk`` pin and
midway between early and late, are listed below for the top's own
registers and for the registers of each slice, timed flat with both final
netlists (``make clock-report``, run 044).

======  ===============  =====  ============  ============  ============  ============
Corner  Top registers    Mean   ``u_slice0``  ``u_slice1``  ``u_slice2``  ``u_slice3``
======  ===============  =====  ============  ============  ============  ============
SS      424.8 to 475.1   447.7  456.5         455.3         454.4         448.6
FF      249.3 to 288.3   268.9  280.9         273.0         272.3         281.2
======  ===============  =====  ============  ============  ============  ============

A slice's column is the mean over its 5,579 sinks. The top's registers lie
within 50.3 ps of each other at SS (39.1 ps at FF), and the slices' means
come 0.9 to 8.8 ps after the top's mean at SS. The slice clock pins are
reached at 210.6 to 218.2 ps at SS, and the slice's own insertion delay is
242.0 to 287.2 ps at SS at its registers (mean 258.9 ps). The log SRAMs
are clocked at 477.3 ps at SS, 29.6 ps after the top's mean. ``pclk``
reaches its 120 registers at 136.3 to 140.9 ps at SS and 78.9 to 82.1 ps
at FF.

The external delays of section 4 count from the mean arrival at the top's
own registers, 447.7 ps at SS and 268.9 ps at FF. The chip's tree must take
the block's ``clk`` pin as a sink with that insertion delay, as the top does
with its slices, so that the block's registers are balanced with the chip's.
``make clock-report`` writes these figures for each corner to
``build/clock_report/flat_CORNER.tsv``.

Port timing
===========

Every budget is an external delay, counted from the mean clock arrival at
the top's registers. The minimum external delay of every port is 0, so an
input must hold its value until that arrival, and an output does not change
before it. The budgets of the top's ports are listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 8 12 16 14 16

   * - Ports
     - Clock
     - Minimum
     - ``func`` maximum
     - ``shift`` maximum
     - Direction
   * - ``ctl_wvalid``, ``ctl_wlast``, ``ctl_wdata``, ``ctl_wcmd``
     - clk
     - 0
     - 424 ps
     - 5 ns
     - in
   * - ``ctl_wready``
     - clk
     - 0
     - 424 ps
     - 5 ns
     - out
   * - ``sched_``
     - clk
     - 0
     - 518 ps
     - 5 ns
     - out
   * - ``dfi_``
     - clk
     - 0
     - 376 ps
     - 5 ns
     - out
   * - ``phy_``
     - clk
     - 0
     - 376 ps
     - 5 ns
     - in
   * - ``apb_``
     - pclk
     - 0
     - 5 ns
     - 5 ns
     - in, out
   * - ``scan_in``, ``scan_out``, chains 0 to 6 and 8 to 39
     - clk
     - 0
     - 376 ps (40%)
     - 5 ns
     - in, out
   * - ``scan_in[7]``, ``scan_out[7]``
     - pclk
     - 0
     - 376 ps
     - 5 ns
     - in, out

The budgets are the specification's, derived in its section "Budgets". The
slice's own budgets apply only inside the block. The ``dfi_`` and ``phy_``
pins pass the top through a port buffer each and are registered in the
slices, whose registers are clocked later than the top's (section 3.2).

Hold is met at every input with a minimum delay of 0, at each corner and
in both modes. The thinnest inputs in the top's ECO stage's report of
port hold on the extracted wires (``reports/6_eco_ports.txt``) end at
``u_ingress3.port_last_q`` at SS (+21.8 ps) and at
``u_ingress0.port_cmd_q[2]`` at FF (+12.5 ps) (run 044). A chip that
drives an input to change sooner than the mean clock arrival at FF must
time hold again with the block's netlist and SPEF.

Flat timing counts the port budgets from the top's own reference
register, as the block's budgets do, and not from a register taken among
every clock sink, since the slices' registers are clocked after the
top's.

The top's own timing reads the slice pins through the slice's views. The
worst paths through slice pins, as the top reads them and as flat timing
of both netlists reads the same pins, are listed below (``make
slice-pin-paths``, run 044).

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Slice pin
     - Corner
     - Check
     - Top (ps)
     - Flat (ps)
     - Difference
   * - ``u_slice3/phy_rd_tag[7]``
     - FF
     - hold
     - 13.3
     - 17.2
     - +3.9
   * - ``u_slice0/phy_syn[45]``
     - FF
     - hold
     - 13.4
     - 17.5
     - +4.1
   * - ``u_slice3/phy_syn[45]``
     - FF
     - hold
     - 13.4
     - 17.3
     - +3.9
   * - ``u_slice1/sch_alloc_tag[1]``
     - SS
     - hold
     - 53.2
     - 42.8
     - -10.4
   * - ``u_slice0/phy_rd_tag[7]``
     - SS
     - hold
     - 55.3
     - 66.8
     - +11.5
   * - ``u_slice3/scan_in[0]``
     - SS
     - setup
     - 94.3
     - 117.6
     - +23.3
   * - ``u_slice3/phy_rd_data[183]``
     - SS
     - setup
     - 115.8
     - 141.1
     - +25.3
   * - ``u_slice3/scan_out[7]``
     - FF
     - setup
     - 294.9
     - 291.0
     - -3.9

The top's reading of the slice pins differs from flat timing in three ways.
The hold arcs take the clock at the slice port's own slew bound (20.8 ps at
FF, against 10.8 to 11.5 ps from the top's tree in run 044), which makes
the top's reading of an input's hold 4 to 5 ps more careful at FF and 11 to
12 ps at SS. The views' setup arcs hold for an input edge of up to 80 ps,
the inputs' ``max_transition``, so the top reads setup through a slice
input more carefully than flat timing: by 18.7 to 25.5 ps at SS on the ten
worst pins of run 044 (``u_slice3/scan_in[0]``, 94.3 against 117.6 ps). The
clock-to-output arcs hold each output's latest path, so hold at a register
fed by a slice output reads more hopefully than flat timing, by 12.9 to
14.5 ps at SS on ``u_slice2/log_addr`` into the error log in run 031 and
by 10.4 ps at SS on ``u_slice1/sch_alloc_tag[1]`` in run 044; flat timing
holds these paths to the boundary reserve of 6 ps. A chip that uses
the block's own views must add the same kinds of margin at the block's
pins, or time those paths with the block's netlist and SPEF.

The asynchronous inputs and the test inputs are constrained as listed
below.

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - Port
     - ``func``
     - ``shift``
   * - ``rst_n``
     - asserted asynchronously, path from the pin bounded at 941 ps, no hold
       check
     - held at 1
   * - ``presetn``
     - asserted asynchronously, path from the pin bounded at 10 ns, no hold
       check
     - held at 1
   * - ``scan_en``
     - held at 0
     - held at 1
   * - ``test_mode``
     - held at 0
     - held at 1

Every input and output other than the clocks has a buffer of its own near
its pin. The constraints drive every input, the clocks included, from a
``BUFx4_ASAP7_75t_R`` and load every output with 5 fF.

Resets
======

Each reset is asserted asynchronously and released through a two-stage
reset synchronizer of its own domain. The effect of each reset alone is
given in the specification's section "Resets". No port accepts a transfer
while the logic behind it is in reset: ``ctl_wready`` and ``apb_pready``
are forced low by the asserted reset of their domain, so a reset asserted
between two edges lets no transfer complete at the next edge.

The flops inside the slices reset synchronously, from a copy of the
synchronized core reset that the top registers once for each slice. The
top's core logic takes the same reset through two flops, so the top and the
slices enter reset together at the third ``clk`` edge after ``rst_n`` falls
and leave it together. Bursts already in a slice may still leave on
``dfi_`` up to that edge, each whole, while the ``sched_`` reports stop at
the first edge (specification, section "Resets"). ``clk``
must therefore run while ``rst_n`` is asserted and after its release, and
``pclk`` likewise for ``presetn``. The testbench asserts each reset alone
in mid-traffic, ``rst_n`` both for 20 cycles and as a pulse shorter than
one period, and ``presetn`` during an APB access. It places the core reset
at each edge of a burst's reports and of its beats at the PHY register, and
checks from the reset's first edge that no report of an ended entry and no
half burst comes out.

After a core reset the ingress stays closed for a quiet period. The slices
drop, without counting them, the PHY returns that they sample up to 192 edges
after they leave reset, because syndromes of bursts sent before the reset may
still arrive. ``sched_throttle`` is high from the first ``clk`` edge after
the core reset is asserted until the ingress opens again. In the testbench
the first beat was accepted 199 cycles after the release of ``rst_n`` at the
pin (run 040, ``core_reset`` run). The controller must cancel or
drain its outstanding verify-reads before it sends a new burst, and a burst
whose end was not reported before the reset has an unknown outcome in DRAM.

An APB reset alone leaves traffic running. The monitors and the slices then
take the default configuration once the configuration copies have followed
the registers' reset values.

Test
====

Modes
-----

The block is timed in two modes, ``func`` and ``shift``. In ``shift`` both
clocks run at 100 MHz and the tester holds ``rst_n`` and ``presetn`` at 1.
``scan_en`` selects the scan input of every scan flop and is the test enable
of every clock gate, so every register is clocked while it is high.
``test_mode`` takes both resets straight from their pins, past the reset
synchronizers, so that the scan flops of the reset trees are controlled.
The reset synchronizers and the first stages of the clock-domain
synchronizers are plain flops outside the chains.

Both SDC modes hold ``scan_en`` and ``test_mode`` as constants, so neither is
timed as a signal. A change of either must settle before the next active
clock edge, which the tester ensures by changing it while the clocks are
stopped. A capture cycle (``scan_en`` low, ``test_mode`` high) has no timed
mode of its own and must run at the shift period of 10 ns.

Scan chains
-----------

The top's pins carry 40 chains, with 28,578 scan flops in all (run 040).
Their numbering is given below, and in the interface document's section
"Clocks, resets and test".

==================  ==========  ==========================================
Chains at the pins  Clock       Flops
==================  ==========  ==========================================
0 to 6              ``clk``     top registers of the core domain
7                   ``pclk``    top registers of the APB domain
8c+8 to 8c+15       ``clk``     chains 0 to 7 of slice c
==================  ==========  ==========================================

Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. The top's chain file
lists chains 0 to 7. The slice's chain file lists its chains 0 to 7, which
hold for each of the four instances, with the instance name (``u_slice0`` to
``u_slice3``) in front of every flop's name. Each row gives the chain, the
position (0 next to ``scan_in``), the instance and the clock. Each flop takes
its scan input from the inverted output ``QN`` of the flop before it, so the
data is inverted at every position, and ``scan_out`` gives the ``QN`` of the
last flop. Chains never mix clocks, and every flop is clocked on the rising
edge. A simulation of the final netlists in shift mode passed data through
all 40 chains in the order of the chain files, for both revisions
(run 040).

The revision B ECO adds no flop, so both revisions have the same chains
and the same chain files.

Power
=====

Supply pins and grid
--------------------

The block's supply pins are its M7 straps, which run north to south across
the core. Each strap is one M7 track of minimum width (0.032 um), ``VDD`` on
track 3n and ``VSS`` on track 3n+1 of the kit's grid, and the pair repeats
every 18 tracks (1.152 um). The straps join the top's M6 straps and, over
each slice, the slice's M6 straps, which are the slice's supply pins. The
layers of both grids are listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Layer
     - ``rpb_slice``
     - ``rpb_top``
   * - M1, M2
     - rails along the rows, 0.018 um
     - the same
   * - M5
     - pairs of 0.12 um straps, pitch 5.4 um
     - pairs of 0.12 um straps, pitch 5.616 um
   * - M6
     - pairs of 0.288 um straps, pitch 5.4 um, the slice's supply pins
     - pairs of 0.288 um straps, pitch 5.4 um
   * - M7
     - none
     - single-track straps, the block's supply pins

The SRAMs' M4 supply pins are joined by the M5 straps that cross them. The
pitch of the top's M5 pairs divides the slice pitch, so the pairs stand at
the same x over every slice and cross the strip of port buffers between the
routes from the south pins.

Static IR drop
--------------

The static IR drop limit of 3% per rail is shared as 1% inside the slice and
2% in the top, with every SRAM taken at 4 mW (the specification's section
"Power and routing"). The block's analysis feeds each supply net along its
M7 straps, and loads each slice with the power of the slice's own sign-off
run. The measured drops on each rail are listed below.

=========================  =====  ======  ======  ========
Level                      Share  VDD     VSS     Run
=========================  =====  ======  ======  ========
``rpb_slice``              1%     0.742%  0.754%  044
``rpb_slice``, revision B  1%     0.743%  0.754%  044
``rpb_top``                2%     0.400%  0.400%  044
``rpb_top``, revision B    2%     0.400%  0.395%  044
both together              3%     1.142%  1.153%  044
both together, revision B  3%     1.143%  1.149%  044
=========================  =====  ======  ======  ========

The figures are the worst drops of the ``ir`` check in the four sign-off
runs of run 044, in percent of the 0.7 V supply (slice 5.19 and 5.28 mV,
revision B's slice 5.20 and 5.28 mV, top 2.80 and 2.80 mV, revision B's
top 2.80 and 2.77 mV on VDD and VSS). The drop in the chip's grid down to
the M7 straps, and along a strap between the chip's vias onto it, is outside
the block's 3% and is the chip's to budget.

The power on the testbench's sustained workload at TT is 47.02 mW for
one slice and 215.12 mW for the block, and 47.12 mW and 215.32 mW in
revision B (run 044).

Reserved M7 tracks
==================

The chip reserves every third M7 track over the block for the controller's
command and address buses to the PHY. Counted from the block's west edge on
the kit's M7 grid, track i lies at x = 0.016 + 0.064 i um, and tracks 2, 5,
8 and so on are reserved. They are left out of the top's M7 track grid, and
neither a wire nor a strap of the block touches them. The block's own wires
and straps use the other two tracks of every three.

The chip must place the block so that its M7 tracks lie on the chip's M7
grid and its reserved tracks on the chip's reserved tracks. With the die
width of the floorplan, a mirror about the y axis (MY or R180) moves the
block's tracks off the chip's grid, so the block is placed R0 or MX. Over
the block, the chip's M7 wires use the reserved tracks alone. The layers
above M7 are the chip's.

What the chip provides
======================

The chip must provide the following to the block's pins:

* ``clk`` and ``pclk`` from trees that take the block's insertion delay of
  section 3.2 as a sink delay, with jitter within the block's uncertainty,
  running during and after each reset.
* A driver on every input whose transition at the pin is no slower than a
  ``BUFx4_ASAP7_75t_R`` gives, and at most 5 fF of wire and receivers on
  every output. A heavier load must be timed again with the block's
  netlist and SPEF.
* Input arrivals and output requirements within the external delays of
  section 4, counted from the mean clock arrival at the top's registers.
* ``scan_en`` and ``test_mode`` held at 0 in functional operation, and both
  resets inactive while it shifts.
* ``VDD`` and ``VSS`` onto the M7 straps from above, with the drop above
  them budgeted by the chip.
* Routing over the block on the reserved M7 tracks and above M7 alone.

The controller and the PHY must also keep the rules that the interface
document gives in its sections "Controller scheduler (sched\_)" and "PHY
returns (phy\_)", and the specification in its sections "Reports" and
"Resets":

* No burst is sent to an address while an earlier burst to that address is
  live, and tags are mapped to addresses through the allocation report.
* The PHY pairs replayed data with the controller's write command by tag.
* A syndrome message is returned only after both beats of its transmission
  have left ``dfi_``, and both beats of every verify-read are returned.
* Outstanding verify-reads are cancelled or drained after a core reset,
  before the controller sends a new burst.

Status and open items
=====================

The current release is 1.3.1 (commit a6edee1, tag ``release-1.3.1``),
built by one ``make signoff`` with an empty HOME on a build folder whose
stage results up to the hold stages came from an empty one (runs 043 and
044). It differs from release 1.3 only in the route and cell ECO stages,
which now route again every marker that the router's checker finds afresh
on the written database and fail with any left; release 1.3's commit
built from another checkout left four routing violations on the top. It
signs off both revisions: ``rpb_slice``, ``rpb_slice_eco``, ``rpb_top``
and ``rpb_top_eco`` are SIGNOFF PASS with 29 checks each, and every own
check passes for both, ``make handoff`` among them. The top meets setup
at SS (+61.0 ps) and hold at every corner (+8.0 ps at FF). Flat timing of
both final netlists passes in both modes at SS and FF: setup at SS +36.9
ps and hold at FF +3.2 ps in revision A, +32.3 ps and +3.3 ps in revision B, with
15.0 ps of hold at the slice's boundary registers at FF. The block holds
136,373 placed standard cells (133,650 without spares) (run 044). The
top's layout follows the length of the checkout's path (the README's
section on building).

Revision B is a change of metal alone: its ECO takes 5 spare cells and
adds, moves, resizes and removes none, its equivalence proof decides every
register and output, and 9 layers of the block GDS differ, none of them a
base layer (section 2.2).

The items below are open, each a row of the sign-off's pending list with
its figure and cause:

* The top holds 2,984 hold cells, where a few hundred were expected. Most
  lie on input port paths, which keep the derate on about 450 ps of clock
  latency (``clock_tree``).
* The views' clock-to-output arcs hold each output's latest path, so a
  hold check fed by a view's output reads more hopefully than flat timing
  (section 4, ``view_output_arcs``).
* The router rips up nets that the cell ECO stage keeps and routes them
  outside their guides; the stage routes them again within them, so
  revision B's metal changes reach 22 nets, 16 for its patch and 6 tie
  nets of spare clusters that it does not use. The stage's own count of
  kept nets whose wires changed still counts the kept clock nets whose
  rule it lifts, which are the same shape by shape, the router reported
  four markers after the top's last round that its checker did not find
  afresh, and the route stage's rounds were not seen to mend a laid fault.
  A trial top also kept routing violations beside the slices'
  ``phy_rd_data`` pins, for a cause not found (``eco_stage``).

Timing through the SRAMs rests on their typical-only Liberty with a 10%
derate and is an estimate. The hand-off does not include the block's DEF.
The placement of the block in a chip, its orientation against the chip's
M7 grid and the chip's use of the reserved tracks have not been checked.
