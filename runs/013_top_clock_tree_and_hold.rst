=================================================
Run 013: top clock tree, hold at the ports, flat
=================================================

The top was built on the slice of run 012 from synthesis at ffb70ef, and
from the clock tree on at 984cbdc, in the same build folder. Its floorplan
follows the smaller slice: channels of 11.448 um keep the slice pitch at
21 M5 strap pitches, and the die is 464.616 x 231.390 um (107,507 um2, at
2.01:1).

Clock tree
==========

In run 010 the tree builder took the four slice clock pins as sinks with
the insertion delay of the slice's view, balanced them against the top's
registers, and left those registers between 236 and 537 ps at SS. Hold
repair then inserted 7,460 buffers. The builder's report shows the cause:
the slice pins and the clock gates went on one tree and the registers on
another, and the registers were delayed to meet the slices. A trial with
the slice pins left off gave the registers alone::

  clock: 6173 registers at 333.2 to 386.2 ps, mean 362.1 ps

The slice pins now hang on branches of their own from the clock port, a
BUFx12 about every 100 um along the path from the pin down to the band's
lowest row and along it (flow/rpb_top/clock.tcl). The slice's view gives
201 to 265 ps of insertion at SS, and the branches are balanced in rounds
against the mean of the top's registers. The stage's own lines::

  clock: u_slice0/clk on a branch of 2 stages over 245 um
  clock: u_slice1/clk on a branch of 1 stages over 127 um
  clock: 6173 registers at 344.9 to 400.3 ps, mean 375.7 ps
  clock: u_slice0/clk at 184.2 ps, its registers at about 416.9 ps (+41.2 from the mean)
  clock: u_slice1/clk at 112.6 ps, its registers at about 345.4 ps (-30.3 from the mean)
  clock: 1 buffers ahead of the top's trees
  clock: u_slice1/clk on a branch of 3 stages over 127 um
  clock: 6173 registers at 368.5 to 421.0 ps, mean 397.1 ps
  clock: u_slice0/clk at 176.8 ps, its registers at about 409.5 ps (+12.5 from the mean)
  clock: u_slice1/clk at 154.7 ps, its registers at about 387.5 ps (-9.6 from the mean)

The outer slices are 245 um of wire from the pin, and their branches need
about 180 ps, so one buffer ahead of the top's own trees keeps every slice
within 12.5 ps of the mean. Larger clusters and BUFx16f were tried on the
same placement and cut the registers' mean by 28 ps, but the outer branches
did not get faster, so the root delay grew to match and nothing was
gained.

Hold repair
===========

The balanced tree still took 6,355 hold buffers. The endpoints under the
margin at the tree stage, by kind, were these (delay needed in all)::

  input port to register D     1,291 endpoints   39.5 ns
  register to scan input SI    1,216 endpoints    9.2 ns
  register to SRAM input         146 endpoints    7.5 ns
  input port to slice pin        199 endpoints    0.5 ns
  register to register D         137 endpoints    1.1 ns

An input's budget counts from the mean arrival, which the SDC takes from a
reference pin. That pin shares little of its clock path with the port
registers, so the 5% derate on about 400 ps of latency stays on every input
path, and the port registers at the north edge are among the latest::

  346.2  clock network delay (propagated)   reference, early
  421.3  clock network delay (propagated)   u_ingress1.port_data_q[53], late
  -58.8  slack (VIOLATED)

Reading the SDC after the parasitics changed nothing (the reference pin's
arrival follows the parasitics). The fix taken here is the cell: the kit's
delay cells HB1 to HB4 are freed for hold repair alone, and shift paths,
which run within one level, are repaired to 0 ps while functional paths
keep 8 ps. On the same tree the stage then inserted::

  [INFO RSZ-0032] Inserted 1827 hold buffers.    (shift and functional to 0 ps)
  [INFO RSZ-0032] Inserted 915 hold buffers.     (functional to 8 ps)

2,742 cells against 6,355 (7,460 in run 010). The target of a few hundred
is not met: the input ports alone need about one HB4 each, which only a
shorter clock latency (a shallower slice tree, whose 233 ps of insertion
sets the top's latency through the branches) or a useful skew for the port
registers would remove. That is the next attempt.

View and flat timing at the slice pins
======================================

Run 010's flat timing missed hold by 16.9 ps at FF from the top's ``phy_``
inputs into the slices' port registers, while the top's sign-off read the
slice's view and saw them met. The two were compared on the slice alone,
with the clock at the slice pin, the inputs at 0 ps and the SDC's derates
(slack at the worst register behind each pin, ps)::

  pin                FF flat   FF view   gap    SS flat   SS view   gap
  phy_syn_valid      -104.7    -101.4    3.3    -152.4    -142.7    9.7
  phy_syn[0]          -92.9     -88.9    4.0    -126.2    -115.1   11.1
  phy_rd_valid       -100.3     -96.7    3.6    -165.0    -155.5    9.5
  phy_rd_data[0]     -102.2     -97.5    4.7    -134.0    -122.8   11.2
  phy_rd_tag[0]       -98.2     -94.4    3.8    -134.4    -124.6    9.8

The view's hold arcs carry the slice's internal clock latency without the
late derate that flat timing puts on it, so the view is 3.3 to 4.7 ps
optimistic at FF and about 10 ps at SS. The top's hold margin of 8 ps
covers the FF gap. The rest of run 010's miss came from the tree, which
clocked the slices' registers up to 66 ps after the top's mean; the
branches now keep them within 12.5 ps at SS.

Routing and sign-off
====================

Global routing ended without overflow (10.0% of the capacity used, M7
0.2%) at setup +13.0 ps and hold +8.0 ps on the estimate, after the slew
repair on the global routes buffered 31 nets. Detailed routing went from
9,633 violations at iteration 0 to 0 at iteration 4. The timing ECO stage
swapped 101 cells::

  before   setup    74.3 ps  hold    -5.3 ps
  after    setup    73.9 ps  hold     3.4 ps

The first sign-off of this database failed parasitics, power and IR: each
branch buffer had the name of the net it drives, which Verilog and SPEF
cannot tell apart::

  fail SS: 11 of 31269 loaded nets have no or partial parasitics: clock_root_delay_0, u_slice3_clock_1, ...
  ERROR: Cannot add cell `\clock_root_delay_0' because a signal with the same name was already created

The 11 buffers were renamed on the final database by a script (same cells,
places and wires), the netlist, DEF and SPEF were written again from it,
and the flow names them apart since 827ebc0. The second sign-off of the top
ended in SIGNOFF FAIL with 26 checks passed. Slew, clock slew and IR drop,
which were pending from run 010, passed, and their rows were stale. The one
design miss is hold at FF::

  fail hold/func/FF: -0.009488 ns (at least 0), phy_rd_data[848] to u_slice3/phy_rd_data[80]; 133 of 15467 endpoints miss

The drop on VDD is 0.40% (2.8 mV, at the log SRAMs), against 2.88% at the
west end of the band in run 010. The grid was not changed, and the cause of
run 010's spot near the ``ing_cmd`` port registers was not found again.

Clocks after routing
====================

The clock report of the finished levels gives the balance that the
branches reached after routing (mean arrival in ps, midway between early
and late)::

  corner  top registers        u_slice0  u_slice1  u_slice2  u_slice3
  SS      322.6 to 363.9, 342.1   411.9     383.1     387.6     414.1
  FF      186.7 to 218.0, 203.1   257.6     229.0     232.3     261.3

The top's registers lie within 41.4 ps at SS, and clock slew is 42.1 ps at
worst. The slices' registers come 41 to 72 ps after the top's mean at SS,
where the placement estimate had them within 12.5 ps: the routed branches
are slower than the estimate, most on the two outer slices, whose branches
run 245 um. The branch's last stage also drives about 50 um of wire to the
slice pin, so the pin sees a clock slew of 58 ps, while the view's arcs
were written for a sharp edge.

Flat timing
===========

Flat timing of both final netlists met setup in every mode and corner and
missed hold at FF::

  mode   corner  setup_wns  hold_wns  hold_tns  hold_viol  slice_hold  boundary_hold
  func   SS      36.4       11.9      0.0       0          20.6        50.4
  func   FF      261.4      -15.4     -1657.6   309        9.9         -15.4
  shift  SS      726.9      19.6      0.0       0          33.2        50.4
  shift  FF      834.1      -15.4     -1724.4   359        12.0        -15.4

The worst path runs from a top register, through one inverter, into slice
3's ``ing_cmd`` pin. The top's view-based timing gives it +3.7 ps and flat
timing -15.4 ps. The view's hold arc at that pin is 94.5 ps, while flat
timing puts the register 173.8 ps behind the pin and 65 ps of data delay
inside, which is 113.6 ps: the slow clock edge at the pin and the late
derate on the slice's tree are in flat timing alone. The gap on the slice
alone with a sharp clock edge was 4.5 to 4.9 ps at the ``ing_`` pins.

The next attempt balances the branches on the global-route parasitics,
puts each branch's last buffer beside the slice pin, and weighs FF as well
as SS, since the branches are mostly wire and the top's tree mostly cells.

Figures
=======

The top's figures are listed below against run 010.

=========================  ==================  ==================
Figure                     Run 010 (c09a13f)   Run 013 (984cbdc)
=========================  ==================  ==================
die                        466.13 x 234.90 um  464.616 x 231.390 um
die area                   109,494 um2         107,507 um2
utilization                70.3%               69.1%
top registers at the tree  236 to 537 ps       368.5 to 421.0 ps
hold cells                 7,460 buffers       2,864 HB4 cells
setup slack, SS            +57.8 ps            +59.4 ps
hold slack, FF             -1.8 ps             -9.5 ps
slew over the limit        37 pins             0
clock slew                 68.3 ps             42.1 ps
IR drop, VDD               2.88%               0.40%
power                      216.0 mW            215.4 mW
flat hold, FF              -16.9 ps, 344       -15.4 ps, 309
verdict                    FAIL                FAIL (hold at FF)
=========================  ==================  ==================

Own checks on the final netlists: scan shift through all 40 chains
(28,572 flops) and the four-state reset of the top passed, as did those of
the slice, the clock report and all eight targets (IR split 1.14%). The
ECO stage that adds cells (6e1f778) was not used: its test on the slice
stopped on one short.
