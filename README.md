# rpb_top: four-channel write-data replay buffer

`rpb_top` protects the write data of four DRAM pseudo-channels of a GPU memory
controller. Each channel has a slice, the hardened partition `rpb_slice`, which
encodes every 64-byte burst into eight (72,64) SEC-DED codewords, sends them to
the PHY, keeps them in six SRAMs until the syndromes return, and replays and
verify-reads a burst that arrived uncorrectable, up to three times. The top
holds the ingress pipelines with admission control, an error-rate monitor per
channel, a 256-record error log and the APB4 registers. The block is built in
ASAP7 for 1.0625 GHz at SS, 0.63 V and 100 C, with 26 SRAMs in all.

<img src="doc/images/rpb_top_route.png" width="480" alt="rpb_top routed (run 026): four slices on the south edge, top logic and log SRAMs in the band above, the channels between slices empty">

The documents are `doc/spec.rst` (specification, floorplan and clocking),
`doc/interface.rst` (ports, registers and ordering rules),
`doc/design_review.rst` (review findings), `doc/integration.rst` (hand-off notes) and `doc/protocol_models.rst` (the
Murphi models).

## Targets and results

Each figure names the run in `runs/` or the check that made it and the commit
it was made at. Figures at placement use ideal clocks and placement
parasitics, so they are estimates until the routed sign-off run; SRAM timing
rests on typical-only Liberty and is an estimate too.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Throughput, window 96, syndromes at 180 cycles | 136 GB/s | 136 GB/s | 022 (sign-off bench `workload`) | 321ba30 |
| Setup at SS, slice, routed | WNS >= 0 | +12.4 ps (revision B +9.9 ps); release 1.0: +36.8 ps, release 1.0.1: +40.7 ps (run 019) | 022 | 321ba30 |
| Hold, slice, routed | WNS >= 0 at every corner, 6 ps kept for flat timing at the boundary | +1.0 ps at FF on a shift hop inside the slice (revision B +0.06 ps); inputs +16.3 ps at FF; boundary registers 23.6 ps in flat timing; release 1.0: +11.7 ps, release 1.0.1: +10.5 ps, each path repaired to 12 ps | 022 | 321ba30 |
| Setup at SS, top, routed | WNS >= 0 | +34.7 ps (revision B block the same); release 1.0: +29.6 ps | 022 | 321ba30 |
| Hold, top, routed | WNS >= 0 | +10.3 ps at SS (`scan_in[6]`), +8.0 ps at FF; revision B block the same; the flow's port hold within 0.1 ps of sign-off's on both levels; release 1.0: +0.25 and +4.4 ps | 022 | 321ba30 |
| Flat timing, both netlists | setup and hold met | met in both modes at SS and FF: func SS setup +26.4 ps, FF hold +1.0 ps, boundary hold 23.6 ps (revision B +25.0, +0.1, 25.5 ps); release 1.0: +22.0 ps, +8.1 ps | 022 | 321ba30 |
| Slice size | 25,000 cells | 20,542 logic cells at synthesis (sign-off count), ENTRIES = 128 | 012 | ffb70ef |
| Top size | 14,000 cells | 17,007 logic cells at synthesis (21% over) | 013 | 984cbdc |
| SLVT share | at most 32% | slice 10.3%, top 6.0% (both revisions) | 022 (`make check-targets`) | 321ba30 |
| Partition utilization | 48 +- 1.5% | 46.7%; release 1.0: 49.1% | 022 (`make check-targets`) | 321ba30 |
| Slice outline | about 1:1.5, at most 16,900 um2 | 106.488 x 158.490 um, 16,877 um2 | 012 | ffb70ef |
| Block outline | about 2:1, at most 109,500 um2 | 464.616 x 231.390 um, 107,507 um2 | 013 | 984cbdc |
| Channels between slices | at most 12 um | 11.448 um; since run 026 blocked, no cells or rows in them | 022 (`make check-targets`), 026 | 321ba30, dfea328 |
| Spare cells | about 2% of each level's standard cells | slice 504 (1.98%), top 507 (1.93%); none in release 1.1 | 026 (`scripts/spare_distance.tcl`) | dfea328 |
| Revision B as a metal-only change | 0 cells added or moved, no base layer changed | 0 added, 0 moved, 5 spares taken; M1 to M5 and V1 to V4 differ (release 1.1: 7 cells added, 16 base layers differ) | 026 (`make rev-b-masks`) | dfea328 |
| Top register skew, SS, routed | about 60 ps | 56.5 ps at 399.7 ps mean insertion; slices' sink means 1.4 to 11.5 ps after the top's mean (release 1.0.1: 3.6 to 27.9 ps); slice 255.6 ps mean, 51.4 ps skew | 022 (`make clock-report`) | 321ba30 |
| Slice hold cells | at most 2,000 | 1,665 (release 1.0: 7,231) | 022 (`make cell-count`) | 321ba30 |
| Top hold cells | a few hundred | 3,174, two of them the ECO stage's (pending row clock_tree, four attempts missed); release 1.0: 3,048. On main since: 2,583 with the chains ordered by leaf (run 023); 2,486 in run 028, five of them the ECO stage's; 2,361 in run 031, one of them the ECO stage's (run 030's trial of the same commit: 3,002) | 022, 023, 028, 031 (`make cell-count`) | 321ba30, 08679ae, 6428b52 |
| Clock slew | at most 60 ps | slice 36.0 ps, top 42.8 ps at TT (release 1.0.1: 29.0 and 42.1 ps) | 022 | 321ba30 |
| Clock slew, release 1.2 runs | at most 60 ps | run 031: slice 36.9 ps, top 45.2 ps at TT on register and macro clock pins; on every clock-net pin (target `clock_net_slew`) slice 54.7 ps, top 55.1 ps (run 029's trial: 79.0 ps); run 028: top 45.6 ps, run 026: 74.3 ps | 031 (`make clock-slew`) | 6428b52 |
| Slice clock pins, routed | within about 10 ps (target `slice_clock_pins`: 11 ps) at SS and FF | run 031: 5.0 ps at SS, 7.7 ps at FF (run 028: 11.2 and 12.1 ps, missed; release 1.1: 10.1 ps at SS) | 031 (`make clock-report`) | 6428b52 |
| Slew at the slice clock pins | within the slice's own clock port's (24.9 / 37.1 / 18.2 ps at TT / SS / FF), target `slice_pin_slew` | run 031: 12.3 to 14.1 ps at TT, 17.1 to 20.4 ps at SS, 10.0 to 10.9 ps at FF (run 029's trial: up to 26.5 ps at TT) | 031 (`make clock-slew`) | 6428b52 |
| Flat timing, release 1.2 runs | setup and hold met, boundary hold at least 6 ps | run 031, port budgets counted from the top's reference register: func SS setup +41.8 ps (revision B +39.5 ps), both inside the slices; func FF hold -2.5 ps at 20 endpoints (revision B -2.9 ps at 24), `phy_rd_data` into slice 3, missed (pending row `flat_port_hold`); boundary hold 6.6 ps at FF (revision B 6.8 ps). Run 028, counted from the mean of every sink: setup +1.8 ps, hold +2.4 ps | 031 (`make flat-sta`) | 6428b52 |
| Replay latency, syndrome pins to first beat | at most 7 cycles | 6 to 7 over 97 checked replays | 012 (sign-off bench `replay`) | ffb70ef |
| Coverage, lines / branches | at least 90% | slice 100% / 98.3%, top 100% / 98.2% | 012, 013 | 984cbdc |
| Mutants caught, all / control | 85% / 70% | slice 30 of 30 / 19 of 20, top 28 of 30 / 20 of 20 | 012, 013 | 984cbdc |
| Power, TT, workload | reported | slice 46.64 mW, block 213.34 mW (revision B 213.49 mW); release 1.0: 47.16 and 215.4 mW | 022 | 321ba30 |
| Static IR drop | 3% per rail (1% slice, 2% top) | slice 0.742%, top 0.400% on VDD (1.142%), 1.146% on VSS; revision B 1.142% and 1.147% | 022 (`make check-targets`) | 321ba30 |
| Slice, whole sign-off | every check | SIGNOFF PASS, 29 checks, built from an empty folder | 022 | 321ba30 |
| Top, whole sign-off | every check | SIGNOFF PASS, 29 checks, built from an empty folder | 022 | 321ba30 |
| Revision B slice, whole sign-off | every check | SIGNOFF PASS, 29 checks, built from an empty folder; equiv decides every register. Release 1.0.1: SIGNOFF OPEN on equiv (run 019) | 022 | 321ba30 |
| Revision B block, whole sign-off | every check | SIGNOFF PASS, 29 checks. Release 1.0.1: SIGNOFF OPEN on levels (run 019) | 022 | 321ba30 |
| ECO cells added and moved | at most 150 | 7 added (5 of the patch, 2 for slew), 0 moved, 20 nets rerouted clean in one round | 022 | 321ba30 |
| Top ECO stage | no pin over the slew limit | no pin over it before the stage (18.5 ps of slew slack); two hold cells, 4 nets rerouted in one round of 7.2 minutes, 0 violations | 022 | 321ba30 |
| Throughput, revision B, 0.54% of bursts corrected twice or more | reported | 134.61 GB/s | 022 (sign-off bench `workload`) | 321ba30 |
| Block placed cells | 114,000 | 128,807 standard cells and 26 SRAMs: 4 x 25,499 in the slices and 26,811 in the top; of these 9,834 hold cells (1,665 a slice, 3,174 in the top) and 7,602 repair buffers (1,568 a slice, 1,330 in the top), 111,371 without them; revision B 128,835. Release 1.0: 151,660 with 31,972 hold cells | 022 (`make cell-count`) | 321ba30 |
| CI time | about 20 minutes | 16 of 16 steps in 499 s on a clean clone, empty HOME, the new bad cases caught (768 s at ce3c85f, 627 s at 08679ae) | CI run at 8554e74 | 8554e74 |
| `make signoff` from an empty build folder | both levels and revision B, every own check | 2 h 50 min on 15 cores: 26 passed, 0 open, 0 failed (release 1.0.1: 24 passed, 2 open) | 022 | 321ba30 |

## Status

Closed: the specification, interface and review table; the two Murphi models
(`make model`); the full RTL at its full size; the self-checking testbench,
whose twelve runs pass on both levels; constraints by mode; both levels
from synthesis to GDS through scan stitching, clock trees, routing, a timing
ECO stage and finish; the slice's views; `make signoff`, which ran on
both levels from a clean checkout (runs 010, 016, 019 and 022, the last two from an empty build folder); coverage in CI.

RTL freeze is declared at commit c09a13f (the RTL last changed in e9b297d):
from here on an RTL change needs a reason from a report, a review or a
failing test, written in its commit. At the freeze, from run 010:

| Level | Cell area | Macro area | Core | Die | Utilization |
|---|---|---|---|---|---|
| `rpb_slice` | 4,256 um2 | 3,521 um2 (6 SRAMs) | 105.84 x 159.84 um | 108.0 x 162.0 um | 46.3% |
| `rpb_top` | 4,524 um2 | 71,388 um2 (4 slices, 2 SRAMs) | 463.97 x 233.28 um | 466.13 x 234.90 um | 70.3% |

The slice's core was then derived again from these figures at 48%. The
levels of runs 012 and 013 are listed below.

| Level | Cell area | Macro area | Core | Die | Utilization |
|---|---|---|---|---|---|
| `rpb_slice` | 4,426 um2 | 3,521 um2 (6 SRAMs) | 104.328 x 156.330 um | 106.488 x 158.490 um | 49.1% |
| `rpb_top` | 4,283 um2 | 68,914 um2 (4 slices, 2 SRAMs) | 462.456 x 229.770 um | 464.616 x 231.390 um | 69.1% |

Run 014 built both levels again from synthesis at 32a596f in a build
folder that started empty, and made revision B by the ECO stage on its
routed slice. Run 015 added the cell ECO stage to the top's chain, whose
slew repair on the extracted wires took the one pin that run 014 left
3.2 ps over the limit. Run 016, the release run, is one `make signoff` at
1720716 in a clean checkout of main; the stamps found every layout of runs
014 and 015 current, so its layout steps took seconds, and the four
sign-off runs and every own check ran in full (2 h 14 min):

    signoff: 24 passed, 2 open (every miss on the pending list), 0 failed

Revision A is signed off at both levels: `rpb_slice` SIGNOFF PASS and
`rpb_top` SIGNOFF PASS, 29 checks each. Flat timing, scan shift through
all 40 chains, four-state reset, the clock report, the targets and `make
handoff` pass for both revisions.

**Release 1.0 is commit 1720716**, the commit of run 016: revision A
signed off at both levels, revision B delivered with its sign-off open on
one tool limit. Release 1.0 did not rebuild from an empty build folder:
it was signed off on the layouts of runs 014 and 015, and a `make signoff`
at 538ff7f on an empty folder failed in the top's cell ECO stage (201
routing markers). Run 017 found why builds did not repeat (scan
stitching removed tie cells in the order of their handles' memory
addresses), fixed it, estimated the top's M6 with its fitted capacitance
and gave the ECO stage 30 routing passes a round.

**Release 1.0.1 is commit 99ea0b9** (tag `release-1.0.1`), signed off by
run 019: one `make signoff` in a clean clone with `build/` linked to an
empty folder, on a machine set up anew, built every level from synthesis
and ended in 2 h 52 min:

    signoff: 24 passed, 2 open (every miss on the pending list), 0 failed

`rpb_slice` and `rpb_top` are SIGNOFF PASS with 29 checks each, and every
own check passed for both revisions. The slice's files came out byte for
byte as in run 017's two builds, from synthesis to the views, and the top's tree and hold stages as in a first release run
of the same morning, which ended with its machine. The top's cell ECO
stage was left one hold cell and routed it clean in one round. Revision B
stays as before: delivered, its runs SIGNOFF OPEN on the `tool:` row of
equiv, which was tried again in this run and left `codeword[68]`
undecided.

**Release 1.1 is commit 321ba30** (tag `release-1.1`), signed off by run
022: one `make signoff` in a clean clone with `build/` linked to an empty
folder and an empty HOME built every level from synthesis and ended in
2 h 50 min:

    signoff: 26 passed, 0 open (every miss on the pending list), 0 failed

    SIGNOFF PASS rpb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS rpb_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rpb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS rpb_top_eco: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both levels of both revisions are signed off, and every own check passed
for both. The figures in the table above are run 022's. Release 1.1 takes
back hold-repair area and power (runs 020 to 022):

- The slice repairs hold by path class (specification, "Hold margins by
  path class"): 8 ps on the estimates and 1 ps on extracted wires inside
  the slice and on shift hops, 14 ps and 7 ps at its ports, with the
  kit's delay cells, chains ordered by clock leaf once the tree is built,
  and clusters of 20 registers within 35 um. Slice hold cells 7,231 to
  1,665, standard cells 31,246 to 25,499, utilization 49.1% to 46.7%,
  setup +40.7 to +12.4 ps, hold +10.5 to +1.0 ps at FF (a shift hop
  inside the slice), power 47.16 to 46.64 mW (run 022 against run 019).
- The repair stages read the port budgets against the register that
  sign-off takes at each corner; the flow's worst port hold and
  sign-off's agree within 0.1 ps at SS and FF, inputs and outputs, on both
  levels (run 022), where release 1.0 saw 10 ps against 0.25.
- The block: 151,661 to 128,807 standard cells, hold cells 31,958 to
  9,834, power 215.41 to 213.34 mW; top setup +34.7 ps, hold +10.3 ps at
  SS and +8.0 ps at FF; flat timing met with 23.6 ps of boundary hold at
  FF.
- Revision B's ECO on the new slice added 7 cells and moved none; its
  equiv decided every register, so revision B's slice and block are
  SIGNOFF PASS in a release run for the first time. The proof decided on
  the new routed netlist, not through a change made for it (run 021).
- Clock insertion, skew and slew of each level and flat, before and
  after, are in run 022's record: the slice's insertion delay stayed at
  255.6 ps at SS (256.5 before), the flat skew fell from 85.0 to 72.5 ps at
  SS, and the slice's clock slew rose from 29.0 to 36.0 ps (limit 60).

Since release 1.1, main orders the top's scan chains by clock leaf once
its tree is built, as the slice's are (run 023, a build of the branch, not
a release run): the top's hold cells on shift hops fell from 797 to 167,
the top's from 3,174 to 2,583 and the block's standard cells from 128,807
to 128,223, with top setup +31.5 ps and hold +21.3 ps at SS and +8.1 ps
at FF. On that build the top's sign-off is SIGNOFF PASS (30 checks, whole,
without `--record`), and scan shift through all 40 chains, four-state
reset, flat timing, the clock report and `make handoff` pass; revision
B's block on it is SIGNOFF PASS (30 checks), with its scan shift,
four-state reset and flat timing passing.

Release 1.2 is not made yet. Its work is on main: spare clusters in the
base of both levels, revision B as a metal-only change on them, and the
top's channels between slices blocked (runs 024 to 026). Its first release
run (run 026, `make signoff` at dfea328 in a clean clone with `build/`
linked to an empty folder and an empty HOME) signed off the slice and
revision B's slice and missed at the top:

    SIGNOFF PASS rpb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS rpb_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL rpb_top (not signed off): 28 passed; failed: clocks
    SIGNOFF FAIL rpb_top_eco (not signed off): 28 passed; failed: clocks
    signoff: 21 passed, 0 open (every miss on the pending list), 6 failed

- Spares: 24 clusters of 21 cells in the slice (504 cells, 1.98% of its
  other standard cells) and 39 clusters of 13 cells in the top (507,
  1.93%), every standard cell 11.3 um (slice) and 13.0 um (top) from its
  nearest cluster on average; kinds by level in the specification,
  section on spare cells. Slice utilization 47.0%.
- Revision B takes five spares (AND3, OA21, INV, AND2 and OR2), adds,
  removes, moves and resizes no cell, and routes 19 nets; sign-off's
  `frozen` check passes with `base_layers`, and the two revisions' block
  GDS differ in M1 to M5 and V1 to V4 alone (`make rev-b-masks`, 9 of
  39 layers, none a base layer).
- Block: 130,770 placed standard cells, 128,247 without the 2,523 spares
  (release 1.1: 128,807); power at TT on the workload 213.45 mW (release
  1.1: 213.34 mW).
- Missed: the top's clock slew at TT, 74.3 ps against 60 on 4 pins of a
  gated APB branch that ran round a log SRAM; flat timing's hold at FF at
  slice 3's boundary registers, -0.0 ps (revision B -0.2 ps), because
  slice 3's clock pin arrived up to 33 ps after the others on the routed
  wires.

Run 027 read both misses on run 026's databases (`scripts/branch_report.tcl`,
`scripts/clock_slew.tcl`): the global router had put slice 3's first
branch stage on M2 (92.4 um) against the clock layers M4 to M7, and the
tree builder had left the APB leaf's buffer east of `u_log_low` and its
registers west of it. The fixes (08679ae): a leaf whose sinks lie on two
sides of a macro gets a copy of its buffer beyond it; the route stage
routes any clock net above the leaves that lies off the clock layers
again on them alone; branch stages of 60 um; and the hold stage balances
the slice pins on the extracted wires by the branch buffers' flavours.
The second release run (run 028, `make signoff` at 08679ae from an empty
build folder and an empty HOME, 2 h 40 min) gave:

    SIGNOFF PASS rpb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS rpb_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL rpb_top (not signed off): 28 passed; failed: clocks
    SIGNOFF FAIL rpb_top_eco (not signed off): 28 passed; failed: clocks
    signoff: 25 passed, 0 open (every miss on the pending list), 4 failed

- The top's `clocks` failed on one item alone: the pending row that run
  026 left, under which nothing failed any more (sign-off refuses such a
  row). Every clock item passed; worst clock slew at TT 45.6 ps on the top
  (an ungated leaf; no gated branch among the ten worst) and 36.9 ps on
  the slice. The row is removed since.
- `targets` and `rev-b-targets` failed on `slice_clock_pins` alone: the
  four slice clock pins lie 11.2 ps apart at SS and 12.1 ps at FF
  (run 026: 33.2 and 37.2 ps) against 11 ps.
- Flat timing passes on both revisions with 17.4 ps (revision B 17.6 ps)
  of hold at the slice's boundary registers at FF; func setup at SS is
  +1.8 ps (revision B +0.1 ps), since the flavour swaps slowed slices 1
  and 2 at SS.
- The top's ECO stage added 5 hold cells (run 026: 342, all of them on
  paths into slice 3, whose clock came late); top hold cells 2,486, block
  130,668 standard cells (128,145 without spares), 213.53 mW at TT.

Run 029 (a top built on run 028's slice from the tree stage on, not a
release run) moves each branch's last buffer away from its slice pin
until the four pins lie within 3 ps on the tree stage's estimate: on its
routed wires they lie 4.1 ps apart at SS and 7.8 ps at FF, flat timing
passes with 13.6 ps of boundary hold at FF, and hold inside the slices in
flat timing falls from 2.4 to 1.4 ps, since two slice pins now see up to
30 um of wire after their last buffer.

Run 030 read four findings of the review of 1ba0dc9 on run 028's
databases and a trial top (record `runs/030_flat_setup_and_slice_edge.rst`):

- Flat setup's 25 ps went to the port budgets' reference register, not to
  the slices: flat timing took the register nearest the mean of every
  sink, the slices' registers among them (24 to 36 ps after the top's at
  SS), where the top's sign-off and the block's port contract count from
  the top's own registers; the worst path, `ctl_wlast[1]` to
  `u_ingress1.ready_q`, read +1.8 ps flat and +27.0 ps in the top's
  sign-off, while the slice paths read 41.8 ps in both. Flat timing now
  counts from the top's register.
- The last branch buffer stays beside each slice pin, and the fine balance
  moves the buffer ahead of it instead; the slice pins' slew is a target
  at TT, SS and FF against the slice's own port slew.
- Each copy of a split leaf buffer gets a feed buffer of its own; every
  clock-net pin of both levels is held to 60 ps at TT (`clock_net_slew`).
- The trial and the release run part in the tree stage's second half
  because the flow's results depend on the process environment: the tree
  stage run again under the release run's `env -i` gave its database byte
  for byte, and under the interactive shell the trial's.

The third release run (run 031, `make signoff` at 6428b52 from an empty
build folder and an empty HOME, 2 h 32 min) gave:

    SIGNOFF PASS rpb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS rpb_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rpb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS rpb_top_eco: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    signoff: 27 passed, 0 open (every miss on the pending list), 2 failed

- `flat-sta` and `rev-b-flat-sta` failed: hold at FF -2.5 ps at 20
  endpoints (revision B -2.9 ps at 24), top input ports `phy_rd_data`
  into `u_slice3/u_comparator.port_data_q`. On the top's port budgets,
  which flat timing takes since run 030, an input that changes at the
  top's mean arrival meets slice 3's registers 18.3 ps after the top's at
  FF; the top's own timing reads the same ports through the slice's view
  11 ps more hopefully. Pending row `flat_port_hold`.
- Every target of both revisions passed: slice clock pins 5.0 ps apart at
  SS and 7.7 ps at FF, their slew 12.3 to 14.1 ps at TT, worst clock-net
  pin 55.1 ps at TT, boundary hold 6.6 ps at FF (revision B 6.8 ps).
- Top setup +68.8 ps at SS, hold +8.0 ps, both revisions; 2,361 top hold
  cells, one of them the ECO stage's; block 130,553 standard cells,
  128,030 without spares, 213.59 mW at TT on the workload (revision B
  213.73 mW). Revision B: 0 cells added or moved, 9 layers differ, none a
  base layer.

Release 1.2 is not made, no tag is set, and release 1.1 stays the
signed-off release. The layout pictures were not redrawn.

Open items and weaknesses, with their figures and causes in
`signoff/pending` (`clock_tree`, `eco_stage`, and from runs 030 and 031
`flat_port_hold`):

- Flat hold at FF on `phy_rd_data` into the latest slice (run 031: -2.5
  ps, revision B -2.9 ps; run 030's trial: -3.8 ps in slices 0 and 3).
  The slices' registers sit 10.6 to 18.3 ps after the top's at FF and
  15.6 to 21.3 ps at SS on the routed wires, where the tree stage aims
  within 15 ps of the top's mean on its estimate. Not tried: aiming the
  slices at the top's mean on the routed wires.
- The flow's results depend on the process environment from the tree
  stage's repairs on (run 030): a trial predicts a release run only under
  the release run's environment, and the two tops of 6428b52 held 3,002
  and 2,361 hold cells. The flow does not pin its tools' environment.
- The top's register skew at SS rose to 65.5 ps (run 031; run 028: 53.8
  ps), its earliest registers at 392.9 ps against 399.8 ps; which leaves
  moved, and whether the split copies' feeds moved them, was not read.

- Spare cells (design review, S1, S4, S6 and S7): a patch cell takes
  only a spare of its own function, and no mapping onto the stocked
  functions is built; one or two cells of a kind per cluster cover a fix
  of a few gates, and a wider one is a cell ECO; the spare hold loop's
  setup guard does not time the wire to the spare; the goal of 150 cells
  counts no spare taken. A fix that needs a register has no spare flop.
- The top's hold cells (3,174 in release 1.1, 2,583 in run 023, 2,601
  in run 026 and 2,486 in run 028, against a few hundred): 1,838 of them (run 028) lie between a top input port and its
  register, where each path keeps the 5% derate on about 400 ps of clock
  latency without credit for the shared clock path (counted by
  `scripts/hold_paths.tcl`). Five attempts missed (runs 013, 014, 021 and
  023); the slice's insertion delay did not fall, since two delay buffers
  at the root of its register tree balance it to the branches behind its
  clock gates. Shorter gated branches in the slice's tree and useful skew
  for the port registers were not tried.
- Revision B's ECO leaves one shift hop in the slice 0.1 ps at FF against
  its own 1 ps margin; sign-off reads it met (+0.06 ps). The slice's own
  hold is +1.0 ps at FF on the same hop, which is the routing allowance
  that the specification gives paths inside the slice.
- The ECO stage's own count of disturbed nets compares wire encodings, not
  shapes, and counts the kept clock nets whose rule it lifts (81 on the
  top, 47 on revision B's slice in run 022). `make eco-wires` compared
  those nets shape by shape with the databases before the stage on the
  build of run 016 and found every shape the same on both levels; the
  stage's count itself still overstates them.
- The top logic is 21% over its estimate of 14,000 cells; it is neither
  padded nor cut.
- The top's hold cells at slice inputs are left to the ECO stage, because
  the global routes' estimate puts the top's register tree 16 to 24 ps
  later at FF than its extraction (run 017); 4 such cells in run 028.
- Revision B's equiv decides on a routed netlist whose encoder cone is
  built as before (run 018: 81 of the check bits' 800 XOR nodes shared
  with revision A's synthesis), so it rests on the tool's search within
  its 50,000 conflicts; a later change of revision A's layout can leave it
  undecided again, as in releases 1.0 and 1.0.1.

<img src="doc/images/rpb_slice_route.png" width="200" alt="rpb_slice routed (run 026): SRAM columns on both sides, logic in the central channel">
<img src="doc/images/rpb_slice_rev_b_spares.png" width="200" alt="rpb_slice revision B: spare clusters in cyan, the five spares that revision B takes ringed in red, its 19 rerouted nets in yellow (run 026)">

## Tools and commands

The project needs the machine's `signoff` command, which is the project's
sign-off, together with Yosys (with `read_slang`), OpenROAD, Verilator,
Icarus Verilog, KLayout and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`. The Murphi models need Debian's `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants of both levels, revision B's lock, design and bench on both levels with the ECO patch generator's bad inputs, side by side with the slice's placement, early sign-off of the placed slice and of the top's synthesized netlist, floorplan checks of the placed slice and of the top's floorplan, and the bad-case sets (17 minutes on 15 cores at be865ba) |
| `make top-place`, `make top-check`, `make top-check-cases` | the top's placement and the floorplan checks that judge placed cells, which `make signoff` runs |
| `make slice-place` | the slice through placement, into `build/` |
| `make signoff` | both levels from synthesis to GDS, revision B's ECO on the routed slice, the sign-off runs of both levels of both revisions with `--record` (figures in `runs/signoff.csv`), the own checks of both revisions and `make handoff`; outside CI, 2 h 50 min on 15 cores from an empty build folder (run 022), 2 h 14 min with the layouts current (run 016); its last line counts the runs that passed, stayed open and failed |
| `make eco-wires`, `make eco-wires-cases` | the nets that the ECO stage counted as disturbed, compared shape by shape with the database before the stage, on the top and on revision B's slice; the cases compare the rerouted nets, which must differ |
| `make cell-count` | the placed standard cells of each final database by kind (logic, flops, clock gates, tree, port buffers, repair, hold), into `build/cell_count` |
| `make slice-picture`, `make top-picture` | the placed and final layout pictures |
| `make rev-b-picture` | revision B's slice with the spare clusters, the spares taken and the rerouted nets |
| `make rev-b-masks` | the layers in which revision B's GDS differs from revision A's, failing on a base layer |
| `make model` | both Murphi models |
| `make handoff` | the hand-off views of both revisions under `build/handoff`, each with a manifest of checksums; `make handoff-cases` shows its checks failing on seven bad inputs |
| `make slice-eco`, `make top-eco` | the cell ECO stage on a level's routed database: slew and hold repair on the extracted wires, only the changed nets routed again; in the top's chain ahead of finish, beside the slice's |
| `make rev-b-tree`, `make rev-b-synth` | revision B's patched copy of the sources under `build/rev_b`, and its slice synthesis |
| `make rev-b-patch`, `make rev-b-patch-cases` | the functional patch of revision B on revision A's routed netlist, proved equivalent to the changed synthesis, and the generator's seven bad inputs |
| `make rev-b-layout` | revision B's ECO on revision A's routed slice, fill, netlist, parasitics, GDS and views |
| `make rev-b-signoff`, `make rev-b-signoff-top` | the sign-off runs of revision B's slice and block |
| `make rev-b-checks`, `make rev-b-targets` | scan shift, four-state reset and flat timing with the revision B slice, and the targets on revision B's sign-off runs |
| `signoff run signoff/rpb_top.toml` | the sign-off of a level |

`build/` holds every result and is rebuilt from the committed files. A stage
reruns only when the content of its inputs changes.
