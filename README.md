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
| Throughput, window 96, syndromes at 180 cycles | 136 GB/s | 136.00 GB/s | 012 (sign-off bench `workload`) | ffb70ef |
| Setup at SS, slice, routed | WNS >= 0 | +36.8 ps (revision B +15.1 ps) | 014 | 32a596f |
| Hold, slice, routed | WNS >= 0 at every corner, 6 ps kept for flat timing | +11.7 ps at FF (revision B +11.1 ps) | 014 | 32a596f |
| Setup at SS, top, routed | WNS >= 0 | +30.6 ps | 014 | 32a596f |
| Hold, top, routed | WNS >= 0 | +1.2 ps at FF | 014 | 32a596f |
| Flat timing, both netlists | setup and hold met | met in both modes at SS and FF: func SS setup +22.5 ps, FF hold +8.1 ps (revision B +16.4 ps, +8.1 ps) | 014 | 32a596f |
| Slice size | 25,000 cells | 20,542 logic cells at synthesis (sign-off count), ENTRIES = 128 | 012 | ffb70ef |
| Top size | 14,000 cells | 17,007 logic cells at synthesis (21% over) | 013 | 984cbdc |
| SLVT share | at most 32% | slice 8.4%, top 6.1% | 012, 013 | 984cbdc |
| Partition utilization | 48 +- 1.5% | 49.1% | 012 | ffb70ef |
| Slice outline | about 1:1.5, at most 16,900 um2 | 106.488 x 158.490 um, 16,877 um2 | 012 | ffb70ef |
| Block outline | about 2:1, at most 109,500 um2 | 464.616 x 231.390 um, 107,507 um2 | 013 | 984cbdc |
| Channels between slices | at most 12 um | 11.448 um | 013 | 984cbdc |
| Top register skew, SS, routed | about 60 ps | 56.0 ps; slices' registers +28 ps from the top's mean on average | 014 | 32a596f |
| Top hold cells | a few hundred | 3,047 HB4 cells (pending row clock_tree) | 014 | 32a596f |
| Clock slew | at most 60 ps | slice 29.9 ps, top 42.1 ps | 012, 013 | 984cbdc |
| Replay latency, syndrome pins to first beat | at most 7 cycles | 6 to 7 over 97 checked replays | 012 (sign-off bench `replay`) | ffb70ef |
| Coverage, lines / branches | at least 90% | slice 100% / 98.3%, top 100% / 98.2% | 012, 013 | 984cbdc |
| Mutants caught, all / control | 85% / 70% | slice 30 of 30 / 19 of 20, top 28 of 30 / 20 of 20 | 012, 013 | 984cbdc |
| Power, TT, workload | reported | slice 47.2 mW, block 215.4 mW | 012, 013 | 984cbdc |
| Static IR drop | 3% per rail (1% slice, 2% top) | slice 0.74%, top 0.40% on VDD (split 1.14%) | 012, 013 | 984cbdc |
| Slice, whole sign-off | every check | SIGNOFF PASS, 29 checks | 014 | 32a596f |
| Top, whole sign-off | every check | SIGNOFF FAIL: slew 3.2 ps over at one pin; four checks timed out under load (passed on revision B's run of the same top) | 014 | 32a596f |
| Revision B slice, whole sign-off | every check | SIGNOFF FAIL on equiv alone, one register undecided by the tool (pending `tool:` row); 28 checks pass | 014 | 32a596f |
| Revision B block, whole sign-off | every check | SIGNOFF FAIL: the same slew pin, and levels reads the slice's failed run; 27 checks pass | 014 | 32a596f |
| ECO cells added and moved | at most 150 | 5 added, 0 moved, 16 nets rerouted | 014 | 32a596f |
| Throughput, revision B, 0.54% of bursts corrected twice or more | reported | 134.61 GB/s | 014 (sign-off bench `workload`) | 32a596f |
| Block placed cells | 114,000 | 151,671: 4 x 31,252 in the slices (7,231 hold cells each) and 26,663 in the top (3,047 hold cells); revision B 151,691 | 014 | 32a596f |
| CI time | about 20 minutes | 21 min 12 s on a clean clone, empty HOME, beside a routing run | CI at e6eaebf | e6eaebf |

## Status

Closed: the specification, interface and review table; the two Murphi models
(`make model`); the full RTL at its full size; the self-checking testbench,
whose twelve runs pass on both levels; constraints by mode; both levels
from synthesis to GDS through scan stitching, clock trees, routing, a timing
ECO stage and finish; the slice's views; `make signoff`, which ran once on
both levels from a clean checkout (run 010); coverage in CI.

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
folder that started empty, stage by stage under make rather than by one
`make signoff`, and made revision B by the ECO stage on its routed slice.
The slice signs off (SIGNOFF PASS, 29 checks). The top meets hold at FF
(+1.2 ps) and flat timing passes in both modes at SS and FF for both
revisions. Open, each in `signoff/pending` with its figure and cause:

- The top's slew at one pin, 323.2 ps at SS against 320 ps, on both
  revisions; not yet diagnosed.
- The top's `func` SS timing session timed out after 60 minutes while
  other runs shared the machine, so sdc, exceptions, clocks and constrained
  were not judged on revision A; they passed on revision B's run of the
  same top layout. Revision A's top needs one more sign-off run.
- Revision B's equiv leaves one encoder register undecided at the tool's
  conflict limit (a `tool:` row): the ECO patch generator's own ABC cec
  proof over every sink and sign-off's rtl check against revision B's RTL
  stand in. Revision B's block run fails levels because it reads that
  slice run.
- The top's hold cells (3,047 against a few hundred), set by the derate on
  the clock latency of every input port path.
- The cell ECO stage has routed clean on the slice (revision B: 5 cells,
  16 nets, one round of 37 minutes) but has not been run on the top.
- The top logic is 21% over its estimate of 14,000 cells; it is neither
  padded nor cut.

The targets script and `make handoff` were not run on run 014's build, and
release 1.0 is not declared: it waits for one clean `make signoff`.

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
| `make signoff` | both levels from synthesis to GDS, revision B's ECO on the routed slice, the sign-off runs of both levels of both revisions with `--record` (figures in `runs/signoff.csv`), the own checks of both revisions and `make handoff`; outside CI, about three hours on 15 cores |
| `make slice-picture`, `make top-picture` | the placed and final layout pictures |
| `make model` | both Murphi models |
| `make handoff` | the hand-off views of both revisions under `build/handoff`, each with a manifest of checksums; `make handoff-cases` shows its checks failing on seven bad inputs |
| `make slice-eco`, `make top-eco` | the cell ECO stage on a level's routed database, outside revision A's chain |
| `make rev-b-tree`, `make rev-b-synth` | revision B's patched copy of the sources under `build/rev_b`, and its slice synthesis |
| `make rev-b-patch`, `make rev-b-patch-cases` | the functional patch of revision B on revision A's routed netlist, proved equivalent to the changed synthesis, and the generator's seven bad inputs |
| `make rev-b-layout` | revision B's ECO on revision A's routed slice, fill, netlist, parasitics, GDS and views |
| `make rev-b-signoff`, `make rev-b-signoff-top` | the sign-off runs of revision B's slice and block |
| `make rev-b-checks`, `make rev-b-targets` | scan shift, four-state reset and flat timing with the revision B slice, and the targets on revision B's sign-off runs |
| `signoff run signoff/rpb_top.toml` | the sign-off of a level |

`build/` holds every result and is rebuilt from the committed files. A stage
reruns only when the content of its inputs changes.
