===========================
rpb_top integration notes
===========================

.. sectnum::

Block
=====

``rpb_top`` is a hard block in ASAP7 with one supply domain (``VDD`` and
``VSS``), two clocks (``clk`` and ``pclk``) and its signal pins on M5 along
its north and south edges. It holds four instances of the hardened partition
``rpb_slice`` in a row along the south edge, facing the PHY, and the top
logic in the band above them. It routes up to M7, and every third M7 track
over it is left to the chip. The function of every port is given in the
document "rpb_top interface and register map", and the floorplan, clocking
and budgets in the document "rpb_top write-data replay buffer
specification".

They describe revision A. Revision B changes the slice's logic alone and
leaves its pins, macros, clock tree and power grid as they are (the
specification's section "ECO provisions"), so the rules below hold for both
revisions.

Hand-off views
==============

Views
-----

``make`` builds both levels to GDS together with the slice's views, from the
checkout and the installed tools. The views of each level and the files that
make writes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - View
     - ``rpb_slice``
     - ``rpb_top``
   * - GDS
     - ``build/rpb_slice/7_final.gds``
     - ``build/rpb_top/7_final.gds``, which contains the slice's GDS
   * - LEF
     - ``build/rpb_slice/views/rpb_slice.lef``
     - none
   * - Liberty
     - ``build/rpb_slice/views/rpb_slice_SS.lib``, ``_TT.lib`` and
       ``_FF.lib``
     - none
   * - netlist
     - ``build/rpb_slice/7_final.v``
     - ``build/rpb_top/7_final.v``
   * - SPEF
     - ``build/rpb_slice/7_final.spef``
     - ``build/rpb_top/7_final.spef``
   * - DEF
     - ``build/rpb_slice/7_final.def``
     - ``build/rpb_top/7_final.def``
   * - SDC
     - ``constraints/rpb_slice.func.sdc``, ``rpb_slice.shift.sdc``
     - ``constraints/rpb_top.func.sdc``, ``rpb_top.shift.sdc``
   * - pin order
     - ``build/rpb_slice/reports/2_floorplan_pins.txt``
     - ``build/rpb_top/reports/2_floorplan_pins.txt``
   * - scan chains
     - ``build/rpb_slice/reports/4_scan_chains.tsv``
     - ``build/rpb_top/reports/4_scan_chains.tsv``

The make targets ``slice-final`` and ``top-final`` write a level's database,
netlist, DEF and SPEF, ``slice-gds`` and ``top-gds`` its GDS, and
``slice-views`` the slice's LEF and Liberty.

The netlists leave out taps and fillers. The top's netlist instantiates
``rpb_slice`` four times (``u_slice0`` to ``u_slice3``), so it is read
together with the slice's netlist. Each level has one SPEF, which serves SS,
TT and FF because the kit has a single set of extraction rules. The slice's
SPEF is read once for each instance, with the instance name as its path.
The SRAMs of the kit have no layout, so their cells are empty in both GDS
files.

The slice's views are written from the routed slice. Its Liberty views
carry the slice's clock insertion delay in their clock arcs and are written
without a driving cell on any port, so a timer of the top takes the drive of
the top's own cells at the slice pins. The top was placed and routed with
the LEF of an abstract of the placed slice, which make keeps in
``build/rpb_top/abstract``, and from its clock tree on it was timed with the
routed slice's Liberty views.

Pin order
---------

The pin order is written by the flow when each level's pins are placed, and
no later stage moves a pin. The file holds one row for each signal pin, with
the port, the edge (north or south), the layer and the x and y of the pin's
centre in um from the die's lower left corner, sorted by x. Supply pins are
not listed, because they are the straps of section 6.1. Top ports are packed
vectors with channel c in slice c's bit range, as the interface document's
section "Conventions" gives, and each ``dfi_`` and ``phy_`` pin of the top
lies straight below the matching pin of its slice.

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
own from the ``clk`` pin, timed so that the slice's registers, one insertion
delay behind the pin, land within 15 ps of the mean of the top's registers
at SS. The insertion delay of the block is therefore one figure per clock
and corner, from the pin to the mean arrival at all of its registers and
SRAMs. The chip's tree must take the block's clock pin as a sink with that
insertion delay, as the top does with its slices, so that the block's
registers are balanced with the chip's.

The figures come from the clock report of the finished levels
(``make clock-report``). For each corner (SS and FF) the file
``build/clock_report/flat_CORNER.tsv`` gives the minimum, mean and maximum
arrival and the skew of each clock, in the row ``all``, and the rows of
each slice and of the top's own registers beside it.

Port timing
===========

Every budget is an external delay, counted from the mean clock arrival at
the block's registers. The minimum external delay of every port is 0, so an
input must hold its value until that arrival, and an output does not change
before it. The budgets of the top's ports are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 10 18 14 18

   * - Ports
     - Clock
     - ``func``
     - ``shift``
     - Direction
   * - ``ctl_wvalid``, ``ctl_wlast``, ``ctl_wdata``, ``ctl_wcmd``
     - clk
     - 424 ps
     - 5 ns
     - in
   * - ``ctl_wready``
     - clk
     - 424 ps
     - 5 ns
     - out
   * - ``sched_``
     - clk
     - 518 ps
     - 5 ns
     - out
   * - ``dfi_``
     - clk
     - 376 ps
     - 5 ns
     - out
   * - ``phy_``
     - clk
     - 376 ps
     - 5 ns
     - in
   * - ``apb_``
     - pclk
     - 5 ns
     - 5 ns
     - in, out
   * - ``scan_in``, ``scan_out``, chains 0 to 6 and 8 to 39
     - clk
     - 376 ps (40%)
     - 5 ns
     - in, out
   * - ``scan_in[7]``, ``scan_out[7]``
     - pclk
     - 376 ps
     - 5 ns
     - in, out

The budgets are the specification's, derived in its section "Budgets". The
slice's own budgets apply only inside the block. The asynchronous inputs and
the test inputs are constrained as listed below.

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

The top's pins carry 40 chains. Their numbering is given below, and in the
interface document's section "Clocks, resets and test".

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
edge.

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
M7 straps. The drop in the chip's grid down to those straps, and along a
strap between the chip's vias onto it, is therefore outside the block's 3%
and is the chip's to budget.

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
  section 3 as a sink delay, with jitter within the block's uncertainty.
* A driver on every input whose transition at the pin is no slower than a
  ``BUFx4_ASAP7_75t_R`` gives, and at most 5 fF of wire and receivers on
  every output. A heavier load must be timed again with the block's
  netlist and SPEF.
* Input arrivals and output requirements within the external delays of
  section 4, counted from the mean clock arrival at the block's registers.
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
