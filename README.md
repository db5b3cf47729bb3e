# rpb_top: four-channel write-data replay buffer

`rpb_top` protects the write data of four DRAM pseudo-channels of a GPU memory
controller. Each channel has a slice, the hardened partition `rpb_slice`, which
encodes every 64-byte burst into eight (72,64) SEC-DED codewords, sends them to
the PHY, keeps them in six SRAMs until the syndromes return, and replays and
verify-reads a burst that arrived uncorrectable, up to three times. The top
holds the ingress pipelines with admission control, an error-rate monitor per
channel, a 256-record error log and the APB4 registers. The block is built in
ASAP7 for 1.0625 GHz at SS, 0.63 V and 100 C, with 26 SRAMs in all.

<img src="doc/images/rpb_top_place.png" width="480" alt="rpb_top placed: four slices on the south edge, top logic and log SRAMs in the band above">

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
| Throughput, window 96, syndromes at 180 cycles | 136 GB/s | 136.00 GB/s | bench `workload` | 3195577 |
| Setup at SS, slice, placed | WNS >= -47 ps (5% of 941 ps) | +101.4 ps, TNS 0 | 006 | e65002f |
| Setup at SS, top, placed | WNS >= -47 ps | +85.4 ps, TNS 0 | 007 | e65002f |
| Slice size | 25,000 cells | 20,669 logic cells at synthesis, ENTRIES = 128 | 006 | e65002f |
| Top size | 14,000 cells | 17,202 logic cells at synthesis (23% over) | 007 | e65002f |
| SLVT share | at most 32% | slice 9.9%, top 2.8% | 006, 007 | e65002f |
| Partition utilization | 48% | 44.5% | 006 | e65002f |
| Slice outline | about 1:1.5, taller than wide | 108 x 162 um | 002 | 0147ff7 |
| Block outline | about 2:1 | 466.1 x 234.9 um | 003 | d008bef |
| Channels between slices | at most 12 um | 9.936 um | 003 | d008bef |
| Replay latency, syndrome pins to first beat | at most 7 cycles | 6 to 7 over 70 checked replays | bench `replay` | 0339635 |
| Mutants caught, all modules / control | 26 of 30 / 14 of 20 | top: both met; slice: 25 of 30 (pending) | `make ci`, mutants | 4a23eef |
| Static IR drop | 3% per rail (1% slice, 2% top) | not measured yet | | |
| Routed slice, whole sign-off | every check | 23 checks pass; rtl, hold (-5.8 ps), drc/lvs (no GDS), record open | 008 | 30b49a1 |
| Routed top | every check | not finished | 009 | a269bc7 |

## Status

Closed: the specification, interface and review table; the two Murphi models
(`make model`); the full RTL at its full size; the self-checking testbench,
whose twelve runs pass on both levels; constraints by mode; both levels
through placement with timing inside 5% of the period; the floorplan check
with its bad cases.

Open:

- The top logic is 23% over its estimate of 14,000 cells; it is neither
  padded nor cut.
- Scan chains, clock trees, routing, fill, GDS and the slice's views are
  built by `make signoff`, which ran once on the slice (run 008); the top's
  run was not finished. Every miss is in `signoff/pending`. RTL freeze is
  not declared. Nothing here is signed off.

## Tools and commands

The project needs the machine's `signoff` command, which is the project's
sign-off, together with Yosys (with `read_slang`), OpenROAD, Verilator,
Icarus Verilog, KLayout and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`. The Murphi models need Debian's `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench and mutants of both levels, both levels through placement, early sign-off and floorplan checks (about 30 minutes on 15 cores) |
| `make slice-place`, `make top-place` | one level through placement, into `build/` |
| `make model` | both Murphi models |
| `signoff run signoff/rpb_top.toml` | the sign-off of a level |

`build/` holds every result and is rebuilt from the committed files. A stage
reruns only when the content of its inputs changes.
