# rpb_top: four-channel write-data replay buffer

`rpb_top` protects the write data of four DRAM pseudo-channels of a GPU memory
controller. Each channel has a slice, the hardened partition `rpb_slice`, which
encodes every 64-byte burst into eight (72,64) SEC-DED codewords, sends them to
the PHY, keeps them in six SRAMs until the syndromes return, and replays and
verify-reads a burst that arrived uncorrectable, up to three times. The top
holds the ingress pipelines with admission control, an error-rate monitor per
channel, a 256-record error log and the APB4 registers. The block is built in
ASAP7 for 1.0625 GHz at SS, 0.63 V and 100 C, with 26 SRAMs in all.

<img src="doc/images/rpb_top_route.png" width="480" alt="rpb_top routed: four slices on the south edge, top logic and log SRAMs in the band above">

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
| Throughput, window 96, syndromes at 180 cycles | 136 GB/s | 136 GB/s | 016 (sign-off bench `workload`) | 1720716 |
| Setup at SS, slice, routed | WNS >= 0 | +36.8 ps (revision B +15.1 ps) | 016 | 1720716 |
| Hold, slice, routed | WNS >= 0 at every corner, 6 ps kept for flat timing | +11.7 ps at FF (revision B +11.1 ps) | 016 | 1720716 |
| Setup at SS, top, routed | WNS >= 0 | +29.6 ps (revision B block the same) | 016 | 1720716 |
| Hold, top, routed | WNS >= 0 | +0.25 ps at SS (`scan_in[6]` under the scan ports' functional budget), +4.4 ps at FF; revision B block the same | 016 | 1720716 |
| Flat timing, both netlists | setup and hold met | met in both modes at SS and FF: func SS setup +22.0 ps, FF hold +8.1 ps (revision B +18.0 ps, +8.1 ps) | 016 | 1720716 |
| Slice size | 25,000 cells | 20,542 logic cells at synthesis (sign-off count), ENTRIES = 128 | 012 | ffb70ef |
| Top size | 14,000 cells | 17,007 logic cells at synthesis (21% over) | 013 | 984cbdc |
| SLVT share | at most 32% | slice 8.4%, top 6.1% (both revisions) | 016 (`make check-targets`) | 1720716 |
| Partition utilization | 48 +- 1.5% | 49.1% | 016 (`make check-targets`) | 1720716 |
| Slice outline | about 1:1.5, at most 16,900 um2 | 106.488 x 158.490 um, 16,877 um2 | 012 | ffb70ef |
| Block outline | about 2:1, at most 109,500 um2 | 464.616 x 231.390 um, 107,507 um2 | 013 | 984cbdc |
| Channels between slices | at most 12 um | 11.448 um | 016 (`make check-targets`) | 1720716 |
| Top register skew, SS, routed | about 60 ps | 55.9 ps; slices' sink means 3.4 to 27.9 ps after the top's mean | 016 (tree of 014) | 1720716 |
| Top hold cells | a few hundred | 3,047 HB4 cells and one ECO BUFx2 (pending row clock_tree, three attempts missed) | 016 (`make cell-count`) | 1720716 |
| Clock slew | at most 60 ps | slice 29.9 ps, top 42.1 ps | 012, 013 | 984cbdc |
| Replay latency, syndrome pins to first beat | at most 7 cycles | 6 to 7 over 97 checked replays | 012 (sign-off bench `replay`) | ffb70ef |
| Coverage, lines / branches | at least 90% | slice 100% / 98.3%, top 100% / 98.2% | 012, 013 | 984cbdc |
| Mutants caught, all / control | 85% / 70% | slice 30 of 30 / 19 of 20, top 28 of 30 / 20 of 20 | 012, 013 | 984cbdc |
| Power, TT, workload | reported | slice 47.2 mW, block 215.4 mW (revision B 215.5 mW) | 016 | 1720716 |
| Static IR drop | 3% per rail (1% slice, 2% top) | slice 0.742%, top 0.400% on VDD (1.142%), 1.146% on VSS; revision B 1.143% and 1.147% | 016 (`make check-targets`) | 1720716 |
| Slice, whole sign-off | every check | SIGNOFF PASS, 29 checks | 016 | 1720716 |
| Top, whole sign-off | every check | SIGNOFF PASS, 29 checks | 016 | 1720716 |
| Revision B slice, whole sign-off | every check | SIGNOFF OPEN, not signed off: equiv leaves one register undecided by the tool (pending `tool:` row); 28 checks pass | 016 | 1720716 |
| Revision B block, whole sign-off | every check | SIGNOFF OPEN, not signed off: levels reads the slice's open run; 28 checks pass | 016 | 1720716 |
| ECO cells added and moved | at most 150 | 5 added, 0 moved, 16 nets rerouted (014); sign-off's goal met with 5 | 016 | 1720716 |
| Top ECO stage | no pin over the slew limit | 12 slew buffers and one hold cell, 21 nets rerouted in one round of 36.3 minutes, 0 violations | 015 | 586685d |
| Throughput, revision B, 0.54% of bursts corrected twice or more | reported | 134.61 GB/s | 016 (sign-off bench `workload`) | 1720716 |
| Block placed cells | 114,000 | 151,660 standard cells and 26 SRAMs: 4 x 31,246 in the slices and 26,676 in the top; of these 31,972 hold cells (7,231 a slice, 3,048 in the top) and 7,585 repair buffers (1,566 a slice, 1,321 in the top), 112,103 without them; revision B 151,680 | 016 (`make cell-count`) | 1720716 |
| CI time | about 20 minutes | 15 of 15 steps in about 18 minutes on a clean clone, empty HOME, idle machine | CI run at 9f5b243 | 9f5b243 |

## Status

Closed: the specification, interface and review table; the two Murphi models
(`make model`); the full RTL at its full size; the self-checking testbench,
whose twelve runs pass on both levels; constraints by mode; both levels
from synthesis to GDS through scan stitching, clock trees, routing, a timing
ECO stage and finish; the slice's views; `make signoff`, which ran on
both levels from a clean checkout (runs 010 and 016); coverage in CI.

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
one tool limit, as listed below.

Open items and weaknesses, the first three in `signoff/pending` with their
figures and causes:

- Revision B is not signed off. Its slice run is SIGNOFF OPEN: equiv
  leaves one encoder register (`codeword[68]`, which the ECO does not
  touch) undecided at the tool's conflict limit, in runs 014, 015 and 016
  with signoff 1.6d (a `tool:` row). The ECO patch generator's own ABC cec
  proof over every register and output sink and sign-off's rtl check
  against revision B's RTL stand in. Every other check of the revision B
  slice passes, and the revision B block is SIGNOFF OPEN only because its
  levels check reads that slice run.
- The top's hold cells (3,048 against a few hundred), set by the derate on
  the clock latency of every input port path. Three attempts missed (runs
  013 and 014); a shallower slice tree or useful skew for the port
  registers, each a rebuild from the slice's tree, was not tried.
- The ECO stage's own count of disturbed nets compares wire encodings, not
  shapes, and counts the kept clock nets whose rule it lifts (81 on the
  top, 49 on the slice). `make eco-wires`, written after the release run
  and run on its build, compared those nets shape by shape with the
  databases before the stage and found every shape the same on both
  levels; the stage's count itself still overstates them.
- The top's hold is +0.25 ps at SS on `scan_in[6]` under the scan ports'
  functional budget, where the flow's ECO stage saw 10 ps. An input budget
  counts from the register nearest the mean clock arrival, which the SDC
  picks in the session that reads it. The ECO stage reads the SDC before
  the extracted parasitics and with SS and FF loaded, and picks
  `g_slice_reset[2].copy_q`; read after the parasitics it picks
  `u_ingress1.port_data_q[150]` (1.9 ps), and sign-off's one-corner
  session picks `dropped_count[127]` behind a monitor's clock gate
  (0.25 ps). The reference's early arrival differs by about 10 ps between
  these registers, and the input path gets no credit for the clock path
  it shares with the capturing register. Not fixed in release 1.0: the
  stage would need a hold margin at input ports of the spread among the
  registers near the mean.
- The top logic is 21% over its estimate of 14,000 cells; it is neither
  padded nor cut.
- Release 1.0 did not rebuild from an empty build folder. It was signed
  off on the layouts of runs 014 and 015; a `make signoff` at 538ff7f on
  an empty folder failed in the top's cell ECO stage (201 routing
  markers). Run 017 found the cause of builds that did not repeat (scan
  stitching removed tie cells in the order of their handles' memory
  addresses) and fixed it, after which two builds of the slice, and of
  the top through its hold stage, gave byte-identical databases. It also
  moved the top's slew repair onto M6's extracted capacitance (no pin over
  the limit after routing) and gave the ECO stage 30 routing passes a
  round, which routed both levels' ECOs clean in one round (the top's
  with 37 hold cells and hold +8.0 ps at FF). `.ci/run` on a clean clone
  of 16736e2 with an empty HOME passed 15 of 15 steps in about 11 minutes
  beside layout runs. The release
  run of 1.0.1, one `make signoff` from an empty build folder, has not run
  yet, so the figures above are still those of release 1.0.
- The top's hold cells at slice 3's inputs (37 in run 017) are left to the
  ECO stage, because the global routes' estimate puts the top's register
  tree 16 to 24 ps later at FF than its extraction (run 017).
- Revision B's equiv: two tries of run 018 from the cause (ABC's
  tie-breaks follow the order of the whole netlist) missed, as listed in
  the pending row.

<img src="doc/images/rpb_slice_route.png" width="200" alt="rpb_slice routed: SRAM columns on both sides, logic in the central channel">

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
| `make signoff` | both levels from synthesis to GDS, revision B's ECO on the routed slice, the sign-off runs of both levels of both revisions with `--record` (figures in `runs/signoff.csv`), the own checks of both revisions and `make handoff`; outside CI, 2 h 14 min on 15 cores with the layouts current (run 016), about 3.5 hours more from an empty build folder; its last line counts the runs that passed, stayed open and failed |
| `make eco-wires`, `make eco-wires-cases` | the nets that the ECO stage counted as disturbed, compared shape by shape with the database before the stage, on the top and on revision B's slice; the cases compare the rerouted nets, which must differ |
| `make cell-count` | the placed standard cells of each final database by kind (logic, flops, clock gates, tree, port buffers, repair, hold), into `build/cell_count` |
| `make slice-picture`, `make top-picture` | the placed and final layout pictures |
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
