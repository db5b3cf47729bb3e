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
| Throughput, window 96, syndromes at 180 cycles | 136 GB/s | 136.00 GB/s | sign-off bench `workload` | c09a13f |
| Setup at SS, slice, routed | WNS >= 0 | +38.3 ps | 010 | c09a13f |
| Hold, slice, routed | WNS >= 0 at every corner | +4.1 ps (FF) | 010 | c09a13f |
| Setup at SS, top, routed | WNS >= 0 | +57.8 ps | 010 | c09a13f |
| Hold, top, routed | WNS >= 0 | -1.8 ps at FF, 1 to 2 endpoints (pending) | 010 | c09a13f |
| Flat timing, both netlists | setup and hold met | setup +31.9 ps; hold -16.9 ps at FF, 344 endpoints (pending) | 010 | c09a13f |
| Setup at SS, placed | WNS >= -47 ps (5% of 941 ps) | slice +101.4 ps, top +85.4 ps | 006, 007 | e65002f |
| Slice size | 25,000 cells | 20,542 logic cells at synthesis (sign-off count), ENTRIES = 128 | 010 | c09a13f |
| Top size | 14,000 cells | 17,007 logic cells at synthesis (21% over) | 010 | c09a13f |
| SLVT share | at most 32% | slice 9.1%, top 5.2% | 010 | 599253d |
| Partition utilization | 48% | 46.3% | 010 | c09a13f |
| Slice outline | about 1:1.5, taller than wide | 108.0 x 162.0 um | 010 | c09a13f |
| Block outline | about 2:1 | 466.1 x 234.9 um | 010 | c09a13f |
| Channels between slices | at most 12 um | 9.936 um | 010 | 599253d |
| Replay latency, syndrome pins to first beat | at most 7 cycles | 6 to 7 over 97 checked replays | sign-off bench `replay` | c09a13f |
| Coverage, lines / branches | at least 90% | slice 100% / 98.3%, top 100% / 98.2% | 010 | c09a13f |
| Mutants caught, all / control | 85% / 70% | slice 30 of 30 / 19 of 20, top 28 of 30 / 20 of 20 | 010 | c09a13f |
| Power, TT, workload | reported | slice 47.2 mW, block 216.0 mW | 010 | c09a13f |
| Static IR drop | 3% per rail (1% slice, 2% top) | slice 0.74%, top 2.88% on VDD (pending) | 010 | c09a13f |
| Slice, whole sign-off | every check | 23 pass; electrical (slew at one net) open | 010 | c09a13f |
| Top, whole sign-off | every check | 22 pass, structure and crossings since listed and passing; slack, clocks, electrical, ir, levels open | 010 | c09a13f |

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

Open, each in `signoff/pending` with its figure:

- Slew over the 320 ps limit on long nets of both levels (the route stage
  repairs no slew after global routing), clock slew at one leaf of the top,
  and the top's hold at one input (-1.8 ps).
- The top's VDD drop of 2.88% against 2%, so the IR split misses 3%.
- Flat timing: hold at FF from the top's `phy_` inputs into the slices' port
  registers, -16.9 ps over 344 endpoints, which the top's own sign-off does
  not see through the slice's view.
- The top logic is 21% over its estimate of 14,000 cells; it is neither
  padded nor cut.

Nothing here is signed off: both sign-off runs of run 010 ended in
SIGNOFF FAIL, and the misses that remain are on the pending list.

<img src="doc/images/rpb_slice_route.png" width="200" alt="rpb_slice routed: SRAM columns on both sides, logic in the central channel">

## Tools and commands

The project needs the machine's `signoff` command, which is the project's
sign-off, together with Yosys (with `read_slang`), OpenROAD, Verilator,
Icarus Verilog, KLayout and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`. The Murphi models need Debian's `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants of both levels side by side with the slice's placement, early sign-off of the placed slice and of the top's synthesized netlist, floorplan checks of the placed slice and of the top's floorplan, and the bad-case sets (22 minutes on 15 cores with other runs beside it, at 984cbdc) |
| `make top-place`, `make top-check`, `make top-check-cases` | the top's placement and the floorplan checks that judge placed cells, which `make signoff` runs |
| `make slice-place` | the slice through placement, into `build/` |
| `make signoff` | both levels from synthesis to GDS, both sign-off runs with `--record` (figures in `runs/signoff.csv`) and the own checks; outside CI, about two and a half hours on 15 cores |
| `make slice-picture`, `make top-picture` | the placed and final layout pictures |
| `make model` | both Murphi models |
| `signoff run signoff/rpb_top.toml` | the sign-off of a level |

`build/` holds every result and is rebuilt from the committed files. A stage
reruns only when the content of its inputs changes.
