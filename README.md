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

<img src="doc/images/rpb_top_route.png" width="480" alt="rpb_top routed (run 038, revision A of the core reset mend): four slices on the south edge, top logic and log SRAMs in the band above, the channels between slices empty">

The [specification](doc/spec.rst) gives the function, floorplan, clocking and
budgets, and the [interface and register map](doc/interface.rst) gives the
ports, registers and ordering rules. Hand-off is described in the
[integration notes](doc/integration.rst). The [design review](doc/design_review.rst)
and the [protocol models](doc/protocol_models.rst) hold the review findings
and the Murphi models.

## Targets and results

Release 1.2 (run 033, commit 5a474a5, tag `release-1.2`) is the last
signed-off release. Its release run gave SIGNOFF PASS on the slice, the
block and revision B of both, and every own check passed.

Main carries the core reset mend for release 1.3. The top's core logic
enters and leaves reset at the slices' edges, so no report, count or
record of an ended entry reaches the pins, a burst on `dfi_` leaves whole
through a core reset, and a status answer stays until the APB side has
taken it. Its second candidate run 038 (a8fc64b) made revision B as a
metal-only ECO of 5 spare cells on the mended slice, proved equivalent,
and passed flat timing of the slices' scan inputs, but both revisions of
the slice failed sign-off on the clock slew at the registers of four
clock leaves (67.4 ps at TT against 60). Main routes those leaves on the
clock layers (2ae9ac6). Run 039, `make signoff` at that commit, signed off
the slice (SIGNOFF PASS, clock slew 55.5 ps at TT), but the kernel stopped
its revision B ECO stage for want of memory while run 038 and CI ran
beside it, and the session ended during its top's sign-off, so it is no
release run. Release 1.3 is not made: it needs one `make signoff` of main
run alone.

The table gives each target of the specification against the newest figure
measured for it, with the run in `runs/` and the commit that made it. Run
033 is release 1.2's release run and run 038 the second candidate of 1.3.
SRAM timing rests on typical-only Liberty, so timing figures are estimates.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Throughput, window 96, syndromes at 180 cycles | 136 GB/s | 136 GB/s | 022 | 321ba30 |
| Throughput, revision B, 0.54% of bursts corrected twice or more | reported | 134.61 GB/s | 022 | 321ba30 |
| Replay latency, syndrome pins to first beat | at most 7 cycles | 7 cycles | 012 | ffb70ef |
| Slice setup at SS, routed | WNS >= 0 | +19.0 ps | 039 | 2ae9ac6 |
| Slice hold, routed | WNS >= 0 at every corner | +3.2 ps | 039 | 2ae9ac6 |
| Top setup at SS, routed | WNS >= 0 | +55.7 ps (on run 038's slice) | 038 | a8fc64b |
| Top hold, routed | WNS >= 0 at every corner | +8.0 ps (on run 038's slice) | 038 | a8fc64b |
| Flat setup at SS, both netlists | WNS >= 0 | +36.7 ps (revision A), +26.7 ps (revision B); through the slice boundary +100.7 ps | 038 | a8fc64b |
| Flat hold at FF, both netlists | WNS >= 0 | +2.3 ps (revision A), +2.4 ps (revision B) | 038 | a8fc64b |
| Flat hold at the slice boundary registers | at least 6 ps | 11.2 ps at FF | 038 | a8fc64b |
| Slice clock pins apart on the routed wires (`slice_clock_pins`) | 11 ps at SS and FF | 9.5 ps at FF | 038 | a8fc64b |
| Slew at the slice clock pins (`slice_pin_slew`) | the slice clock port's, 20.8 ps at FF | 12.0 ps at FF | 038 | a8fc64b |
| Clock slew at TT, every clock-net pin (`clock_net_slew`) | at most 60 ps | 55.5 ps (slice, run 039); 59.8 ps (top, run 038) | 039 | 2ae9ac6 |
| Top register skew at SS, routed | about 60 ps | 68.2 ps | 033 | 5a474a5 |
| Slice hold cells | at most 2,000 | 1,663 | 033 | 5a474a5 |
| Top hold cells | a few hundred | 3,628 | 033 | 5a474a5 |
| Slice size at synthesis | 25,000 cells | 20,542 logic cells | 012 | ffb70ef |
| Top size at synthesis | 14,000 cells | 17,007 logic cells | 013 | 984cbdc |
| Block placed cells | about 114,000 | 131,822 standard cells (129,299 without spares) | 033 | 5a474a5 |
| SLVT share | at most 32% | 15.3% (slice), 3.7% (top) | 038 | a8fc64b |
| Partition utilization | 48 +- 1.5% | 47.6% | 038 | a8fc64b |
| Slice outline | about 1:1.5, at most 16,900 um2 | 16,877 um2 (106.488 x 158.490 um) | 012 | ffb70ef |
| Block outline | about 2:1, at most 109,500 um2 | 107,507 um2 (464.616 x 231.390 um) | 013 | 984cbdc |
| Channels between slices | at most 12 um | 11.448 um | 038 | a8fc64b |
| Spare cells | about 2% of each level's standard cells | 1.93% (top) | 026 | dfea328 |
| ECO cells added and moved | at most 150 | 0 (revision B: 5 spares taken, 16 nets routed again) | 038 | a8fc64b |
| Revision B as a metal-only change | no base layer changed | none of the 9 changed layers (M1 to M5, V1 to V4) | 038 | a8fc64b |
| Top ECO stage | no pin over the slew limit | 18.5 ps of slew slack | 022 | 321ba30 |
| Static IR drop | 3% per rail (1% slice, 2% top) | VDD and VSS: slice 0.741% and 0.754% (revision B 0.743% and 0.754%), top 0.400% and 0.411% (revision B 0.400% and 0.407%); run 039's slice the same as run 038's | 038 | a8fc64b |
| Power at TT, workload | reported | 215.19 mW (block, run 038); 47.02 mW (slice, run 039) | 039 | 2ae9ac6 |
| Coverage, lines and branches | at least 90% | 98.2% (top branches) | 013 | 984cbdc |
| Mutants caught, all and control | 85% and 70% | 28 of 30 (top, all) | 013 | 984cbdc |
| Slice, whole sign-off | every check | SIGNOFF PASS (29 checks) | 039 | 2ae9ac6 |
| Top, whole sign-off | every check | 28 checks passed; levels failed on run 038's slice | 038 | a8fc64b |
| Revision B slice, whole sign-off | every check | 28 checks passed (equiv, frozen); clocks failed, 66.1 ps of slew at TT | 038 | a8fc64b |
| Revision B block, whole sign-off | every check | 28 checks passed; levels failed on run 038's revision B slice | 038 | a8fc64b |
| `make signoff` from an empty build folder | every step passes | both slices failed sign-off and `clock-slew` on the clock slew of four leaves; every other step passed, flat timing, revision B's ECO and `make handoff` among them | 038 | a8fc64b |
| CI time | about 20 minutes | 527 s | CI | c29e4e2 |

## Closed and open items

The specification, the interface, the review table and the two Murphi models
are closed. The full RTL was frozen at c09a13f and has changed since only
for the core reset mend (ae77513, with an assertion in 9b687ff), and the self-checking
testbench passes its twelve runs on both levels. Both levels are built from
synthesis to GDS through scan stitching, clock trees, routing, the ECO
stages and finish. `make signoff` has run on both levels from a clean
checkout in runs 010, 016, 019, 022, 026, 028, 031, 033, 036 and 038, the
last eight from an empty build folder. Release 1.1 signed off both revisions at both
levels. For release 1.2, revision B became a metal-only change on spare
cells, the top's clock misses of runs 026 and 028 were fixed, and the hold
miss of run 031 at the slices' `phy_` pins in flat timing was fixed in the
slice views, so run 033 passed every level's sign-off, flat timing of both
revisions and the 11 targets that `make check-targets` measures on each
revision.

Since release 1.2, every tool step runs in the fixed environment of
`scripts/tool_env.sh`, and a trial from a developer's shell gave the release
run's databases at every stage (runs 032 and 033). The slice and block
views derate their setup and hold arcs as the levels' own sign-off does, and
the slice views' setup arcs hold for an input edge of up to 80 ps, the
inputs' `max_transition`, so the top's timing of the slice pins agrees
with flat timing within the margins given in the integration notes.

Each open item stands as a row of the pending list `signoff/pending`, with
its figure and cause. The rows are listed below.

| Row | Figure | Cause |
|---|---|---|
| `top_register_skew` | 68.2 ps at SS against about 60 ps (run 033) | the split leaves' feed buffers clock some copies 12 to 22 ps early and load one clock gate's output |
| `view_output_arcs` | hold at a slice output read 12.9 to 14.5 ps more hopefully by the top than flat timing (run 031) | the views' clock-to-output arcs hold each output's latest path |
| `clock_tree` | 3,628 top hold cells against a few hundred (run 033) | each input port path keeps the 5% derate on about 400 ps of clock latency |
| `eco_stage` | 81 kept clock nets counted as disturbed on the top (run 022); 72 routing violations left by the top's stage in a trial (run 037) | the ECO stage's own count compares wire encodings, not shapes; the trial's cause was not found |

The releases, their runs and the weaknesses that no pending row covers,
such as the limits of the spare plan, are described in the
[release and run history](runs/history.rst).

## Build and sign-off

`make signoff` builds both levels from synthesis to GDS, makes revision B's
ECO on the routed slice, and runs the `signoff` command on both levels of
both revisions with the project's own checks and `make handoff`. Its last
line counts the steps that passed, stayed open and failed. It runs outside
CI. The design is signed off when every level gives SIGNOFF PASS and every
own check passes.

The test command is `make ci`, which runs on every landing.

`scripts/stage_md5.sh BUILD` lists the MD5 of every stage result, so that
two builds of one commit can be compared.

`build/` is a folder or a link to one, and it is rebuilt from the committed
files alone. A stage reruns only when the content of its inputs changes.
Yosys runs on one thread and OpenROAD on four (eight for routing), so that
runs repeat. Every tool step runs under `scripts/tool_env.sh` in a fixed
environment built from nothing, because the tools' results were found to
depend on the whole process environment (run 030).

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
| `make ci` | the test command, run on every landing (about 9 minutes, CI at c29e4e2) |
| `make signoff` | every level and revision to GDS, with sign-off and own checks (2 h 35 min from an empty build folder, run 033) |
| `make slice-place` | the slice through placement |
| `make top-place`, `make top-check`, `make top-check-cases` | the top's placement and its floorplan checks |
| `make slice-eco`, `make top-eco` | the cell ECO stage on a level's routed database |
| `make eco-wires`, `make eco-wires-cases` | the ECO stage's disturbed nets compared shape by shape |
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
