# rpb_top: four-channel write-data replay buffer

`rpb_top` protects the write data of four DRAM pseudo-channels of a GPU memory
controller. Each channel has a slice, the hardened partition `rpb_slice`, which
is placed four times. A slice encodes every 64-byte burst into eight (72,64)
SEC-DED codewords, sends them to the PHY, keeps them in six SRAMs until the
syndromes return, and replays and verify-reads a burst that arrived
uncorrectable, up to three times. The top logic holds the ingress pipelines
with admission control, an error-rate monitor per channel, a 256-record error
log and the APB4 registers. The block is built in ASAP7 for 1.0625 GHz at SS,
0.63 V and 100 C, with 26 SRAMs in all. Revision B also replays a burst with
two or more corrected codewords, and it is made as a metal-only change of the
slice on spare cells placed in the base.

<img src="doc/images/rpb_top_route.png" width="480" alt="rpb_top routed (run 044, release 1.3.1): four slices on the south edge, top logic and log SRAMs in the band above, the channels between slices empty">

The [specification](doc/spec.rst) gives the function, floorplan, clocking and
budgets, and the [interface and register map](doc/interface.rst) gives the
ports, registers and ordering rules. Hand-off is described in the
[integration notes](doc/integration.rst). The [design review](doc/design_review.rst)
and the [protocol models](doc/protocol_models.rst) hold the review findings
and the Murphi models.

## Targets and results

Release 1.3.1 (commit a6edee1, tag `release-1.3.1`) is the current
release. It differs from release 1.3 (b383775) only in the route and cell
ECO stages: release 1.3's commit, built from another checkout, left four
M3 end-of-line violations on the top, which its ECO stage had counted
apart and let pass. The stages now route again every marker that the
router's checker finds afresh on the written database and fail with any
left. Its release run, run 044, is one `make signoff` with an empty HOME
on a copy of run 043's build folder, whose stage results up to the hold
stages came from an empty one and which run 044 left as they were. It
gave SIGNOFF PASS on the slice, the block and revision B of both, and
every own check passed, flat timing of both revisions and `make handoff`
among them. The RTL holds the core reset
mend: the top's core logic enters and leaves reset with the slices, so no
report, count or record of an ended entry reaches the pins, a burst on
`dfi_` leaves whole through a core reset, and a status answer stays until
the APB side has taken it. The specification, the interface, the review
table and the two Murphi models are closed, and the self-checking
testbench passes its twelve runs on both levels of both revisions.

The table gives each target of the specification with its figure for
each revision in run 044. SRAM timing rests on typical-only Liberty, so
timing figures are estimates.

| Target | Limit | Revision A | Revision B |
|---|---|---|---|
| Throughput, window 96, syndromes at 180 cycles | 136 GB/s | 136.00 GB/s | 136.00 GB/s |
| Throughput, 0.54% of bursts corrected twice or more | reported | - | 134.61 GB/s |
| Replay latency, syndrome pins to first beat | at most 7 cycles | 6 to 7 cycles | 6 to 7 cycles |
| Slice setup at SS, routed | WNS >= 0 | +19.0 ps | +19.0 ps |
| Slice hold, routed | WNS >= 0 at every corner | +3.2 ps at FF | +3.3 ps at FF |
| Top setup at SS, routed | WNS >= 0 | +61.0 ps | +61.0 ps |
| Top hold, routed | WNS >= 0 at every corner | +8.0 ps at FF | +8.0 ps at FF |
| Flat setup at SS, both netlists | WNS >= 0 | +36.9 ps; +116.7 ps through the slice boundary | +32.3 ps; +116.8 ps through the boundary |
| Flat hold at FF, both netlists | WNS >= 0 | +3.2 ps | +3.3 ps |
| Flat hold at the slice boundary registers | at least 6 ps | 15.0 ps at FF | 15.0 ps at FF |
| Slice clock pins apart on the routed wires (`slice_clock_pins`) | 11 ps at SS and FF | 7.6 ps at SS, 8.6 ps at FF | the same |
| Slew at the slice clock pins (`slice_pin_slew`) | the slice clock port's, 20.8 ps at FF | 10.8 to 11.5 ps at FF | the same |
| Clock slew at TT, every clock-net pin (`clock_net_slew`) | at most 60 ps | 55.5 ps (slice), 54.8 ps (top) | the same |
| Top register skew at SS, routed | about 60 ps | 50.3 ps | the same |
| Slice hold cells | at most 2,000 | 1,842 | 1,842 |
| Top hold cells | a few hundred | 2,984 | the same |
| Slice size at synthesis | 25,000 cells | 20,743 logic cells (22,452 with buffers and ties) | 20,822 (22,567) |
| Top size at synthesis | 14,000 cells | 17,088 logic cells (17,861 with buffers and ties) | the same |
| Block placed cells | about 114,000 | 136,373 standard cells (133,650 without spares) | 136,373 |
| SLVT share | at most 32% | 15.3% (slice), 3.7% (top) | the same |
| Partition utilization | 48 +- 1.5% | 47.6% | 47.6% |
| Slice outline | about 1:1.5, at most 16,900 um2 | 16,877 um2 (106.488 x 158.490 um) | the same |
| Block outline | about 2:1, at most 109,500 um2 | 107,507 um2 (464.616 x 231.390 um) | the same |
| Channels between slices | at most 12 um | 11.448 um | the same |
| Spare cells | about 2% of each level's standard cells | 2.1% (slice, 567), 1.7% (top, 455) | 562 left in the slice |
| ECO cells added and moved | at most 150 | - | 0 (5 spares taken; 22 nets rerouted: 16 for the patch and 6 tie nets that the router had ripped up, row `eco_stage`) |
| Revision B as a metal-only change | no base layer changed | - | 9 layers differ (M1 to M5, V1 to V4), none a base layer |
| Top ECO stage | no pin over the slew limit | 0 pins over (0.8 ps of slew slack), 325 hold cells, 0 routing violations found afresh in 2 rounds | the same |
| Static IR drop, VDD and VSS | 1% slice, 2% top, 3% together | slice 0.742% and 0.754%, top 0.400% and 0.400%, together 1.142% and 1.153% | slice 0.743% and 0.754%, top 0.400% and 0.395%, together 1.143% and 1.149% |
| Power at TT, workload | reported | 215.12 mW (block), 47.02 mW (slice) | 215.32 mW (block), 47.12 mW (slice) |
| Coverage, lines and branches | at least 90% | lines 100% on both levels, branches 98.3% (slice) and 97.9% (top) | the same |
| Mutants caught, all and control | 85% and 70% | slice 30 of 30 and 19 of 20, top 28 of 30 and 20 of 20 | slice 30 of 30 and 19 of 20, top 30 of 30 and 20 of 20 |
| Slice, whole sign-off | every check | SIGNOFF PASS (29 checks) | SIGNOFF PASS (29 checks, equiv and frozen among them) |
| Block, whole sign-off | every check | SIGNOFF PASS (29 checks) | SIGNOFF PASS (29 checks) |
| `make signoff` | every step passes | 30 of 30 steps passed in 1 h 52 min on run 043's stage results up to the hold stages, which run 043 built from an empty build folder | both revisions in the same run |

## Open items

Each open item stands as a row of the pending list `signoff/pending`, with
its figure and cause. The rows are listed below.

| Row | Figure | Cause |
|---|---|---|
| `clock_tree` | 2,984 top hold cells against a few hundred, 1,854 of them between a top input port and its register (run 044) | each input port path keeps the 5% derate on about 450 ps of clock latency |
| `view_output_arcs` | hold at a slice output read 12.9 to 14.5 ps more hopefully by the top than by flat timing (run 031) | the views' clock-to-output arcs hold each output's latest path |
| `eco_stage` | the ECO stage's count of kept nets whose wires changed counts kept clock nets whose rule it lifts (80 and 48, the same shape by shape in `make eco-wires`, run 044); after the top's last round the router reported 4 markers that its checker, run afresh, did not find; the route stage's rounds caught a laid short but were not seen to mend it (record 042); one trial top (run 037) kept 72 routing violations beside the `phy_rd_data` pins | the count compares wire encodings, not shapes; the router rips up kept nets, which have no guides while it runs, and the stage routes them again within their guides (59 on the top, 6 tie nets on revision B); the trial's cause was not found |

The weaknesses that no pending row covers, such as the limits of the spare
plan, and the releases with their runs are described in the
[release and run history](runs/history.rst).

## Build and sign-off

`make signoff` builds both levels from synthesis to GDS, makes revision B's
ECO on the routed slice, and runs the `signoff` command on both levels of
both revisions with the project's own checks and `make handoff`. Its last
line counts the steps that passed, stayed open and failed. It runs outside
CI. The design is signed off when every level gives SIGNOFF PASS and every
own check passes. Every ECO script and patch in the tree runs in it:
revision B's patches and metal-only ECO in `eco/`, and the top's cell ECO
stage. None is kept for an older layout.

The test command is `make ci`, which runs on every landing.

`scripts/stage_md5.sh BUILD` lists the MD5 of every stage result, so that
two builds of one commit can be compared.

`build/` is a folder or a link to one, and it is rebuilt from the committed
files alone. A stage reruns only when the content of its inputs changes.
Yosys runs on one thread and OpenROAD on four (eight for routing), so that
runs repeat. Every tool step runs under `scripts/tool_env.sh` in a fixed
environment built from nothing, because the tools' results were found to
depend on the whole process environment (run 030). The installed
`openroad` also passes its working directory to the program, so the top's
layout follows the length of the checkout's path as well: release 1.3's
commit gave a different top from `/work/rc5` (run 040) than from a path
one character longer (run 042), while the slice came out the same.
Builds from paths of equal length gave the same databases (runs 042 and
043, each stage result up to the top's hold stage).

The route stage and the cell ECO stage route again the nets of every
marker that the detailed router leaves and that its checker, run afresh
on the written database, finds again, and they fail with any left, so no
layout with a routing violation reaches sign-off from them
(`flow/lib/reroute.tcl`).

The build needs these installed tools:

- the machine's `signoff` command, which is the project's sign-off
- Yosys with `read_slang`
- OpenROAD
- Verilator and Icarus Verilog
- KLayout
- the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`
- Debian's `rumur`, for the Murphi models

The main commands are listed below.

| Command | What it does |
|---|---|
| `make ci` | the test command, run on every landing (537 s in the CI of b383775; 1,082 s at a6edee1 beside run 044) |
| `make signoff` | every level and revision to GDS, with sign-off and own checks (2 h 27 min from an empty build folder in run 040; 1 h 52 min from the hold stages on in run 044) |
| `make slice-place` | the slice through placement |
| `make top-place`, `make top-check`, `make top-check-cases` | the top's placement and its floorplan checks |
| `make slice-eco`, `make top-eco` | the cell ECO stage on a level's routed database |
| `make eco-wires`, `make eco-wires-cases` | the ECO stage's disturbed nets compared shape by shape |
| `make route-repair-case` | a short laid on the routed slice, which the route stage's check must catch and its rounds mend (caught, not mended: record 042) |
| `make cell-count` | placed standard cells of each final database by kind |
| `make slice-picture`, `make top-picture` | the placed and final layout pictures |
| `make rev-b-picture` | revision B's slice with its spares and rerouted nets |
| `make rev-b-tree`, `make rev-b-synth` | revision B's patched sources and slice synthesis |
| `make rev-b-patch`, `make rev-b-patch-cases` | revision B's patch with its equivalence proof, and its bad inputs |
| `make rev-b-layout` | revision B's ECO on the routed slice, through GDS and views |
| `make rev-b-masks` | the layers in which revision B's GDS differs, failing on a base layer |
| `make rev-b-signoff`, `make rev-b-signoff-top` | the sign-off runs of revision B's slice and block |
| `make rev-b-checks`, `make rev-b-targets` | revision B's own checks and targets |
| `make handoff`, `make handoff-cases` | the hand-off views of both revisions, and the checks' bad inputs |
| `make model` | both Murphi models |
| `signoff run signoff/rpb_top.toml` | the sign-off of one level |
